# Release 2.0 at commit a1e9ac3: sign-off and release checks pass

`make release` ran in one clean clone of commit a1e9ac3 with `JOBS=5` and
the flow's default limit of 15,600 s a place-and-route run. The commit
changes only `flow/release.py` (both netlists first, then the sign-off in
the background beside the simulation parts) over commit 2e05130; the RTL,
constraints, seeds and flow settings are those of commit d49c945, and the
netlists of both variants were byte-for-byte those of the earlier sign-off
of d49c945 (same MD5), so every seed placed as it did there. The committed
seeds (A 5, B 6) were fixed before both runs.

## Release Summary

```
Release checks of commit a1e9ac3

Part           Result   Time (s)  Detail
checkout       pass            0  commit a1e9ac3, clean
synth          pass          328  both netlists built
test           pass          504  4 passed in 0.03s
tb-long        pass          734  113 passed, 16 xfailed in 733.14s (0:12:13)
four-state     pass            0  test_icarus_four_state passed in 76 s
rate-runs      pass         1036  none
coverage       pass         1126  none
netlist-smoke  pass         2045  none
check-copies   pass            7  check_copies: pass, 115 kept copies of build/B/avarua_ht.json carry no name of another ...
signoff        pass        15601  signoff B: pass (committed seed pass, other seeds passing: 1)
pack-A         pass            3  build/A/avarua_ht_seed5.bit, 1903874 bytes
pack-B         pass            2  build/B/avarua_ht_seed6.bit, 1891027 bytes

release: pass
```

The sign-off lines are "signoff A: pass (committed seed pass, other seeds
passing: 1 2)" and "signoff B: pass (committed seed pass, other seeds
passing: 1)".

## Sign-off

Core clock figures: nextpnr's own, and the routed static timing of
`flow/routed_sta.py` after the 0.50 ns setup uncertainty. Every other clock
met setup and hold on every routed seed, and every one of the 20 crossing
rows passed on each.

| Run | Router1 | Core, nextpnr (MHz) | Core after uncertainty (MHz) | Worst setup (ns) | Worst hold (ns) | Result |
|---|---|---|---|---|---|---|
| A 5 (committed) | 8,747 s | 76.93 | 74.08 | +0.758 (core_clk) | +0.128 | pass |
| A 1 | 6,083 s | 73.91 | 71.28 | +0.227 (core_clk) | +0.094 | pass |
| A 2 | 12,290 s | 80.53 | 77.41 | +0.693 (tx_bit_clk) | +0.097 | pass |
| A 4 | not reached | - | - | - | - | timed out in HeAP's legalisation |
| B 6 (committed) | 6,826 s | 79.67 | 76.62 | +0.542 (tx_bit_clk) | +0.128 | pass |
| B 1 | 3,039 s | 82.78 | 79.49 | +0.303 (link_word_clk[2]) | +0.099 | pass |
| B 4 | not reached | - | - | - | - | timed out in HeAP's legalisation |
| B 2 | not reached | - | - | - | - | timed out in HeAP's legalisation |

Excerpt of A seed 5 (`build/A/sta_seed5.txt`):

    $glbnet$core_clk   14.257   0.500   0.100   117880    +0.758   0    74.08    +0.128   0
    path 1: slack +0.758 ns, u_merger.rank_offset_TRELLIS_FF_Q_29.Q ->
      g_engine[3].u_engine.u_walker.flags_copy_TRELLIS_FF_Q_10.M,
      data 12.999 ns = 4.030 logic + 8.969 routing
    routed_sta: 15 clocks, worst setup +0.758 ns ($glbnet$core_clk), worst hold
    +0.128 ns ($glbnet$core_clk), 0 setup and 0 hold endpoints failing: PASS

The earlier run of the same netlists under `PNR_TIMEOUT=7200`
(`2026-12-24-release-2.0.md`) timed out in router1 on A 5, A 1, A 2 and
B 6; with 15,600 s all four finished, the longest A 2 at 12,290 s of
routing. Router1 is thus not stuck on these placements, only slower than at
release 1.4 (1,668 to 2,084 s); its cause is not traced. The placements are
those pictured in `2026-12-24-release-2.0-A-placement.png` (A, seed 5) and
`2026-12-24-release-2.0-B-placement.png` (B, seed 6); the files written by
this run are byte-for-byte the same.

## Legalisation Stops

nextpnr was run by hand with `--debug-placer --no-route` on the same
netlists (one core each, beside the release run):

- A seed 4: iteration 1 of HeAP ends; in the strict legalisation of
  iteration 2 the 20 flip-flops of receiver 4's read-pointer Gray
  synchronizer (`u_fifo.read_gray_meta`, `read_gray_sync`; no LUT, clock
  link_word_clk[4], set/reset `write_reset`) were legalised 21,000 to
  24,000 times each in 20 minutes, and the run was stopped. Engine
  rectangles 2 and 5 cover receiver 4's rectangle.
- B seeds 2 and 4: both stop in the legalisation of iteration 1 on the same
  cell, the LUT `g_engine[0]...g_bank[0].u_buffer0.g_slice[2].u_ram_DO_1_LUT4_C_Z_LUT4_Z_9`
  of engine 0 (a plain LUT, no cluster), which found no site for 9 minutes
  before the 15-minute limit. Engine 0's rectangle shares the corner with
  receivers 0 and 1 and the spy.

Trial placements (`--no-route`, not committed, not routed): with the
small-set rule of `constraints/shell_regions.py` raised from 4 to 20
flip-flops, A seed 4 placed in 1,218 s (placer core estimate 67.42 MHz).
With that rule and B's engine 0 without a rectangle, B seeds 2 and 4 placed,
but with core estimates of 50.88 and 64.25 MHz, against 66.37 and 67.33 MHz
for the committed placements, so B's engine 0 change is not a fix as it
stands.

## Engine Out of Context

`make ooc OOC_TOP=ht_engine OOC_FREQ=93 SEED=N` in a clean clone of
a1e9ac3 (one build folder a seed), which includes the sweep gate after a
core reset and A's threshold carry in LUTs:

| Variant | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| A | 103.34 | 107.20 | 104.12 | 102.52 |
| B | 98.18 | 92.65 (missed, -0.04 ns) | 96.53 | 98.63 |

Three of four seeds meet 93 MHz in B, four of four in A.
