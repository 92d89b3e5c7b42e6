# =============================================================================
# seeds.mk : committed and sign-off placer seeds
# =============================================================================

# Committed image
COMMITTED_SEED_A := 5
COMMITTED_SEED_B := 6

# Sign-off runs
SIGNOFF_SEEDS_A  := $(COMMITTED_SEED_A) 1 2 4
SIGNOFF_SEEDS_B  := $(COMMITTED_SEED_B) 1 2 4
