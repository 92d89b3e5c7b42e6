# =============================================================================
# seeds.mk : committed and sign-off placer seeds
# =============================================================================

# Committed image. B's seed was 6 on the netlist of commit 975a44b, 4 on
# that of commit ec64f4a, 6 on that of commit 86af447 and 4 on that of
# commit 672bc31. It became 6 again, chosen after the runs of commit
# e8c9707, and stayed 6, fixed before the runs, for the sign-off of
# commit d725fe2 (runs/2026-12-23-signoff-d725fe2.md). Both seeds were
# fixed again before the sign-off runs of the release 1.5 netlists, of the
# release 2.0 netlists and, in this commit, of the release 2.1 netlists.
COMMITTED_SEED_A := 5
COMMITTED_SEED_B := 6

# Sign-off runs: the committed seed and three others
SIGNOFF_SEEDS_A  := $(COMMITTED_SEED_A) 1 2 4
SIGNOFF_SEEDS_B  := $(COMMITTED_SEED_B) 4 1 2
