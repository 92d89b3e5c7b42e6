# =============================================================================
# seeds.mk : committed and sign-off placer seeds
# =============================================================================

# Committed image. B's seed was 6 on the netlist of commit 975a44b, 4 on
# that of commit ec64f4a and 6 on that of commit 86af447. On the netlist of
# commit 672bc31 seed 6 did not finish routing within 15,600 s, seed 1 did
# not legalise, and seeds 4 and 2 met every clock, hold and crossing; seed 4
# has the more core slack (runs/2026-12-23-signoff-672bc31.md). The sign-off
# seeds of B stay 4, 6, 1 and 2.
COMMITTED_SEED_A := 5
COMMITTED_SEED_B := 4

# Sign-off runs: the committed seed and three others
SIGNOFF_SEEDS_A  := $(COMMITTED_SEED_A) 1 2 4
SIGNOFF_SEEDS_B  := $(COMMITTED_SEED_B) 6 1 2
