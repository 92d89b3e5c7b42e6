# =============================================================================
# seeds.mk : committed and sign-off placer seeds
# =============================================================================

# Committed image. B's seed was 6, chosen on the netlist of commit 975a44b;
# on the netlist of commit ec64f4a seed 4 met every clock, hold and crossing
# while seed 6 was still routing (runs/2026-12-22-signoff-ec64f4a.md).
COMMITTED_SEED_A := 5
COMMITTED_SEED_B := 4

# Sign-off runs: the committed seed and three others
SIGNOFF_SEEDS_A  := $(COMMITTED_SEED_A) 1 2 4
SIGNOFF_SEEDS_B  := $(COMMITTED_SEED_B) 1 2 6
