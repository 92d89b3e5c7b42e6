# Release 2.1: Placement Rule for A and Release Run

Release 2.1 carries the slot marker rule, the spy and manual tap changes
and the placement rules that came after release 2.0. Its netlists had not
been placed and routed before this record. The committed seeds (A 5, B 6)
and the sign-off seeds (A 5, 1, 2, 4; B 6, 4, 1, 2) were fixed in commit
b635536 before either run below.

## 1 First Run (b635536)

`make release JOBS=5` started in a clean clone of commit b635536 with the
flow's default limit of 15,600 s a run. Both netlists were built (A 75,651
and B 79,931 TRELLIS_COMB sites, 90 % and 95 %), the CI set passed (lint 3,
model 196 passed and 2 expected failures, flow 71, testbench 164, packing
of both variants, fit 4) and the long set passed (166 passed in 1,136 s).
Every B seed and A seed 2 placed. A seeds 1, 4 and 5 printed no HeAP
iteration in 30 minutes, against 110 to 220 s for the first iteration of
the others.

A seed 5 was run again alone with `--debug --no-route` on the same netlist.
In four minutes the legaliser took 327,983 cells from its queue, and the
last 100,000 were nearly all LUT-less flip-flops of receiver 4, taken again
and again:

    9918 g_receiver[4].u_receiver.g_lane[2].u_taps.state_TRELLIS_FF_Q_3
    9780 g_receiver[4].u_receiver.g_lane[3].u_lane.chunk_TRELLIS_FF_Q_4
    9764 g_receiver[4].u_receiver.g_lane[2].u_lane.chunk_TRELLIS_FF_Q_4
    9366 g_receiver[4].u_receiver.g_lane[3].u_lane.chunk_TRELLIS_FF_Q_1

Each of them belongs to the receiver's largest control set, 301 flip-flops
on link_word_clk[4] with no enable and no set/reset, of which 57 have no
LUT. The set is far above the small-set limit of 20, so its LUT-less
members stayed in the receiver rectangle, which engine rectangles 2 and 5
cover. This is the stop of the Gray synchronizer on A seed 4 of the release
2.0 netlists in a larger set: the legaliser rips up only cells outside
clusters, and here those are the receiver's own lone flip-flops, which
then take one another's sites. The netlists of A differ from the trial
netlists of a1e9ac3 by a few cells a unit (receiver 4 2,517 against 2,522
cells), which was enough to move the stop.

The run was stopped after 50 minutes.

## 2 Fix (e2ecf8d)

In A every LUT-less flip-flop of a shell rectangle is now left free, not
only sets of up to 20. A lone flip-flop outside every region may take any
compatible site of the device, so it no longer waits for a site inside the
receiver rectangle, and the placer puts it beside the cells that drive and
load it. The rule frees 387
to 411 flip-flops a receiver, 1,206 in the spy and 358 in the merger. B is
unchanged: its region script output and placements are those of b635536.

## 3 Second Run (e2ecf8d)

`make release JOBS=5 PNR_TIMEOUT=12600` started in a clean clone of
e2ecf8d. Every sign-off seed of both variants placed (HeAP 484 to 1,538 s).
The CI set and the long set passed again (166 passed in 1,111 s), and
router1 finished in 3,000 to 3,754 s on every seed that reached its end,
against 2,613 to 12,290 s in the runs of release 2.0 and its trials. Every
routed seed missed the transmit word clock on the same path:

| Run | Router1 | Core after uncertainty (MHz) | tx_word_clk setup (ns) | Other misses |
|---|---|---|---|---|
| A 5 (committed) | 3,754 s | 73.05 | -1.690, 1 endpoint | none |
| A 1 | 3,061 s | 73.96 | -1.740, 1 endpoint | none |
| A 2 | 3,000 s | 74.59 | -1.909, 1 endpoint | none |
| A 4 | 3,434 s | 73.31 | -1.853, 2 endpoints | sram_clk_int -0.276 ns, 6 endpoints |
| B 1 | 3,318 s | 75.05 | -1.521, 1 endpoint | none |

