# HeAP Legalisation Stops on the Netlists of a1e9ac3

Every run below used the netlists of commit a1e9ac3 (the release 2.0
netlists, same MD5 as the release run) and the flow's own command,
`make pnr VARIANT=X SEED=N PNR_TIMEOUT=15600`, in a worktree at the trial
commit named in each table. Trials were full runs, stopped by hand after the
placer's core estimate when the trial was rejected or the core was needed
elsewhere. At most five runs were active at a time, on a machine shared with
other work, so placement took 15 to 32 minutes a run.

## 1 Cause

HeAP's strict legaliser takes the cells in order of cluster size and searches
random sites around each cell's spread position, within its region. It rips
up only cells outside clusters, so a LUT packed with its flip-flop, or a
carry chain, is never moved again once placed. nextpnr's debug log of the
release run shows two kinds of stop.

On A seed 4 the 20 flip-flops of receiver 4's read-pointer Gray synchronizer
(no LUT, clock `link_word_clk[4]`, set/reset `write_reset`) ripped one
another up, because few slices in their rectangle, which engine rectangles
2 and 5 cover, were free of flip-flops of other control sets. The counts of
`Legalising` lines per cell over 20 minutes:

    23892 g_receiver[4].u_receiver.u_fifo.read_gray_sync_TRELLIS_FF_Q_4
    23830 g_receiver[4].u_receiver.u_fifo.read_gray_meta_TRELLIS_FF_Q_5
    21364 g_receiver[4].u_receiver.u_fifo.read_gray_sync_TRELLIS_FF_Q_1
     2303 g_transmitter[1].u_transmitter.gear_hold_TRELLIS_FF_Q_6

On B seeds 2 and 4 the legaliser of the first HeAP iteration stopped on a
LUT of engine 0 that is packed with the `closed_data` flip-flop of its
column. That flip-flop's set/reset net (from `fetch_select`) serves 11
flip-flops, so the pair needs a slice pair with no flip-flop of another
control set. Each of B's engines holds about 1,600 flip-flops in groups of
20 or fewer, and 4,268 flip-flops of the four engines are in groups of 11.
By the time the last pairs of
engine 0 come up, no such slice pair is left in reach, and no output
follows. With a larger rectangle (trial `reach`) the stop moved to column
10 on seed 4:

    Info:    Legalising g_engine[0].u_engine.g_column[10].u_column.g_bank[0].u_buffer0.g_slice[1].u_ram_DO_2_LUT4_C_Z_LUT4_Z_1 (TRELLIS_COMB) priority=2

This was still the last line after several minutes. A larger rectangle,
which puts every tile within the search radius of the rectangle, did not
remove the stop, so a cell spread out of reach of its region does not
explain it. In nextpnr's source the spreader also keeps a constrained cell
inside its region's bounds. The stop follows the control-set groups and the
pairs that cannot be ripped up.

## 2 Trials

Each trial ran the sign-off seeds of the variant it changes. The core
estimates are nextpnr's after placement, against 66.73 (A 5) and 66.37 (B 6)
MHz for the committed placements of a1e9ac3.

| Trial | Commit | Change | Seeds placed | Core estimate (MHz) | Outcome |
|---|---|---|---|---|---|
| ss20 | 1c7c811 | small-set rule 4 to 20 flip-flops (both variants) | A 5, 1, 2, 4 | 72.54, 72.73, 66.82, 67.42 | committed (2f361e5) |
| reach | 1c3ab1c | ss20, B rectangles 84 by 63 tiles, overlap 43 columns and 32 rows | B 2 | 61.55 | B 4 stopped on an engine 0 pair |
| wide0 | a64db4a | ss20, B engine 0 rectangle 96 by 68 tiles | B 4, 2, 6 | 62.54, 58.48, 59.47 | rejected, B 6 down 6.9 MHz |
| free0 | c1d40f9 | ss20, engine 0 of B leaves its 1,582 flip-flops of groups of 20 or fewer free with their LUTs | B 2, 4, 6, 1 | 60.66, 61.01, 60.62, 60.23 | not committed, B 6 down 5.8 MHz |
| ss20 | 1c7c811 | as above, B | B 6 | 63.45 | B 2 and 4 not run |

