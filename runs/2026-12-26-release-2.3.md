# Release 2.3: Header Gap Without Rescan

Release 2.2 mended eye scan training on noise with rule 6 of specification
section 3.5: a trained lane that saw no hit for four slot ticks scanned its
taps again. A hit needs the sync pattern in two consecutive slots, so a
link that had been up and then missed its headers in two consecutive slots
(sender sending idle words, forwarded clock running) also gave four ticks
without a hit. Every lane scanned again, and the link was read again only
about nineteen slots after its headers returned, with its taps moved.
Links 1 and 3 did the same after a clock stop of two slots.

## 1 Cause and Fix

The rescan is needed only while the lane's tap has not been shown to lie
in the eye of the frames. Commit ba8fcfc adds `frame_passed` to `rx_frame`,
a one-cycle pulse for a trailer with a good CRC, and each tap control keeps
a `framed` flag from it while trained. `quiet_last` takes the rescan only
while the flag is clear. A frame with a good CRC needs all four lanes
inside the eye, so a lane trained on noise before its sender's first frame
still scans again, and a link that has passed a frame keeps its taps until
a receiver reset or a link clock loss. Specification sections 3.4, 3.5 and
10.3 state the rule; design review finding R59 records it.

`frame_passed` has no reset, because `word_strobe` is cleared by the
receiver reset and the tap control does not read it in reset. The check of
the receiver flops that must keep the plain clock set
(`tests/test_control_sets.py`) still passes.

## 2 Tests Before and After

The cases `link4_gap_2` (CI set) and `link1_gap_3` (long set) send idle
words for two and three slots on a link that has passed frames, then empty
frames for two slots and full ones again. The slots of the first two
returning headers may be incomplete, and every other frame must equal the
model's. The unit case `quiet` holds the hits off for eight slots after
training, with and without a `frame_passed` pulse.

| Test | RTL of 4246e1c | RTL of ba8fcfc |
|---|---|---|
| `link4_gap_2`, A and B | 44 passed, 13 failed each (slot indices 31 to 36, "incomplete 10/00") | 57 passed |
| `link1_gap_3`, A and B | 48 passed, 13 failed each (slot indices 32 to 37, "incomplete 02/00") | 61 passed |
| unit `quiet`, pulse given | "FAIL quiet: tap 56 and trained kept through 8 slots without a hit" | passed |
| unit `quiet`, no pulse | passed (rescan from tap 0) | passed |
| `tests/test_tap_control.py` in full | | 54 passed (the `noise_before_frames` cases among them) |

The lane taps are not read in the gap cases, because the testbench's
access script compares a read only with a fixed value. No case stops the
forwarded clock of link 1 or 3.

## 3 Release Runs

`make release JOBS=5 PNR_TIMEOUT=10800` ran first in a clean clone of
commit 049f3f2 (06:43 to 09:05 UTC). Eleven of its twelve parts passed.
Coverage failed on its own check of the waivers:

    rtl/rx_tap_control.v 281 (1): NO WAIVER
    waiver rtl/rx_tap_control.v 275-275 matches no missed line

The framed flag added six lines above the eye scan's restart after a scan
without a passing step, which no case reaches, so its waiver pointed at
the wrong line. Commit 2c811e2 moves the waiver to line 281 and changes
nothing else. The same command then ran in a clean clone of 2c811e2
(09:09 to 11:02), and its summary ends with "release: pass".

| Part | Result | Time (s) | Figures |
|---|---|---|---|
| checkout | pass | 0 | commit 2c811e2, clean |
| synth | pass | 333 | both netlists |
| test (CI set) | pass | 716 | 482 passed, 2 expected failures (lint 3, model 204, flow 82, testbench 189, fit 4) |
| tb-long | pass | 887 | 170 passed |
| four-state | pass | 0 | passed in 83 s |
| rate-runs | pass | 1,453 | 16 of 16, every frame equal to the model's; efficiency as in release 2.2 |
| coverage | pass | 1,056 | 2,241 of 2,263 lines (99.0 %) |
| netlist-smoke | pass | 1,827 | 25 of 25 on both netlists, spoiled expectation fails on both |
| check-copies | pass | 6 | A 125, B 115 kept copies |
| signoff | pass | 6,421 | "signoff A: pass (committed seed pass, other seeds passing: 2 4)", "signoff B: pass (committed seed pass, other seeds passing: 4 1 2)" |
| pack-A, pack-B | pass | 4, 3 | bitstreams of A 5 and B 6 (not committed) |