Hold and the 20 crossing rows passed on each. The path of A seed 2
(`build/A/sta_seed2.txt`) runs from the marker retiming flop through the
marker decode, the restart and the slot start into the next-count adder and
a seven-LUT compare with the candidate cycle:

    path 1: slack -1.909 ns, posedge $glbnet$tx_word_clk -> posedge $glbnet$tx_word_clk, same clock
      start u_timing.marker_retimed_TRELLIS_FF_Q.Q, end u_timing.candidate_match_TRELLIS_FF_Q.DI
      data 9.726 ns = 3.580 logic + 6.146 routing; launch latency 0.150 ns; requirement 8.317 ns less 0.500 ns uncertainty
    path 2: slack +0.145 ns, posedge $glbnet$tx_word_clk -> posedge $glbnet$tx_word_clk, same clock
      start u_timing.marker_retimed_TRELLIS_FF_Q.Q, end u_timing.guard_clear_TRELLIS_FF_Q.DI

Both endpoints came with the marker rule of the slot timing, after release
2.0. The slot timing's out-of-context run (154.01 to 195.35 MHz at a 160 MHz
target) did not show the path. A seed 4's SRAM clock miss is in the spy
writer, from `writer_state` through the write issue and the record request
to the set/reset of `record_count`, twelve LUTs and 6.86 ns of routing.

The run was stopped after the B seeds 2, 4 and 6 had spent 3,535 to 3,795 s
in router1, with 31,813 to 39,156 wires still overused, so that the next run
had the cores.

## 4 Fix (d9f067b)

`candidate_match` compared the candidate cycle with the next count, and
`guard_clear` decoded the next restart guard, so both waited for the slot
start. Both compares are now made on the registered count and guard for
either outcome of the slot start, and the slot start only selects one. The
new next-state logic is equivalent to the old: Yosys `equiv_make`,
`equiv_simple` and `equiv_induct` proved all 205 equivalence cells of the
two versions of `rtl/slot_timing.v`, and failed with one unproven cell on a
copy in which `guard_low` was spoiled.

## 5 Release Run (d9f067b)

`make release JOBS=5 PNR_TIMEOUT=10800` ran in a clean clone of commit
d9f067b. The limit was lowered from the default 15,600 s so that the run
would end inside the working session, on the router1 times of the second
run. Every sign-off seed of both variants placed (HeAP 658 to 1,090 s).
Figures after the 0.50 ns setup uncertainty come from `make routed-sta`
within the sign-off; every routed seed held hold and passed all 20 crossing
rows. The sign-off tables mark the crossings of A seeds 5 and 1 as failed
because they take the exit status of the same `routed_sta` run, which
failed on setup; its crossing count was 0 on both.

| Run | Router1 | Core, nextpnr (MHz) | Core after uncertainty (MHz) | Worst other clock (ns) | Worst hold (ns) | Result |
|---|---|---|---|---|---|---|
| A 5 (committed) | 2,642 s | 80.39 | 77.29 | tx_word_clk -0.142, 1 endpoint | +0.227 | fail |
| A 1 | 2,936 s | 70.06 | 67.69 (-0.517 ns, 6 endpoints) | tx_word_clk -0.013, 1 endpoint | +0.099 | fail |
| A 2 | 3,356 s | 80.57 | 77.45 | sram_clk_int +0.877 | +0.128 | pass |
| A 4 | 3,515 s | 79.96 | 76.88 | tx_word_clk +0.001 | +0.088 | pass |
| B 6 (committed) | 4,126 s | 78.03 | 75.10 | tx_word_clk +0.806 | +0.128 | pass |
| B 1 | 3,947 s | 75.45 | 72.71 | tx_word_clk +0.673 | +0.099 | pass |
| B 2 | 3,335 s | 79.03 | 76.03 | tx_word_clk +0.179 | +0.128 | pass |
| B 4 | 5,697 s | 75.65 | 72.90 | sram_clk_int +0.717 | +0.128 | pass |

The marker paths of section 3 are gone from every report. A seed 5 meets
every clock in nextpnr's own figures (exit 0) and misses the transmit word
clock only after the uncertainty, in transmitter 0's frame start:

    path 1: slack -0.142 ns, posedge $glbnet$tx_word_clk -> posedge $glbnet$tx_word_clk, same clock
      start g_transmitter[0].transmit_cycle_TRELLIS_FF_Q_3.Q, end g_transmitter[0].u_transmitter.lane_word_TRELLIS_FF_Q_7.DI
      data 7.959 ns = 1.708 logic + 6.251 routing
      net 2.867 ns  g_transmitter[0].u_transmitter.frame_start_LUT4_Z_D[2] -> g_transmitter[0].u_transmitter.frame_start_LUT4_Z.D

