# Checks of the Marker, Spy and Reset Fixes, Commit 3cc0af2

The design misses of release 2.0 were fixed in the slot timing (marker
rule, specification sections 2.2 and 2.4), the spy's control stage, one
`readout_late` gate of the engine and the testbench's register setup. All
checks but the sign-off ran in one clean clone of commit 3cc0af2, with
`make test`, `make tb-long`, `make mutants`, `make coverage`, `make
netlist-smoke`, `make rate-runs` and the engine out of context side by side
on the shared machine. The region script and documents changed after it,
and the folders of one long case.

## Results

| Check | Result | Time |
|---|---|---|
| `make test JOBS=4` | pass; model 196 passed, 2 expected failures; flow 71; testbench 164 | 1,257 s |
| `make tb-long JOBS=3` | 165 passed, 1 failed (folder clash, below) | 1,415 s |
| `make mutants` | 12 planted, 12 caught | 440 s |
| `make coverage` | 2,199 of 2,221 lines (99.0 %); failed on one stale waiver | 1,362 s of tests |
| engine out of context, 93 MHz, seeds 1 to 4 | A 102.77, 102.56, 105.47, 99.51 MHz; B 96.62, 96.93, 93.59, 93.85 MHz | |
| `make netlist-smoke` | pass; `smoke` and `bend_netlist` 25 of 25 on both netlists, spoiled expectation fails | |
| `make rate-runs RATE_JOBS=2` | pass; 16 runs, every frame equal to the model's, track runs as in the README | |
| spy out of context, 133.6 MHz, seeds 1 to 4 | core 132.49, 137.01, 137.10, 134.21 MHz; SRAM 116.32, 130.96, 124.70, 117.83 MHz | |

    run.py: 12 faults planted, 12 caught, 0 not caught, baseline passes, 440 s
    FAILED tests/test_resets_limits.py::test_transmit_release_phases[A] - FileNot...
    problems
    waiver rtl/ht_walker.v 725-725 matches no missed line

## Failures and fixes

`test_transmit_release_phases[A]` found no simulation log for phase 0. Its
case folder was the one of the CI case `test_transmit_release[A]`, which
`make test` ran at the same time in the same tree. Run alone after the
others it passed in A and B. The long case now has folders of its own
(commit after 3cc0af2).

The coverage report failed because the walker's `readout_late` line at the
first fetch is now hit (by the confirmed marker restarts, where the engine
no longer passes the flag on) and its waiver matched no missed line. With
the waiver removed the report of the same run passes.

The first draw over the slot timing found two faults that no check caught:
fault 11 (the restart guard's reset value) is equivalent, and fault 13
(the limit of three waiting phase error events) needed a marker rising
every second bunch tick. A unit testbench of the slot timing
(`tests/test_slot_timing.py`) now covers it, after it had shown that the
specification's confirmation rule and the design differed for such a
burst. The specification was brought to the design's rule, under which a
burst never confirms, and the unit model follows it.

The spy was placed and routed out of context from the netlist of `make
ooc`, with its ODDRX1F cell deleted and its tri-states turned into logic
(`delete t:ODDRX1F; tribuf -formal`), because the out-of-context pack
rejects both. Its read capture is then looped to the data output, so its
SRAM read path is not the board's.

## Not run

No place and route ran on the netlists of this commit. The region rules
were tried on the netlists of release 2.0
(`2026-12-24-legalisation-stops.md`).
