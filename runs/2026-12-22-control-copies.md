# Control Copies, Engine Rework and the First Routed HeAP Runs

Netlists of commits 405063d, c1a437f, ed9d288 and 78f51ae, HeAP placer,
router1, `CORE_REGIONS=0`, no allow-fail option. The routed runs of this
record are those of commit ed9d288; the runs of the committed tree
(ec64f4a, whose RTL is that of 78f51ae) are in
`2026-12-22-signoff-ec64f4a.md`.

## 1. Cause: cells shared across units

`flow/routed_sta.py` on the estimated SDF of the placement of A seed 5
(commit 405063d, nextpnr `--no-route`) listed 1,724 failing core endpoints.
Grouped by the driving cell of each path, almost all started at a few
flops that synthesis had shared between units far apart on the die:

- one reader's schedule flops drove all six receive FIFOs, two of which sit
  on the right edge;
- one engine's phase decode drove every engine;
- the spy's entry decode drove the merger's page toggles;
- one flop reset the whole core;
- the transmitters decoded the transmit cycle with logic shared with the
  slot timing unit, placed in the transmitter region 5 ns from the slot
  timing unit's flops (-1.6 ns estimated at 120.24 MHz in A).

The placed design of A missed the core clock by 6.4 ns on such paths.
Each such path ran from one corner of the die to another before its first
LUT, so placement could not help: any position of the shared flop was far
from some of its loads.

## 2. Fixes

| Commit | Change |
|---|---|
| c1a437f | `rtl/slot_copy.v`: each unit keeps its own copies of the core reset, phase, slot number and valid flag, loaded from the slot timing unit's next values, so a copy equals the shared value in every cycle; one schedule copy a link reader |
| 0ef89fd | regions script: a flip-flop whose driving LUT is left free is left free too, iterated |
| 756f185 | the router keeps its own schedule copy |
| 3e8ae8e, d980851 | spy: a kept input stage for every router and merger input; register file: status snapshot, registered pair address and event inputs |
| 57669e5 | transmitters: local copies of the transmit cycle, slot, valid flag and hold, loaded from the slot timing unit's next values |
| 7ea2e2a | engine rework (`2026-12-21-units-out-of-context.md`, 93 MHz out of context in both variants) |
| 5389dec | slot data held in core flops before use (the transmit word fix below) |

The keep attribute stops `opt_merge` only when it is on the `always` process
that drives the register; on the register alone the copies were merged
again. A kept flop still absorbs equal flops that are not kept; no flow check
finds such a merge (README known issues).

## 3. Post-placement estimates

nextpnr's post-placement figures (MHz), core / transmit word, targets 70.14
and 120.24 MHz. These are estimates of unrouted nets, not routed figures,
and they tracked the routed figures poorly (section 4).

| Netlist | A seeds | B seeds |
|---|---|---|
| 405063d | 5: 48.42 / 113.26 | 6: 57.93 / 108.89 |
| c1a437f | 5: 51.08 / 101.08 | 6: 54.58 / 102.55 |
| ed9d288 | 1: 58.44 / 76.44, 2: 56.35 / 74.42, 4: 49.79 / 73.64, 5: 50.32 / 74.42 | 1: 58.43 / 71.40, 4: 57.49 / 80.36, 6: 60.97 / 87.88 |
| 78f51ae | 5: 47.60 / 115.13 | 6: 45.00 / 118.09 |

## 4. Routed runs of commit ed9d288

`make pnr` settings with `PNR_TIMEOUT` raised; three runs finished routing
before the session ended, the others (A 2, A 5, B 2, B 4, B 6) were still in
router1 and their results are lost.

| Run | Core (MHz, slack) | Transmit word (MHz, slack) | Other clocks | Hold (routed STA) | Router |
|---|---|---|---|---|---|
| A seed 1 | 76.31, +1.15 ns, met | 110.89, -0.70 ns, **fail** | met: link words 125 to 144, SRAM 118.32, transmit bit 374, bit clocks 456 / 518 | worst +0.197 ns | 5,963 s |
| A seed 4 | 68.96, -0.24 ns, **fail** | 102.43, -1.45 ns, **fail** | met | worst +0.199 ns | |
| B seed 1 | 74.27, +0.79 ns, met | 98.28, -1.86 ns, **fail** | met, SRAM 112.36 | worst +0.188 ns | |

`flow/routed_sta.py` on A seed 1: worst setup -0.701 ns (transmit word), 10
failing endpoints, the per-clock figures agree with nextpnr's log. Each of
the three runs had one failing crossing row; the row was not read before the
files were lost.

The core clock met on seed 1 of both variants for the first time at full
size: the control copies removed the die-crossing paths of section 1. The
worst remaining core path of A seed 1 ran from engine 0's walker, placed
stretched towards the merger's store (columns 33 to 104), straight into the
merger; a register stage there would cost one core cycle of the frame
buffer's write-to-read separation (specification section 8.2), which has
0.7 cycles to spare, so it was not made.

## 5. Transmit word regression

The transmit word clock met at 129 to 138 MHz at commit 975a44b and missed
on every routed run of ed9d288, estimated at 74 MHz on A seed 5. The
toggle crossing's slot data, `cross_slot` and `cross_valid`, fed the core's
next-slot logic and with it the slot copies of every unit, so the placer drew
them 9 to 10 ns away from the transmit-side slot counter that enables them.
Commit 5389dec takes them into core flops (`held_slot`, `held_valid`) one
cycle before the toggle change is acted on, which the one-cycle data bound
of specification section 11.1 allows, drives the status pin's valid flag from
its own kept flop, and places the transmit reset synchronizer in a region
of its own beside the transmitters (`transmit_reset`, columns 106 to 125,
rows 52 to 93). The estimates of 78f51ae (section 3) are back at 115 and 118
MHz.

## 6. Engine rectangles

Eight HeAP runs with `CORE_REGIONS=1` (engine rectangles from the placement
pictures) were tried on ed9d288: six failed to legalise (an engine's list
byte flop unplaceable, or the rectangle's utilisation limit), because the
rectangles overlap the receiver and spy regions that the shell needs. The
flow keeps `CORE_REGIONS=0`; the floorplan section of `doc/pinout.rst` gives
the shell rectangles that are used.

## Pictures

`2026-12-22-ed9d288-A-placement.png` (seed 5) and
`2026-12-22-ed9d288-B-placement.png` (seed 6), made by
`flow/placement_png.py` from the placement dumps of the ed9d288 runs.