The transmitters sit by their pins (mean tile row 55), but both
transmitters' count copies (`transmit_cycle`) sat at rows 88 and 89, beside
the slot timing's transmit side, which settled by the slot marker pin. The
copy is fed by the slot timing's next count, the deepest logic of that
side, so the timing-driven placer kept the copies with it and left the
35-row gap on the transmitter's side. A seed 1 misses the core clock on the
slot timing's core-side toggle, whose 5.1 ns net crosses the die to link
reader 2, the same crossing as at release 1.4.

Router1 finished in 2,642 to 5,697 s on all eight seeds, under the aim of
7,200 s; the sign-off took 7,503 s. The release summary:

```
Release checks of commit d9f067b

Part           Result   Time (s)  Detail
checkout       pass            0  commit d9f067b, clean
synth          pass          315  both netlists built
test           pass          714  5 pytest sessions, 438 passed, 2 xfailed
tb-long        pass         1028  166 passed
four-state     pass            0  test_icarus_four_state passed in 115 s
rate-runs      pass         1645  16 of 16 runs with every frame equal to the model's; track efficiency on/off A 99.74 % / 99.74 %, B 86.97 % / 86.97 % (build/rate_runs.txt)
coverage       pass         1201  2,199 of 2,221 RTL lines (99.0 %)
netlist-smoke  pass         2047  A: smoke 25 passed, bend_netlist 25 passed; B: smoke 25 passed, bend_netlist 25 passed; bad expectation failed as it must on A and B
check-copies   pass            6  check_copies: pass, 115 kept copies of build/B/avarua_ht.json carry no name of another unit
signoff        FAIL         7503  exit 2, signoff B: pass (committed seed pass, other seeds passing: 4 1 2)
pack-A         pass            3  build/A/avarua_ht_seed5.bit, 1893886 bytes
pack-B         pass            3  build/B/avarua_ht_seed6.bit, 1897070 bytes

release: FAIL, 1 of 12 parts failed or missing
```

The sign-off lines are "signoff A: FAIL (committed seed FAIL, other seeds
passing: 2 4)" and "signoff B: pass (committed seed pass, other seeds
passing: 4 1 2)". The placements of the committed seeds are pictured in
`2026-12-24-release-2.1-A-placement.png` and
`2026-12-24-release-2.1-B-placement.png`. The two expected failures of the
CI set are the release 1.4 frame digests of the manual tap case.

## 6 Slot Timing Rectangle Trial

A rectangle `slot_transmit` (tiles 106 to 125, rows 52 to 64), beside the
transmitters, now holds the slot timing's transmit side, so that its count
and the transmitters' copies sit by the transmitters and the marker's
retiming flop takes the long wire from the marker pin, on a path without
logic. Of its cells, 62 stay constrained (45 LUTs, 17 flip-flops); 23
LUT-less flip-flops and 15 flip-flops with their drivers are left free by
the existing rules. `make routed-sta VARIANT=A SEED=5` ran in a clone of
d9f067b with the new region script, on a netlist with the same MD5 as the
release run's, beside the end of that run:

| Run | Router1 | Core, nextpnr (MHz) | Core after uncertainty (MHz) | tx_word_clk setup (ns) | sram_clk_int setup (ns) | Worst hold (ns) |
|---|---|---|---|---|---|---|
| A 5, release run | 2,642 s | 80.39 | 77.29 | -0.142 | +1.381 | +0.227 |
| A 5, `slot_transmit` | 2,748 s | 81.91 | 78.68 | +0.886 | +0.674 | +0.195 |

    routed_sta: 15 clocks, worst setup +0.674 ns ($glbnet$sram_clk_int), worst hold +0.195 ns
    ($glbnet$core_clk), 0 setup and 0 hold endpoints failing, 0 crossings failing: PASS

The count copies moved from rows 88 and 89 to row 51, beside the
transmitters. The placement is pictured in
`2026-12-24-slot-transmit-A5-placement.png`. The rectangle applies to both
variants. Only this one seed was run with it; the other A seeds, the B
seeds and a release run were not. The core-side toggle of A seed 1 was not
addressed.

## 7 Not Run or Not Met

- Release 2.1 did not pass, so it is not given; release 2.0 stays the last
  passing release.
- The `slot_transmit` rectangle has one routed seed (A 5).
- The per-engine copy of the stub bus's last register was not built.
- The mutants ran at d9f067b (12 of 12 caught in 341 s); the flow tests
  that read the region script ran on the working tree with the rectangle
  (16 passed), not the full CI set.
