# Release 2.2: Design Faults, Hold and Crossing Checks, Release Run

Release 2.2 mends four design faults and restores two sign-off checks
found in release 2.1 (commit 626c6e9), design review findings R53 to R58.
Each fault has a test that failed on the RTL of 626c6e9 and passes on the
release commit 9d3a698. The committed seeds (A 5, B 6) and the sign-off
seeds (A 5, 1, 2, 4; B 6, 4, 1, 2) are those of release 2.1 and were not
changed before the run.

## 1 Faults and Tests

| Finding | Cause | Fix | Test | On 626c6e9 | Merged tree |
|---|---|---|---|---|---|
| R53 eye scan trained on noise | a trained lane left its state only through a reset | rule 6: four slot ticks without a hit rescan from tap 0 (specification 3.5) | `test_noise_before_frames` (2 unit cases) | 2 failed: trained at tap 84, expected 52 | 2 passed |
| R54 register write during the sweep | engines formed threshold room and enable from live values every sweep cycle | both sampled once a slot at `c` = 124 | `tests/test_register_timing.py` (4 cases and a self-check) | 4 failed: every landing slot equal to neither value (33 to 70 words differ) | 5 passed |
| R55 core reset before a spy header | abandon decided on both sides of the crossing | core decides before `record_request`, the writer after the header command | `tests/test_spy_core_reset.py` (6 runs and an aim check) | 6 failed: headers 32:3 40:4 56:4 64:5, `SPY_EVENTS` +3 for 4 headers | 7 passed |
| R56 random start values | memory write enables and flag sources had no start value | start values equal to reset values, unit reset copies start asserted | `tests/test_power_up.py` (2 cases, 8 seeds, both variants) | 4 failed: flags on A 4, 6, 8 and B 1 to 5, 8; wrong window on A 3, 7 and B 1, 3, 7 | 4 passed |
| R57 hold uncertainty | 0.10 ns on every hold check | 0.30 ns, 0.10 ns only for a pair within 14 tiles in one quadrant, pair by pair | `tests/test_routed_sta.py` | not in the script | 28 passed |
| R58 crossings without a bound | rows missing from section 11 | tap control skew and held spy register rows | `tests/test_routed_sta.py` | not in the script | 28 passed |

The last column comes from `python3 -m pytest` on the named files while the
fixes were merged, and every one of these tests passed again in the CI set
of the release run below (testbench 182 passed, flow 77 passed).

The fix of R53 makes a link that misses its headers in two consecutive
slots scan its taps again, which takes up to 44.15 slots, where it used to
relock within about two slots of the returning headers. No case of the
testbench has such a gap. The fix of R55 changes the core reset: an event
whose record request was raised before the reset is now written and
counted during the reset.

## 2 Release Run (9d3a698)

`make release JOBS=5 PNR_TIMEOUT=10800` ran in a clean clone of commit
9d3a698 from 20:06 to 23:14 (UTC). The limit of 10,800 s a
place-and-route run, below the flow default of 15,600 s, was set so that
the run would end inside the working session. The summary ends with
"release: FAIL, 1 of 12 parts failed or missing".

| Part | Result | Figures |
|---|---|---|
| synth | pass | A 75,443 (90 %) and B 80,166 (95 %) TRELLIS_COMB after packing |
| test (CI set) | pass | lint 3, model 196 + 2 expected failures, flow 77, testbench 182, packing, fit 4 |
| tb-long | pass | 166 passed in 1,018 s |
| four-state | pass | passed in 153 s |
| rate-runs | pass | 16 of 16, every frame equal to the model's; same figures as release 2.1 |
| coverage | pass | 2,236 of 2,258 lines (99.0 %) |
| netlist-smoke | pass | 25 of 25 on both netlists, spoiled expectation fails on both |
| check-copies | pass | A 125, B 115 kept copies |
| signoff A | FAIL | every seed "unparsed line in the routed timing table" |
| signoff B | FAIL | every routed seed unparsed, seed 4 timed out in router1 |
| pack-A, pack-B | pass | bitstreams of A 5 and B 6 (not committed) |

The sign-off part failed on its own script. `flow/routed_sta.py` now prints
an eleventh column (the near hold figure) in its per-clock table, and
`flow/signoff.py` still required ten fields, so it reported every seed as

    Seed 5: FAIL, unparsed line in the routed timing table: $glbnet$core_clk  14.257   0.500   0.300 ...
    signoff A: FAIL (committed seed FAIL, other seeds passing: none)

without judging it. The sign-off tests did not see it, because their
stand-in report still wrote the old table. Commit 2ab3ea2 reads the new
column and makes the stand-in write the real table; the sign-off tests
then fail on the old parser (3 of 9) and pass on the new one. The mended
script, run by hand on the reports of this run from the clone's folder,
gives

    signoff A: pass (committed seed pass, other seeds passing: 1 2 4)
    signoff B: pass (committed seed pass, other seeds passing: 1 2)

