# =============================================================================
# seeds.mk : committed and sign-off placer seeds
# =============================================================================

# Committed image. B's seed was 6 on the netlist of commit 975a44b and 4 on
# that of commit ec64f4a. On the netlist of commit 86af447 seed 4 did not
# finish routing within 15,600 s, and seeds 1, 2 and 6 met every clock, hold
# and crossing; seed 6 has the most core slack of the three
# (runs/2026-12-22-signoff-86af447.md).
COMMITTED_SEED_A := 5
COMMITTED_SEED_B := 6

# Sign-off runs: the committed seed and three others
SIGNOFF_SEEDS_A  := $(COMMITTED_SEED_A) 1 2 4
SIGNOFF_SEEDS_B  := $(COMMITTED_SEED_B) 1 2 4
