# Sign-off Runs of Commits 255761f and d725fe2

With the engine rectangles of ea33700, every A seed was limited by the loop
from a receiver's FIFO head register through its link reader's slot
compare to the FIFO's read address, with 10.4 to 11.2 ns of routing,
because the readers had no region and sat between their receiver and the
engines (`2026-12-23-signoff-ea33700.md`). B had no engine regions, its
router1 took 5,480 s or more, and two of its four seeds did not finish.
The router and the merger had no regions in either variant.

Commit 255761f changes the regions script, the same for both variants:

- each link reader (`g_receiver[n].u_reader.`) joins its receiver's
  rectangle;
- the router's link ports (`u_router.g_link[n].`) take their receivers'
  rectangles, without their two multipliers each;
- the merger (`u_merger.`) takes x 70 to 125, y 46 to 94, beside the
  transmitters.

The ports and the merger are where HeAP put them in the B placements
without core regions. Commit d725fe2 widens the four engine rectangles of
B to 80 by 52 tiles, overlapping by 35 columns and 11 rows, and turns
them on for B (`CORE_REGIONS ?= 1`). The netlists are those of e8c9707.

## Runs

`make signoff PNR_TIMEOUT=13000` ran in a clean clone of 255761f from
13:00 UTC, and `make signoff PNR_TIMEOUT=7200` in a clean clone of
d725fe2 from 14:26, with `make release PNR_TIMEOUT=7200` in the same clone
(below). Two trials ran beside them in separate build folders: A seeds 5
and 1 with the reader rectangles alone (255761f with the router and merger
table emptied, not committed), and B seed 6 with the wide engine
rectangles on 255761f, which became d725fe2. Up to 12 nextpnr runs shared
the 15-core machine with the release checks.

Figures are those of `flow/routed_sta.py`: setup slack in ns and achieved
MHz, hold the worst hold slack over all 15 clocks. Every complete run met
all 20 crossings of the specification.

### Commit d725fe2 (sign-off)

| Variant, seed | Router1 (s) | Core 70.14 | Transmit word 120.24 | Link words (worst) | SRAM 100.20 | Bit clocks (worst) | Hold | Result |
|---|---|---|---|---|---|---|---|---|
| A 5 (committed) | 2,084 | +2.099, 82.25 | +2.081, 160.36 | +1.841 (link 2) | +1.870, 123.30 | +1.075 | +0.228 | **pass** |
| A 1 | - | - | - | - | - | - | - | timed out in legalisation |
| A 2 | 1,721 | +1.852, 80.61 | +2.221, 164.04 | +1.979 (link 2) | +2.610, 135.69 | +1.427 | +0.228 | **pass** |
| A 4 | - | - | - | - | - | - | - | timed out in legalisation |
| B 6 (committed) | 1,771 | +0.737, 73.96 | +2.123, 161.45 | +1.673 (link 1) | +2.212, 128.73 | +0.841 | +0.228 | **pass** |
| B 4 | - | - | - | - | - | - | - | timed out in legalisation |
| B 1 | 1,842 | +1.996, 81.56 | +2.171, 162.71 | +2.174 (link 1) | +1.866, 123.24 | +0.964 | +0.256 | **pass** |
| B 2 | 1,668 | +0.190, 71.09 | +1.915, 156.20 | +2.044 (link 3) | +2.426, 132.38 | +1.335 | +0.228 | **pass** |

A seeds 1 and 4 and B seed 4 did not leave HeAP's strict legalisation.
A seeds 1 and 4 printed their first HeAP iteration and nothing more, with
the same wirelength figures as on 255761f, where they had been stopped
after 78 minutes. B seed 4 did not reach its first iteration. All three ran into the
7,200 s time-out, and the sign-off tables list them as timed out.

A seed 5 is limited by the reader loop, now with 9.0 ns of routing inside
receiver 0's rectangle:

    start g_receiver[0].u_reader.reference_slot_TRELLIS_FF_Q.Q,
      end g_receiver[0].u_receiver.u_fifo.memory.0.1.ADB8
    data 12.158 ns = 3.126 logic + 9.032 routing

A seed 2 by a router link port into an engine stage of the router
(`u_router.g_link[1].s5_stub_r` to `u_router.g_engine[0].room`, 9.5 ns of
routing). B seeds 2 and 6 by the slot timing's toggle into the
`read_last` flop of link reader 4 or 5, across the die (11.7 and 11.2 ns
of routing): the slot timing has no region, and the readers of links 4 and
5 now sit at the right edge.