Synthesis and place-and-route are deterministic here: both netlists have
the same digest in the two runs, and the placer's iterations agree line
for line. The sign-off figures below are those of the run of 2c811e2 and
equal those of the run of 049f3f2.

| Seed | HeAP (s) | Router1 (s) | Core, nextpnr (MHz) | Core after uncertainty (MHz) | tx_word_clk setup (ns) | sram_clk_int setup (ns) | Worst hold (ns) | Hold pairs far | Held spy (ns) | Tap control (ns) | Tap readback (ns) | Read address (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A 5 | 717 | 3,335 | 80.85 | 77.71 | +0.939 | +1.047 | +0.144 (core_clk) | 1 | +4.985 | +6.873 | +12.374 | +7.606 | pass |
| A 1 | 746 | 2,405 | 71.40 | 68.94 | +0.639 | +1.085 | +0.097 (tx_bit_clk) | 4 | +5.062 | +6.861 | +12.600 | +7.833 | fails core_clk setup |
| A 2 | 756 | 2,497 | 78.25 | 75.31 | +1.564 | +0.830 | +0.097 (link_word_clk[3]) | 1 | +4.614 | +6.342 | +12.454 | +7.678 | pass |
| A 4 | 449 | 2,923 | 78.07 | 75.14 | +1.287 | +0.826 | +0.128 (core_clk) | 0 | +5.235 | +6.759 | +12.636 | +7.865 | pass |
| B 6 | 816 | 3,634 | 80.91 | 77.77 | +0.884 | +1.944 | +0.128 (core_clk) | 0 | +4.653 | +6.887 | +12.641 | +7.093 | pass |
| B 4 | 1,193 | 4,006 | 78.10 | 75.17 | +1.616 | +1.564 | +0.097 (link_word_clk[3]) | 0 | +4.873 | +6.824 | +12.622 | +7.801 | pass |
| B 1 | 942 | 4,569 | 81.02 | 77.86 | +0.415 | +1.843 | +0.100 (monitor_clk) | 1 | +4.566 | +6.855 | +12.764 | +7.146 | pass |
| B 2 | 1,044 | 4,146 | 81.71 | 78.51 | +0.603 | +1.697 | +0.100 (monitor_clk) | 1 | +4.330 | +6.772 | +12.691 | +6.603 | pass |

A seed 1 misses the core clock after the uncertainty on the read schedule
path, the worst of six endpoints being

    path 1: slack -0.248 ns, start u_timing.g_side[0].toggle_sync_TRELLIS_FF_Q.Q, end g_receiver[2].u_reader.read_last_TRELLIS_FF_Q.M
    net            4.873    6.078  g_engine[0].u_control.slot_next_LUT4_Z_1_D[2] -> u_timing.g_side[0].toggle_previous_LUT4_D_Z_LUT4_D.D

All six paths that fail start at that synchronizer and end in the read
schedule. Every other seed meets every clock, hold at the pair rule and
every crossing bound, so the sign-off rule holds for both variants (A: 5,
2, 4; B: 6, 4, 1, 2). Router1 took 2,405 to 4,569 s (2,708 to 4,893 s in
the run of 049f3f2, which had simulations running beside it), all within
the aim of 7,200 s, against 2,089 to 8,123 s and a timeout of B
seed 4 on the release 2.2 netlists. The placement pictures of the committed
seeds are `2026-12-26-release-2.3-A-placement.png` and
`2026-12-26-release-2.3-B-placement.png`.

## 4 Not Run or Not Checked

`make mutants` in the clone of 2c811e2 after the release run: 12 faults
planted, 12 caught, baseline passes, 378 s (two faults stay listed as
equivalent). The gap cases do not read the lane taps, and no case stops the
forwarded clock of link 1 or 3. The interface datasheet's spy schedule
figures (section 4.1) were traced in the RTL and measured with a probe of
the `spy_full` case that was not committed.
