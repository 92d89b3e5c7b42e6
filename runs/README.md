# Run Records

Each record below is a run that decided something, failed ones included. A
record names the commit its netlist was synthesized from, the commands, a few
lines of the reports, and what failed or went unchecked. Logs, netlists and
bitstreams stay in `build/` and are never committed; `make results` rebuilds
them.

| Record | Run | Outcome |
|---|---|---|
| `2026-12-21-units-out-of-context.md` | every unit placed and routed alone | the figures that set the area and timing work |
| `2026-12-21-full-A.md` | variant A at full size | packs to 90 % (commit 25fefbe); static placer stalls; HeAP legalises only without the shell regions; core estimate 39 MHz; router2 did not converge in the session |
| `2026-12-21-full-B.md` | variant B at full size | did not fit at 104 % (b3d6e1a); packs to 93 % (25fefbe) and legalises with the regions; core estimate 45 MHz; router2 did not converge in the session |
| `2026-12-21-full-static.md` | both variants, static placer, router2 maps, router1 | both routed at full size (commit 975a44b): every load routed, core 55.62 (A) and 56.68 MHz (B) against 70.14 MHz, other clocks met; the global clock fix (R20) |
| `2026-12-22-reader-heap.md` | FIFO head in flops and link readers; placement of the new netlists | the static placer never finished its legalisation on 18 runs; wider receiver regions and HeAP; the sign-off runs |
| `2026-12-22-control-copies.md` | die-crossing shared cells found on placed timing; per-unit control copies; first routed HeAP runs (ed9d288) | core met on seed 1 of both variants for the first time at full size (A 76.31, B 74.27 MHz), transmit word missed; its cause and fix (5389dec); engine rectangles fail to legalise |
| `2026-12-22-signoff-ec64f4a.md` | four-seed sign-off of both variants and seed 3 of each (netlists of ec64f4a, release 1.0) | committed seeds A 5 and B 4 meet every clock, hold and crossing; no other seed of A meets (link 3 transfer with the assumed PLL skew, link 4); B's committed seed changed from 6 to 4 |
| `2026-12-22-signoff-86af447.md` | four-seed sign-off of both variants and seed 3 of each (netlists of 86af447: word-clock capture of links 1 and 3, PDPW16KD frame buffer, keep on slot timing) | link transfers and B's transmit word clock closed; B meets on seeds 1, 2 and 6 and its committed seed moves to 6; no seed of A meets the core clock (62.36 to 68.76 MHz) |
| `2026-12-23-signoff-672bc31.md` | walker stop copies, two-level register read, `silent` flop; engine out of context; four-seed sign-off of both variants with seeds 3 and 6 of A and 3 of B beside (netlists of 672bc31) | A meets on seeds 5, 1 and 4 (core 72.11 to 80.05 MHz on six seeds, from 62.36 to 68.76); B meets on seeds 4 and 2, seed 6 timed out and seed 1 did not place, committed seed of B moves to 4; the tap mover limits the link word clocks |
| `2026-12-23-signoff-ea33700.md` | registered tap mover compares and HeAP's per-cell limit off (e8c9707); engine rectangles for A (ea33700); four-seed sign-off of both, the release checks of ea33700; reader and B rectangle trials | A meets on seeds 5, 2 and 4 with router1 at about 1,600 s (core 70.89 to 73.93 MHz; 77.41 to 79.82 MHz without rectangles); the tap mover keeps 2.12 ns; B meets on seeds 6 and 2, seed 4 stopped and seed 1 timed out, committed seed of B moves to 6; B's engine rectangles do not legalise |
| `2026-12-23-signoff-d725fe2.md` | link readers in their receivers' rectangles, router link port and merger rectangles (255761f); wide engine rectangles for B (d725fe2); four-seed sign-off of both and the release checks of d725fe2; reader-only and B rectangle trials | A meets on seeds 5 and 2 (core 82.25 / 80.61 MHz, from 73.93 / 70.89); B meets on committed seed 6 and seeds 1 and 2 with router1 at about 1,750 s (from 5,500 s or more); three of eight runs stop in HeAP's legalisation |
| `2026-12-24-column-area.md` | per-unit utilisation of both variants, the column's site breakdown, column area changes, engine out of context on seed 1 | a column takes 25 (A) and 26 (B) sites fewer (13ef6f5, 3c1b4d3), an engine 425 and 657; the engine meets 93 MHz on seed 1 (A 104.47, B 98.81 MHz); the threshold carry in LUTs saves more but B seed 1 missed at 91.95 MHz, reverted |
| `2026-12-23-signoff-release-1.5.md` | placer stall study, trials, sign-off of 35317cc and release checks of 3d2bfa0 | B meets on four seeds; A misses the core clock on seed 5 (65.41 MHz) and three seeds stop in legalisation |
| `2026-12-24-release-2.0.md` | bend filter; per-unit sites; A legalisation trials; sign-off of d49c945 and release checks of d34075b | filter in both variants; sign-off fails: router1 exceeds 7,200 s on five seeds, three stop in legalisation; B seed 1 meets every clock (core 82.78 MHz) |
| `2026-12-24-release-2.0-a1e9ac3.md` | `make release` of commit a1e9ac3 with the default 15,600 s limit; legaliser debug logs of the stopped seeds; engine out of context at a1e9ac3 | release: pass; A seeds 5, 1, 2 and B seeds 6, 1 meet every clock, hold and crossing (core 74.08 / 76.62 MHz after uncertainty on the committed seeds); A 4, B 2, B 4 stop in legalisation (receiver 4 Gray synchronizer; engine 0 LUT) |
| `2026-12-24-filter-off-resets.md` | filter-off reset runs traced on the SPI port and the register file bus (07dfc25); testbench setup and warm-up read moved (27e2e0c); manual tap writes traced on link 2 of A | the `BEND_CONTROL` setup write queued the warm-up read and the reset writes (transmit reset 3,527 ns late); all eight runs pass after the fix; a manual tap write that moves a lane retrains the link, 2 to 3 slots measured, at most 7 derived |
| `2026-12-24-router1-time.md` | router1 time of the release 2.0 netlists: wire use by tile, router1 rip-ups by net, router2 maps, release 1.4 B seed 6 rebuilt; column copies of the fill parity, sweep read flag and list index (051e207) on A 5, B 6 and B 1 beside re-routed controls | cause: a third more repeated arcs than at release 1.4 (B 6: 2.90 against 2.22 attempts an arc), led by long and engine-wide nets, and machine load (release 1.4 B 6 rebuilt: 3,137 s against 1,771 s); the copies did not cut the rip-ups (A 5 8,962 s) and B 6 stopped in legalisation, reverted |
| `2026-12-24-legalisation-stops.md` | HeAP legalisation stops of A seed 4 and B seeds 2 and 4 (netlists of a1e9ac3); four region trials; routed seeds of the fix | small-set rule at 20 places every A seed (2f361e5), A 5 and A 1 route at 83.16 and 77.80 MHz in 4,970 and 4,033 s of router1; B places every seed only with engine 0's small groups free or a larger rectangle, at about 6 MHz less core estimate, not committed |
| `2026-12-24-checks-3cc0af2.md` | CI set, long set, planted bugs, coverage, netlist smoke, rate runs and engine out of context on the marker, spy and reset fixes (3cc0af2) | every check passes but one long case that shared a folder with a CI case run beside it (folders separated) and a stale coverage waiver (removed); engine 93 MHz on four of four seeds in both variants |
| `2026-12-24-release-2.1.md` | release 2.1: three `make release` runs (b635536, e2ecf8d, d9f067b), a legaliser debug log, the slot timing fix and its equivalence proof, a slot timing region trial | A's lone shell flip-flops freed, every sign-off seed places; marker compare path fixed (1.9 ns); release run of d9f067b fails on A's committed seed 5 (transmit word clock -0.142 ns after uncertainty); A 2, A 4 and B 6, 1, 2 meet every clock; router1 2,642 to 5,697 s on all eight; B 4 also meets; a slot timing rectangle beside the transmitters makes A 5 meet (tx_word_clk +0.886 ns), one seed only |
| `2026-12-25-release-2.2.md` | release 2.2: eye scan rescan, sweep register sampling, spy abandon rule, start values, hold pair rule and new crossing bounds, each fault's test before and after; `make release` of 9d3a698 | release fails on the sign-off script, which could not read the new hold column; `flow/routed_sta.py` passes on A 5, 1, 2, 4 and B 6, 1, 2 (core 73.69 to 79.03 MHz after uncertainty, worst hold +0.094 ns at the pair rule), B 4 timed out in router1; the mended script signs off both variants on the same reports |
| `2026-12-26-release-2.2-9d0f027.md` | `make release` of 9d0f027 (release 2.2 with the mended sign-off script) from a clean clone; tap readback and read address rows and the held spy register monitor at bede03e, with a second `make release` reusing the place-and-route results | release: pass; same placements and timing as the run of 9d3a698 (core 73.69 to 79.03 MHz after uncertainty, worst hold +0.094 ns), B 4 timed out in router1; the new rows pass on every routed seed (tap readback >= +12.4 ns, read address >= +6.2 ns); the monitor fails on an early stub request |
| `2026-12-26-release-2.3.md` | release 2.3: eye scan rule 6 limited to lanes whose link has passed no frame (ba8fcfc), header gap cases before and after; `make release` of 049f3f2 and of 2c811e2 from clean clones | the gap cases fail on the RTL of 4246e1c and pass; the run of 049f3f2 fails only on a moved coverage waiver; release: pass at 2c811e2, A 5, 2, 4 and B 6, 4, 1, 2 meet every clock, hold and crossing (core 75.14 to 78.51 MHz after uncertainty), A 1 misses core by 0.248 ns; router1 2,405 to 4,569 s on all eight |