### Commit 255761f

| Variant, seed | Router1 (s) | Core 70.14 | Result |
|---|---|---|---|
| A 5 | 1,903 | +2.099, 82.25 | pass |
| A 1, 4 | - | - | stopped by hand after 78 minutes in legalisation |
| A 2 | 1,544 | +1.852, 80.61 | pass |
| B 2 | 3,844 | +1.268, 76.99 | pass |
| B 4 | 4,515 | +1.095, 75.98 | pass |
| B 6 | stopped by hand after 6,485 | - | 86,327 arcs queued |
| B 1 | stopped by hand after 6,561 | - | 206,715 arcs queued |

The A runs are the same as those of d725fe2, whose A constraints are
unchanged. B seeds 6 and 1 were stopped at 15:33 UTC, once d725fe2 had
routed every B seed that placed.

### Trials

With the reader rectangles alone, A seed 1 routed in 1,614 s with the core
at 74.95 MHz in nextpnr's summary, the same figure as the trial of the
previous record. A seed 5 stopped again at its 15th annealing iteration,
with the same timing cost (2561) and wirelength (660346) as in that trial,
so the stop depends on the inputs, not on the load of the machine, and it
was stopped by hand. The wide B rectangles on 255761f gave B seed 6 the same
result as d725fe2 (router1 1,757 s, core 73.96 MHz).

## Before and After

| Figure | ea33700 | d725fe2 |
|---|---|---|
| A core clock, seeds 5 / 1 / 2 / 4 | 73.93 / 69.92 / 70.89 / 72.24 MHz | 82.25 / - / 80.61 / - MHz |
| A router1, seeds 5 / 2 | 1,534 / 1,618 s | 2,084 / 1,721 s |
| A seeds that place | 4 of 4 | 2 of 4 |
| B core clock, seeds 6 / 4 / 1 / 2 | 77.48 / - / - / 77.63 MHz | 73.96 / - / 81.56 / 71.09 MHz |
| B router1, seeds 6 / 1 / 2 | 5,721 / over 14,174 / 5,480 s | 1,771 / 1,842 / 1,668 s |
| B seeds that meet every clock | 2 of 4 | 3 of 4 |
| Committed seeds | A 5, B 6 (B chosen after the runs) | A 5, B 6 (both fixed before the runs) |

## Release Checks of d725fe2

`make release PNR_TIMEOUT=7200 MAKE=<wrapper>` in the clean clone of
d725fe2, started once both netlists were synthesized. The wrapper held the
sign-off step until `make signoff` had ended and passed `-o` for every seed
that ended without a report. Summary (`build/release_summary.txt`):

    checkout       pass      0  commit d725fe2, clean
    test           pass    386  lint 3, model 8, flow 57, testbench 98, packing, fit 4
    tb-long        pass    289  37 passed
    four-state     pass      0  test_icarus_four_state passed in 80 s
    rate-runs      pass    575  trunc A 7.45 / 3.41 / 40.62 %, B 25.01 / 14.52 / 55.24 %
    coverage       pass    908  2,018 of 2,049 lines (98.5 %)
    netlist-smoke  pass   1445  22 passed per variant, the bad expectation fails
    check-copies   pass      6  107 kept copies in A, 97 in B
    signoff        pass   3647  signoff B: pass (committed seed pass, other seeds passing: 1 2)
    pack-A         pass      3  build/A/avarua_ht_seed5.bit, 1871193 bytes
    pack-B         pass      3  build/B/avarua_ht_seed6.bit, 1861786 bytes
    release: pass

with

    signoff A: pass (committed seed pass, other seeds passing: 2)
    signoff B: pass (committed seed pass, other seeds passing: 1 2)

Pictures: `2026-12-23-signoff-d725fe2-A-placement.png` (A seed 5) and
`2026-12-23-signoff-d725fe2-B-placement.png` (B seed 6), with every
rectangle outlined.

## Not Checked

- Three of the eight sign-off runs did not leave HeAP's strict
  legalisation, and the reader rectangles alone stopped A seed 5 in
  annealing. Both are nextpnr placer stops without an error message; their
  cause in the placer was not found (the binary carries no symbols).
- The slot timing, the register file and the router's engine stages have
  no region.