`make signoff PNR_TIMEOUT=10800` was then run in the same clone at commit
ebae4e2. It reused every place-and-route result (their content keys were
unchanged, and B seed 4's time-out was not repeated), ran
`flow/routed_sta.py` again on the seven routed seeds with the same figures,
and printed the same two lines. This is a second judgement of the same
run, not a `make release` that passed.

The sign-off seeds give the following figures (`build/A/sta_seedN.txt`,
`build/A/crossings_seedN.txt` and the nextpnr logs).

| Seed | Router1 (s) | Core, nextpnr (MHz) | Core after uncertainty (MHz) | tx_word_clk setup (ns) | sram_clk_int setup (ns) | Worst hold (ns) | Hold pairs far | Held spy path slack (ns) | Tap control slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| A 5 | 5,152 | 78.02 | 75.09 | +1.312 | +1.620 | +0.100 (tx_word_clk) | 0 | +5.135 | +7.014 | pass |
| A 1 | 2,377 | 76.51 | 73.69 | +1.275 | +1.312 | +0.137 (core_clk) | 4 | +4.395 | +6.501 | pass |
| A 2 | 6,024 | 79.05 | 76.04 | +1.417 | +0.813 | +0.128 (core_clk) | 1 | +4.730 | +6.610 | pass |
| A 4 | 4,400 | 81.49 | 78.30 | +1.237 | +0.663 | +0.094 (link_word_clk[3]) | 1 | +5.076 | +6.613 | pass |
| B 6 | 7,427 | 82.28 | 79.03 | +1.432 | +1.112 | +0.128 (core_clk) | 0 | +4.204 | +6.736 | pass |
| B 4 | stopped | | | | | | | | | timed out in router1 at 10,800 s, 16,884 wires overused |
| B 1 | 4,912 | 80.39 | 77.29 | +1.118 | +1.686 | +0.100 (monitor_clk) | 0 | +4.313 | +6.988 | pass |
| B 2 | 5,541 | 82.19 | 78.95 | +0.919 | +1.706 | +0.102 (core_clk) | 2 | +4.496 | +7.034 | pass |

The hold report of A seed 5 shows the pair rule at work. Every check whose
slack at 0.10 ns was below 0.30 ns was taken apart, and every pair of this
seed was near:

    Hold by launch and capture span (... a pair within 14 tiles, |dx| + |dy|, in one quadrant takes the near figure, every other pair the far one)
    clock net                                               checks      near       far
    $glbnet$core_clk                                           893       893         0
    $glbnet$link_word_clk[0]                                   108       123         0
    ...
    +0.128 ns at 0.100 ns: g_engine[0].u_engine.index_5_TRELLIS_FF_Q_6.Q X38/Y45 -> g_engine[0].u_engine.g_column[0].u_column.u_list.DIB7 X37/Y46, span 2

On A seed 1 four core checks had a far pair. The worst, +0.137 ns at
0.30 ns, is a column's bin address flop at X67/Y15 into its distributed RAM
at X68/Y15: one tile apart, but on either side of the quadrant boundary at
column 68, so it takes the die-wide figure.

The new crossing rows of A seed 5:

    sram-held        held registers path with setup               4.345  <    9.480   +5.135  pass
    tap-control-0    tap control skew to control_meta             0.998  <    8.117   +7.119  pass
    tap-control-3    tap control skew to control_meta             1.058  <    8.117   +7.059  pass

Router1 took 2,377 to 7,427 s on the routed seeds, against 2,642 to 5,697 s at
release 2.1. B seed 4 was stopped by the limit in router1 after about 8,900 s of it, with 16,884 wires still overused, and B seed 6 took 7,427 s, over the aim of 7,200 s. The placements of the committed seeds are
`2026-12-25-release-2.2-A-placement.png` and
`2026-12-25-release-2.2-B-placement.png`.

## 3 Not Run or Not Met

- `make release` did not pass: its sign-off part failed on the parser
  fault above. No release run was made after the fix.

- The bound of eye scan rule 6 for a sender that sends idle words first
  was checked in the unit testbench only; no top-level case has a sender
  that starts late or a header gap of two slots.
- `make mutants` ran on the merged tree of commit 9d3a698 beside the
  release run (12 faults planted, 12 caught, 1,210 s), not inside it.
- The engine was not run out of context at 9d3a698. The THRESHOLD and
  ENGINE_ENABLE change alone gave A 103.80 and B 98.15 MHz on seed 1
  (against 102.77 and 96.62 MHz before it).
- Releases 2.0 and 2.1 were not timed again at the present hold rule.
- After the run, `flow/routed_sta.py` changed only in the unit printed
  for the span rows of its uncertainty table (tiles, not ns).