The A 4 estimate of 67.42 MHz was measured at c1d40f9, whose only change
over 1c7c811 applies to B. Its placer lines equal those of a trial of the
same file content in the earlier session, for example
`at iteration #29, type ALL: wirelen solved = 469498, spread = 664483, legal = 789615`.

## 3 Routed Results

The following table compares the routed seeds with the release run of
a1e9ac3. Core figures are nextpnr's and, after the 0.50 ns setup
uncertainty, those of `make routed-sta`, which also checks hold and the
crossings. Every clock of the routed A seeds met setup in the flow's timing
summary, and `make routed-sta` passed on each with no crossing failing.
The same holds for B seeds 4 and 1 with engine 0's small groups free.

| Run | a1e9ac3 router1 | a1e9ac3 core (MHz) | Commit | Router1 | Core, nextpnr (MHz) | Core after uncertainty (MHz) | Worst hold (ns) |
|---|---|---|---|---|---|---|---|
| A 5 | 8,747 s | 76.93 | 1c7c811 | 4,970 s | 83.16 | 79.84 | +0.088 |
| A 1 | 6,083 s | 73.91 | 1c7c811 | 4,033 s | 77.80 | 74.88 | +0.099 |
| A 4 | stopped in HeAP | - | c1d40f9 | 2,613 s | 80.80 | 77.66 | +0.097 |
| A 2 | 12,290 s | 80.53 | 1c7c811 | stopped by hand | - | - | - |
| B 6 | 6,826 s | 79.67 | c1d40f9 | 5,857 s | 75.80 | 73.04 | +0.099 |
| B 4 | stopped in HeAP | - | c1d40f9 | 5,589 s | 76.99 | 74.14 | +0.195 |
| B 1 | 3,039 s | 82.78 | c1d40f9 | 4,684 s | 77.19 | 74.32 | +0.095 |
| B 2 | stopped in HeAP | - | c1d40f9 | stopped by hand | - | - | - |

Lines of A seed 5 (`build/A/timing_seed5.txt`, `build/A/sta_seed5.txt`):

    core_clk        70.14     83.16    +2.23  pass  no figure  derived
    routed_sta: 15 clocks, worst setup +0.779 ns ($glbnet$tx_word_clk), worst hold +0.088 ns
    ($glbnet$link_word_clk[3]), 0 setup and 0 hold endpoints failing, 0 crossings failing: PASS

Router1 took 2,613 to 4,970 s on the three routed A seeds, against 6,083 to
12,290 s at a1e9ac3. A 4 has the least margin, +0.303 ns on `sram_clk_int`.
B 4 and B 1 routed to 74.14 and 74.32 MHz after the uncertainty from core
estimates of 61.01 and 60.23 MHz, so the estimate lost with free0 did not
cost the core clock on these two seeds. B 6, the committed seed, finished
later at 75.80 MHz (73.04 MHz after the uncertainty, worst hold +0.099 ns,
0 crossings failing), 3.6 MHz below its figure at a1e9ac3 but with 2.9 MHz
in hand. The rule of free0 was then committed (6105a33), because it places
every B sign-off seed and every routed B seed meets every clock with it.

## 4 Not Run or Unchecked

A 2 was routed at 1c7c811 for 25 minutes and stopped to free
a core for the B trials. B 2 at c1d40f9 and B 6 with the ss20 rule alone
(1c7c811) were stopped in routing, so B 2 placed with the committed rule
but has no routed figure. Of B with the ss20 rule alone and the original
rectangles only seed 6 was placed, so it is not known whether seeds 2 and 4
still stop there. `--placer-heap-beta`
was not tried, because the ECP5 placer of nextpnr's source sets the spread
density itself after reading the setting, and no run checked whether
0.11.1 does the same.

The placements of A seed 5 (small-set rule at 20) and B seed 6 (with
engine 0's small sets free) are `2026-12-24-legalisation-A5-placement.png`
and `2026-12-24-legalisation-B6-placement.png`, drawn by
`flow/placement_png.py` from the runs' placement files.
