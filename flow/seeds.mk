# =============================================================================
# seeds.mk : committed and sign-off placer seeds
# =============================================================================

# Committed image. B's seed was 6 on the netlist of commit 975a44b, 4 on
# that of commit ec64f4a, 6 on that of commit 86af447 and 4 on that of
# commit 672bc31. On the netlist of commit e8c9707 seed 4 was stopped by
# hand in router1, seed 1 timed out, and seeds 6 and 2 met every clock,
# hold and crossing (runs/2026-12-23-signoff-ea33700.md), so the committed
# seed is 6 again, chosen after the runs. The sign-off seeds of B stay 6, 4,
# 1 and 2.
COMMITTED_SEED_A := 5
COMMITTED_SEED_B := 6

# Sign-off runs: the committed seed and three others
SIGNOFF_SEEDS_A  := $(COMMITTED_SEED_A) 1 2 4
SIGNOFF_SEEDS_B  := $(COMMITTED_SEED_B) 4 1 2
