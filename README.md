# avarua-ht

avarua-ht is a Level-1 Hough-transform track-finder image for one ECP5-85
(LFE5U-85F, speed grade 7, CABGA554). It takes the stubs of one tracker
sector on six LVDS links, finds track candidates in r-phi, and sends up to 32
candidate records per event slot on two LVDS links, a fixed 100 bunch ticks
after the first stub of the slot reaches the pins. Two variants come from one
Verilog source (top-level parameter `VARIANT`): A (barrel, 6 engines of 16
columns, 6-bit layer maps) and B (overlap, 4 engines of 24 columns, 8-bit
maps).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, clocks, schedule, geometry, readout, limits, crossings, internal interfaces |
| `doc/interface.rst` | SPI protocol, register map, spy layout, request outcomes, I/O timing budgets |
| `doc/pinout.rst` | pin and bank plan, clocks, PLL settings, floorplan |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | testbench structure, primitive models and cases |
| `model/README.md` | bit-exact model and stimulus generator |
| `flow/README.rst` | full-size flow targets and settings |
| `runs/` | records of the full-size runs |

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI set (below) |
| `make lint` | Verilator lint of the whole design in both variants (`tests/test_lint.py`) |
| `make model-test` | hand-worked model cases (`tests/model`) |
| `make tb-test` | top-level testbench on the short cases in both variants, and the unit testbenches of the tap mover and eye scan (`tests/test_tap_control.py`) and of the transmit slot counter (`tests/test_slot_timing.py`) |
| `make tb-long` | longer cases: receiver reset with eye scan, reference loss, engine overload, engine boundary, the four core phases, the Icarus four-state run, the spy readout at full occupancy, the bend filter cases in full, the filter-off runs and the held spy register monitor on a spy with an early stub request |
| `make synth VARIANT=A` | yosys synthesis of one variant into `build/A/` |
| `make pack-check VARIANT=A` | synthesis and `nextpnr-ecp5 --pack-only` for the device |
| `make pnr VARIANT=A SEED=5` | full-size place and route of one variant and seed (default the committed seed), with its timing summary |
| `make placed-sta VARIANT=A SEED=5` | placement alone, timed with nextpnr's wire estimates by `flow/routed_sta.py`; a path listing in about half an hour |
| `make pnr-seeds VARIANT=A` | seeds 1 to 4 side by side, with a timing summary each |
| `make full` | `pnr-seeds` for both variants |
| `make signoff` | both variants on the committed seed and three others (`flow/seeds.mk`), eight runs side by side, with routed static timing and crossing checks; tables in `build/signoff_A.txt` and `build/signoff_B.txt` |
| `make release` | both netlists first, then the sign-off in the background beside the CI set, the long set, the rate runs, coverage, the netlist smoke test and the kept-copy check, then the bitstreams of the committed seeds; summary in `build/release_summary.txt`. Set `JOBS` (test workers) so that they and the eight place-and-route runs fit the machine's cores |
| `make results` | every result above from a clean checkout |
| `make check-copies` | lists every register of another unit that synthesis merged into a unit's kept copy (`flow/check_copies.py`), on the netlists of both variants |
| `make mutants` | planted-bug check: the runner's self-tests, then every fault of `tests/mutants/faults.json` in a copy of the tree |
| `make unit-utilisation` | every unit synthesized alone in both variants and packed out of context by nextpnr; table in `build/unit_utilisation.txt` |

The test command that CI runs is `make test`, through `.ci/run`. It runs the
lint, the pin, PLL and clock-module checks, the model tests, the flow tests
(timing summary, content-keyed rebuilds, sign-off and release with stand-in
tools), the short top-level testbench in both variants, synthesis and
packing of both variants, and the fit check. `.ci/run` then runs `make
mutants`. The tools are Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus
Verilog as installed on the build machine, and Python 3 with pytest and
pytest-xdist, which `.ci/run` installs. `build/` may be a link to a cache
folder; every stage is rebuilt from committed files.

## Status

Release 2.3 is commit 2c811e2, and its `make release` from a clean
checkout passed (below). It mends one fault of release 2.2 (design review
finding R59). A lane whose link has passed a frame with a good CRC since
the lane trained keeps its tap through slots without a hit, so a link whose
headers stop for two slots or more is read again from its third returning
header. Release 2.2 scanned the taps of such a link again, and read it only
about nineteen slots after its headers returned. A lane trained on noise
before its sender's first frame still scans again after four slot ticks
without a hit (specification section 3.5, rule 6). The spy schedule table
of the interface datasheet, section 4.1, gives the cycles that the design
uses, and section 6 names the end of `c` = 254 as the boundary of a core
reset. Commits after 2c811e2 change documents only.

Release 2.2 (commit 9d0f027) passed its run and mended four faults of
release 2.1 and two eased sign-off checks (design review findings R53 to
R58): the eye scan rescan of a lane trained on noise, `THRESHOLD` and
`ENGINE_ENABLE` sampled once a slot, the spy abandon rule, flop start
values, the hold pair rule (0.30 ns, and 0.10 ns only for a launch and
capture pair within 14 tiles in one quadrant, decided pair by pair by
`flow/routed_sta.py`) and the routed bounds of the tap control, the lane
tap readback, the SRAM read address and the spy registers read in the SRAM
domain (specification section 11). Release 2.1 (commit d9f067b) did not
pass its run, because A's committed seed missed the transmit word clock by
0.142 ns (`runs/2026-12-24-release-2.1.md`). Release 2.0 (commit a1e9ac3)
passed its run at the hold rule of its day, 0.10 ns for every hold check,
and misses hold at the present rule (known issue 10).

### Release 2.3 Run

Every figure of this section comes from `make release JOBS=5
PNR_TIMEOUT=10800` in one clean clone of commit 2c811e2, started at 09:09
UTC on 26 December and ended at 11:02 (`runs/2026-12-26-release-2.3.md`).
The committed seeds (A 5, B 6) and the sign-off seeds are those of release
2.2, unchanged before the run. The parts are given in the following table.

| Part | Result | Figures |
|---|---|---|
| checkout | pass | commit 2c811e2, clean |
| synth | pass | both netlists, 333 s |
| test (CI set) | pass | 716 s: lint 3, model 204 passed and 2 expected failures, flow 82, testbench 189 (the header gap cases included), fit 4 |
| tb-long | pass | 170 passed, 887 s |
| four-state | pass | `test_icarus_four_state` passed in 83 s |
| rate-runs | pass | sixteen runs of 2,000 slots, every frame equal to the model's; track efficiency with the filter on and off A 99.74 % and 99.74 %, B 86.97 % and 86.97 %, as in the release 2.2 run |
| coverage | pass | 2,241 of 2,263 RTL lines (99.0 %), every missed group waived with its reason |
| netlist-smoke | pass | `smoke` and `bend_netlist` 25 of 25 on both netlists; the spoiled expectation fails as it must on both |
| check-copies | pass | 125 kept copies in A and 115 in B carry no name of another unit |
| signoff | pass | "signoff A: pass (committed seed pass, other seeds passing: 2 4)", "signoff B: pass (committed seed pass, other seeds passing: 4 1 2)" |
| pack-A, pack-B | pass | bitstreams of A seed 5 and B seed 6 (not committed) |

The summary ends with "release: pass". The sign-off seeds give the
following figures, with the columns of the release 2.2 table below and the
smallest margins of the four routed crossing groups that were added in
release 2.2.

| Seed | HeAP (s) | Router1 (s) | Core, nextpnr (MHz) | Core after uncertainty (MHz) | tx_word_clk setup (ns) | sram_clk_int setup (ns) | Worst hold (ns) | Hold pairs far | Held spy path slack (ns) | Tap control slack (ns) | Tap readback slack (ns) | Read address slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A 5 | 717 | 3,335 | 80.85 | 77.71 | +0.939 | +1.047 | +0.144 (core_clk) | 1 | +4.985 | +6.873 | +12.374 | +7.606 | pass |
| A 1 | 746 | 2,405 | 71.40 | 68.94 | +0.639 | +1.085 | +0.097 (tx_bit_clk) | 4 | +5.062 | +6.861 | +12.600 | +7.833 | fails core_clk setup |
| A 2 | 756 | 2,497 | 78.25 | 75.31 | +1.564 | +0.830 | +0.097 (link_word_clk[3]) | 1 | +4.614 | +6.342 | +12.454 | +7.678 | pass |
| A 4 | 449 | 2,923 | 78.07 | 75.14 | +1.287 | +0.826 | +0.128 (core_clk) | 0 | +5.235 | +6.759 | +12.636 | +7.865 | pass |
| B 6 | 816 | 3,634 | 80.91 | 77.77 | +0.884 | +1.944 | +0.128 (core_clk) | 0 | +4.653 | +6.887 | +12.641 | +7.093 | pass |
| B 4 | 1,193 | 4,006 | 78.10 | 75.17 | +1.616 | +1.564 | +0.097 (link_word_clk[3]) | 0 | +4.873 | +6.824 | +12.622 | +7.801 | pass |
| B 1 | 942 | 4,569 | 81.02 | 77.86 | +0.415 | +1.843 | +0.100 (monitor_clk) | 1 | +4.566 | +6.855 | +12.764 | +7.146 | pass |
| B 2 | 1,044 | 4,146 | 81.71 | 78.51 | +0.603 | +1.697 | +0.100 (monitor_clk) | 1 | +4.330 | +6.772 | +12.691 | +6.603 | pass |

The committed seeds and five of the six other seeds meet every clock, hold
at the pair rule and every crossing bound. A seed 1 misses the core clock
by 0.248 ns after the uncertainty (68.94 MHz) on six endpoints, all paths
from the slot timing toggle synchronizer into the read schedule
(`read_last` of the link readers and the router, and the schedule
position), with one net of 4.87 ns (known issue 35). B seed 4, which timed
out in router1 in the release 2.2 run, routes and meets every clock. HeAP
placed all eight seeds in 449 to 1,193 s, and router1 took 2,405 to 4,569
s, every seed within the aim of 7,200 s. The first run of the same
command, in a clean clone of commit 049f3f2, failed only its coverage part
on a waiver line that the RTL change had moved, and gave the same
netlists, placements and timing figures.

### Release 2.2 Run

Every figure of this section comes from `make release JOBS=5
PNR_TIMEOUT=10800` in one clean clone of commit 9d0f027, started at
23:42 UTC on 25 December and ended at 02:52, except the rows of the tap
readback and the read address, which come from the sign-off part of the
second `make release` at commit bede03e in the same clone. The committed
seeds (A 5, B 6) and the sign-off seeds are those of release 2.1,
unchanged before the run. The limit of 10,800 s a place-and-route run,
below the flow default of 15,600 s, was set so that the run would end
inside the working session. The parts are given in the following table.

| Part | Result | Figures |
|---|---|---|
| checkout | pass | commit 9d0f027, clean |
| synth | pass | both netlists; A 75,443 (90 %) and B 80,166 (95 %) of the TRELLIS_COMB sites after packing |
| test (CI set) | pass | lint 3, model 196 passed and 2 expected failures, flow 77, testbench 182 (the tests of the four faults included), packing of both variants, fit 4 |
| tb-long | pass | 166 passed, 798 s |
| four-state | pass | `test_icarus_four_state` passed in 107 s |
| rate-runs | pass | sixteen runs of 2,000 slots, every frame equal to the model's; the runs with tracks give the table below |
| coverage | pass | 2,236 of 2,258 RTL lines (99.0 %), every missed group waived with its reason |
| netlist-smoke | pass | `smoke` and `bend_netlist` 25 of 25 on both netlists; the spoiled expectation fails as it must on both |
| check-copies | pass | 125 kept copies in A and 115 in B carry no name of another unit |
| signoff | pass | "signoff A: pass (committed seed pass, other seeds passing: 1 2 4)", "signoff B: pass (committed seed pass, other seeds passing: 1 2)"; B seed 4 timed out in router1 |
| pack-A, pack-B | pass | bitstreams of A seed 5 and B seed 6 (not committed) |

The summary ends with "release: pass". The sign-off seeds give the
following figures. Core after uncertainty is the achieved frequency of
`flow/routed_sta.py` after the 0.50 ns setup uncertainty. Hold is after
the pair rule (0.30 ns, or 0.10 ns for a pair within 14 tiles in one
quadrant), and "hold pairs far" counts the pairs that took 0.30 ns among
the checks taken apart.

| Seed | Router1 (s) | Core, nextpnr (MHz) | Core after uncertainty (MHz) | tx_word_clk setup (ns) | sram_clk_int setup (ns) | Worst hold (ns) | Hold pairs far | Held spy path slack (ns) | Tap control slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| A 5 | 5,151 | 78.02 | 75.09 | +1.312 | +1.620 | +0.100 (tx_word_clk) | 0 | +5.135 | +7.014 | pass |
| A 1 | 2,089 | 76.51 | 73.69 | +1.275 | +1.312 | +0.137 (core_clk) | 4 | +4.395 | +6.501 | pass |
| A 2 | 6,307 | 79.05 | 76.04 | +1.417 | +0.813 | +0.128 (core_clk) | 1 | +4.730 | +6.610 | pass |
| A 4 | 4,671 | 81.49 | 78.30 | +1.237 | +0.663 | +0.094 (link_word_clk[3]) | 1 | +5.076 | +6.613 | pass |
| B 6 | 8,123 | 82.28 | 79.03 | +1.432 | +1.112 | +0.128 (core_clk) | 0 | +4.204 | +6.736 | pass |
| B 4 | stopped at 10,800 s | | | | | | | | | timed out in router1, 25,555 wires overused |
| B 1 | 5,105 | 80.39 | 77.29 | +1.118 | +1.686 | +0.100 (monitor_clk) | 0 | +4.313 | +6.988 | pass |
| B 2 | 6,024 | 82.19 | 78.95 | +0.919 | +1.706 | +0.102 (core_clk) | 2 | +4.496 | +7.034 | pass |

Every routed seed meets every clock and hold at the pair rule. The routed
bounds of the tap control and the held spy registers hold with at least
6.5 ns and 4.2 ns to spare, and at commit bede03e those of the tap
readback and the read address with at least 12.4 ns and 6.2 ns on every
routed seed. HeAP placed all eight seeds in 568 to 995 s. Router1 took
2,089 to 8,123 s on the seven seeds that finished it, B's committed seed
over the aim of 7,200 s, and B seed 4 was stopped by the limit (known
issue 1). The placements and routed netlists are byte for byte those of the
run of 9d3a698, whose placement pictures are in `runs/`.

The rate runs with tracks (case `bend_tracks_full`, four tracks a slot in
full-occupancy noise of Gaussian bends, specification section 14.8, every
figure assumed) give the following figures for 2,000 slots and 8,000
tracks a run, every frame equal to the model's (the rate-runs part of the
release run, the same figures as in the release 2.1 run of d9f067b).

| Variant, filter | Tracks found | Candidates a slot | Fakes a slot | `trunc` records | List drops | Capacity drops | Bend drops a slot |
|---|---|---|---|---|---|---|---|
| A, on | 99.74 % (7,979) | 9.25 | 0.70 | 12.66 % | 0 | 75 | 18.71 |
| A, off | 99.74 % (7,979) | 12.44 | 3.88 | 24.14 % | 0 | 75 | 0 |
| B, on | 86.97 % (6,958) | 14.04 | 2.16 | 48.82 % | 3,451 | 7,081 | 13.76 |
| B, off | 86.97 % (6,958) | 26.45 | 14.42 | 58.10 % | 6,529 | 7,081 | 0 |

The filter removes 82 % of the fake candidates in A and 85 % in B at equal
efficiency, and no track was lost with the filter on and found with it
off. The tracks missed are the same in both states, mostly in B, where a
stub of the track was dropped at the engine capacity (known issue 29).


### Release 2.0

Release 2.0 adds the bend filter of specification section 14 to both
variants, with the shell fixes found by the sign-off of release 1.5. Every
figure of this section comes from `make release` in one clean clone of
commit a1e9ac3 (flow default limit of 15,600 s a place-and-route run,
`JOBS=5`), unless another run is named. The committed seeds (A 5, B 6)
and the sign-off seeds were fixed before the run. The record is
`runs/2026-12-24-release-2.0-a1e9ac3.md`; the earlier, failed runs of the
same netlists are in `runs/2026-12-24-release-2.0.md`.

| Part | Result | Figures |
|---|---|---|
| checkout | pass | commit a1e9ac3, clean |
| synth | pass | both netlists, 328 s; A 75,474 (90 %) and B 79,887 (95 %) of the TRELLIS_COMB sites |
| test (CI set) | pass | 504 s: lint, model, flow, testbench (manual tap cases are listed misses), packing of both variants, fit |
| tb-long | pass | 113 passed, 16 expected failures (8 marker phase cases, 8 filter-off reset runs), 734 s |
| four-state | pass | `test_icarus_four_state` passed in 76 s |
| rate-runs | pass | twelve runs of 2,000 slots, filter on and off, every frame equal to the model's (table below) |
| coverage | pass | 2,147 of 2,177 RTL lines (98.6 %), every missed group waived with its reason |
| netlist-smoke | pass | `smoke` and `bend_netlist` on both netlists; the spoiled-expectation run fails as it must (24 passed, 1 failed) on both |
| check-copies | pass | 125 kept copies in A, 115 in B |
| signoff A | pass | seeds 5 (committed), 1 and 2 meet every clock, hold and crossing: core 74.08, 71.28 and 77.41 MHz after the 0.50 ns uncertainty (76.93, 73.91, 80.53 MHz nextpnr), worst hold +0.094 ns; seed 4 timed out in HeAP's legalisation |
| signoff B | pass | seeds 6 (committed) and 1 meet every clock, hold and crossing: core 76.62 and 79.49 MHz after the uncertainty (79.67, 82.78 MHz nextpnr), worst hold +0.099 ns; seeds 4 and 2 timed out in HeAP's legalisation |
| pack-A, pack-B | pass | bitstreams of A seed 5 and B seed 6 (not committed) |

The release summary ends with "release: pass". Router1 took 3,039 to
12,290 s on the routed seeds, against 1,668 to 2,084 s at release 1.4,
which is why the earlier run with a 7,200 s limit failed. The engine meets
93 MHz out of context on four of four seeds in A (102.52 to 107.20 MHz)
and three of four in B (98.18, 96.53, 98.63; seed 2 92.65 MHz), in a clean
clone of a1e9ac3. The filter-off frames equal release 1.4's on every
existing case (release frame digests in the CI set).

The rate runs (`make rate-runs`, 2,000 slots a run, every frame equal to
the model's) give the following figures with the filter on and off. The
full-occupancy stimulus is uniform noise, whose bends are uniform, so with
the filter on almost every stub of the outer layers leaves its window and
almost no candidate is left. With the filter off every figure equals that
of release 1.4.

| Variant, case | Candidates a slot, on / off | Bend drops a slot | List drops in 2,000 slots, on / off | `trunc`, on / off | Single-track records short, on / off |
|---|---|---|---|---|---|
| A, uniform | 0.0005 / 1.93 | 139.0 | 0 / 0 | 0 of 1 / 7.45 % | 0 of 1 / 5.12 % |
| A, z-ordered | 0.0005 / 2.94 | 149.1 | 0 / 0 | 0 of 1 / 3.41 % | 0 of 1 / 2.44 % |
| A, one-engine overload | 0 / 2.65 | 50.4 | 0 / 0 | none / 40.62 % | none / 33.56 % |
| B, uniform | 0.0025 / 9.26 | 120.7 | 0 / 43 | 0 of 5 / 25.01 % | 0 of 5 / 20.39 % |
| B, z-ordered | 0 / 6.41 | 133.2 | 0 / 49 | none / 14.52 % | none / 10.39 % |
| B, one-engine overload | 0.001 / 4.75 | 43.8 | 0 / 43 | 0 of 2 / 55.24 % | 0 of 2 / 49.43 % |

No run had an overflow, and the capacity drops are the same with the
filter on and off (A 3, 0 and 243,342; B 3,624, 0 and 246,909 in 2,000
slots), because a stub with an empty window still takes its engine cycle.

Release 1.5 (sign-off of commit 35317cc, release checks of 3d2bfa0)
did not pass: B met every clock on four seeds, but A missed the core clock
on its committed seed 5 (65.41 MHz) and three seeds stopped in HeAP's
legalisation. Its record is `runs/2026-12-23-signoff-release-1.5.md`, and
release 2.0 carries the shell fixes that it found.

## Release 1.4

Release 1.4 carries the RTL of commit e8c9707 and the placement regions of
commit d725fe2: each link reader shares its receiver's rectangle, the
router's link ports and the merger have rectangles, and both variants place
their engines in engine rectangles. The committed seeds (A 5, B 6) and the
sign-off seeds were fixed before the runs. `make signoff PNR_TIMEOUT=7200`
and then `make release PNR_TIMEOUT=7200 MAKE=<wrapper>` ran in one clean
clone of d725fe2; the wrapper held the release's sign-off step until the
first had ended and kept any seed that ended without a report from being
started again. The parts:

| Part | Result | Figures |
|---|---|---|
| checkout | pass | commit d725fe2, clean |
| test (CI set) | pass | lint 3, pins, PLLs, clock module, model 8, flow 57, testbench 98, packing of both variants, fit 4 |
| tb-long | pass | 37 passed |
| four-state | pass | Icarus four-state run passed |
| rate-runs | pass | every frame equal to the model's; `trunc` A 7.45 / 3.41 / 40.62 %, B 25.01 / 14.52 / 55.24 % |
| coverage | pass | 2,018 of 2,049 RTL lines (98.5 %) |
| netlist-smoke | pass | both netlists, the spoiled expectation fails |
| check-copies | pass | 107 kept copies in A, 97 in B |
| signoff A | pass | committed seed 5 and seed 2 meet every clock, hold and crossing (core 82.25, 80.61 MHz); seeds 1 and 4 timed out in HeAP's strict legalisation |
| signoff B | pass | committed seed 6 and seeds 1 and 2 meet every clock, hold and crossing (core 73.96, 81.56, 71.09 MHz); seed 4 timed out in HeAP's strict legalisation |
| pack-A | pass | bitstream of A seed 5, 1,871,193 bytes (not committed) |
| pack-B | pass | bitstream of B seed 6, 1,861,786 bytes (not committed) |

The release summary ends with "release: pass", after

    signoff A: pass (committed seed pass, other seeds passing: 2)
    signoff B: pass (committed seed pass, other seeds passing: 1 2)

The sign-off tables list A seeds 1 and 4 and B seed 4 as timed out.

Met: every simulation and release check, and the sign-off of both variants
on their committed seeds and at least one other, with router1 at 1,668 to
2,084 s on every routed seed, against 1,534 to 5,721 s at release 1.3.
Open: three of the eight sign-off runs stop in the placer, the slot
timing's toggle crosses the die to the link readers of links 4 and 5 in
B, and the slot marker budget rests on assumed figures (the known issues
of that release). The record of the runs is `runs/2026-12-23-signoff-d725fe2.md`.

Release 1.3 (commit ea33700, RTL of e8c9707) met A on seeds 5, 2 and 4 with
the engine rectangles of A only, and B on seeds 6 and 2, with B's committed
seed moved from 4 to 6 after the runs; its record is
`runs/2026-12-23-signoff-ea33700.md`.

Release 1.2 (commit d3f1416, RTL of 672bc31) met A on seeds 5, 1 and 4
and B on seeds 4 and 2, with B's committed seed moved from 6 to 4 after
the runs; the tap mover missed link word clock 1 of A seed 2 by 0.259 ns.
Its record is `runs/2026-12-23-signoff-672bc31.md`.

Release 1.1 (commit 8244650, RTL of 86af447) closed the link 1 and 3
transfers and the transmit word clock of B, and B met on seeds 1, 2 and 6,
but no seed of A met the core clock (62.36 to 68.76 MHz); its record is
`runs/2026-12-22-signoff-86af447.md`. Release 1.0 (commit 9576558, RTL of
ec64f4a) met every clock on the committed seeds of both variants only; its
record is `runs/2026-12-22-signoff-ec64f4a.md`.

## Known Issues

The list gives every missed target, failing test, unbuilt part and known
weakness, each with its reason.

1. Router1 time swings between netlists that differ little. In the release
   2.3 run (commit 2c811e2) it took 2,405 to 4,569 s on all eight sign-off
   seeds, within the aim of 7,200 s. On the netlists of 9d3a698 (release
   2.2), which lack only the eye scan's frame flag, it took 2,089 to 8,123 s
   on seven seeds, and B seed 4 was stopped by the 10,800 s limit of its run
   with 25,555 wires still overused. At commit d9f067b it took 2,642 to
   5,697 s. None of these differences was traced to router1's search. On
   the release 2.0 netlists B seed 6 repeated a third more arcs than at
   release 1.4, most of them on nets that span an engine or the die (the
   router's stub bus to the engine queues, the column list index, the fill
   parity of 474 to 702 loads an engine, the bend register decode), and
   wall time rose with the machine's load
   (`runs/2026-12-24-router1-time.md`). A copy of the stub bus's last
   register in every engine, the largest consumer of router1's search, was
   not built.
2. HeAP's strict legaliser never rips up a LUT packed with its flip-flop,
   and it rips up the lone flip-flops of a shell rectangle only for one
   another. On the release 2.0 netlists it stopped on A seed 4 (receiver 4's
   Gray synchronizer) and B seeds 2 and 4 (an engine 0 LUT and flip-flop
   pair of an 11 flip-flop set/reset group), and on the netlists of commit
   b635536 on A seeds 1, 4 and 5, where 57 LUT-less flip-flops of receiver
   4's word clock set of 301 took one another's sites. Engine rectangles
   cover the receiver rectangles. The region script now leaves free every
   LUT-less flip-flop of a shell rectangle in A and sets of up to 20 in B,
   and the flip-flops of small sets in B's engine 0 with their LUTs. With
   these rules all eight sign-off seeds placed on the netlists of commits
   e2ecf8d, d9f067b and 9d3a698 (HeAP 484 to 1,538 s, and 737 to 1,338 s
   at 9d3a698). B seed 6 lost about 3.6 MHz
   of routed core with the engine 0 rule in its trial on the release 2.0
   netlists (`runs/2026-12-24-legalisation-stops.md`,
   `runs/2026-12-24-release-2.1.md`). A netlist change of a few cells a
   unit was enough to move the stop, so other netlists may stop again.
3. The engine meets its out-of-context target of 93 MHz on four of four
   seeds in both variants at commit 3cc0af2: A 102.77, 102.56, 105.47 and
   99.51 MHz, B 96.62, 96.93, 93.59 and 93.85 MHz. B's margin is small. With
   column copies of the fill parity (since taken out) B seed 4 missed by
   0.05 ns on the sum of the columns' list drops. The walker's order and run
   flags survive a phase restart outside phases 61 and 62. Such a restart
   without a reset comes only from a confirmed marker restart, whose cut
   slots are sent as not-ready frames (specification sections 2.4 and 6.6),
   and the marker cases compare every frame from slot R + 2 on with the model
   in both variants (review finding R32).
4. The floorplan has rectangles for the shell, the merger and the engines
   of both variants, and the router's engine stages share their engines'
   rectangles (`doc/pinout.rst` section 6). The link readers, the router's
   link ports, the register file and the slot timing's core side have none.
   The slot timing's core side has a copy for each half of the die, placed
   by its loads, and its transmit side has a rectangle beside the
   transmitters, with which every A seed of the release 2.2 run meets the
   transmit word clock (+1.237 to +1.417 ns).
5. The device is nearly full: A fills 90 % (75,443) and B 95 % (80,166)
   of the TRELLIS_COMB sites (nextpnr on the release 2.2 netlists of
   commit 9d3a698). The column work recovered 2,434 and 2,483
   sites, and A's threshold carry in LUTs about 2,700 more, before the
   filter added about 380 (B) to 460 (A) sites an engine. The receivers'
   status flip-flops without an enable of their own take 135 to 153 more
   sites a receiver. Each column takes 471 (A) and 541 (B) sites out of
   context, of which 144 are its bin RAM, and the requirements' estimate
   of 375 a column is not reached (`runs/2026-12-24-release-2.0.md`).
6. The interface outcome sweeps (`doc/verification.rst` section 5.3) run
   in core phase 0 only, although the datasheet gives the bounds of the spy
   decision and of a counter read for every core phase. Phases 1 to 3 were
   run once by hand for the enable and counter sweeps of A, and passed. The
   spy cases take an event as whole from its header, which the writer
   writes last, and read no other word of it. The counter sweep covers
   `SLOTS_PROCESSED` and `LINK_FRAMES` of link 5 with the spy disabled, and
   takes the pass of an end entry to start at `c` = 191, in the cycle after
   the write, which the datasheet implies but does not give as a cycle.
7. The bend filter's configured table and ring boundaries rest on
   assumed detector figures (specification section 14.6): layer radii,
   disc ring boundaries, sensor separations, strip pitches and a bend
   tolerance of one strip. The discs of B take one effective separation a
   class, although the real bend scales with r/|z|, so their PS windows are
   wide. The full-occupancy stimulus gives noise stubs a bend uniform over
   -8 to 7, much wider than a real detector's, so the share of noise stubs
   with an empty window (about 55 % over a full slot) overstates the
   filter's effect. The rate runs with tracks take a narrow Gaussian noise
   bend instead (sigma 1.5 strips), which is also an assumed figure.
   The bank in use alone refuses a write only while the core is in reset,
   because two writes are at least 400 core cycles apart and the bank in
   use trails the selected bank by less than a slot, so the mid-traffic
   refusal cases name a bank that is both. The engines count a bend drop
   two cycles after the column gate, with the list drops, so that the
   stubs taken at ``c`` = 58 and 59 count in their own slot.
8. The receive-side primitive models (IDDRX2F and ODDRX1F latency, DELAYF
   MOVE edge and direction, PLL lock time) follow assumptions written in
   `doc/verification.rst` section 4, not vendor text. The slot marker's
   latency rests on the IDDRX1F presenting its falling-edge sample (Q1) at
   the next rising edge, which is the model's assumption. The transmitter's
   header timing at the pins rests on the ODDRX1F assumption. The SRAM
   model is clocked with 0.3 to 1 ns of margin on its read, address and
   write sides.
9. PLL LR takes its reference from a second bunch clock ball,
   `bunch_clk_tx` on W25, over its dedicated path. The two board copies of
   the bunch clock must be matched, which the device cannot check.
10. The routed timing applies clock uncertainties that are all assumed
    (`flow/clock_uncertainty.txt`, `flow/README.rst` section 6.1), because
    the vendor's primary clock skew and PLL output jitter were not at
    hand: setup takes 0.20 ns of jitter and 0.30 ns of die-wide skew, hold
    the same 0.30 ns, and two outputs of one PLL 0.25 ns more. Only a hold
    path whose launch and capture registers lie in one quadrant and at most
    14 tiles apart takes 0.10 ns, which `flow/routed_sta.py` decides pair by
    pair from the routed placement. The span and the quadrant bounds come
    from the device's clock routing, but the rule that skew follows
    distance is assumed, so two near registers on either side of a branch
    tap still take 0.10 ns. The pair search skips pairs that cannot have
    less slack than the check's worst, so its pair counts are not every
    pair of a fan-in cone. Every routed seed of the release 2.2 run meets
    hold at this rule (worst +0.094 ns). Releases 2.0 and 2.1 were signed
    off with 0.10 ns on every hold check and miss hold at the present rule
    by arithmetic on their records (0.07 to 0.11 ns); they were not rerun.
11. The readout budget is tight: in one engine only ranks 0 and 1 can get all
    eight indices, so records of busy events often carry `trunc` (7.5 % of
    the records in A and 25.0 % in B with uniform full occupancy, and in
    the rate runs with tracks 12.66 % and 48.82 % with the filter on,
    24.14 % and 58.10 % with it off). In B the lists hold seven entries.
12. The merger's record wait is bounded by arithmetic (specification
    section 7.1): every entry is written at least 4 walker cycles before
    its deadline. The bound of `readout_late` (section 10.6) rests on the
    candidate order issuing one candidate a cycle, argued from the RTL.
    `+schedule_fault_check` forces each flag at its source, because no
    stimulus of a correct design raises one.
13. The eye scan centres within 4 taps of a still eye, and within 4 + D
    taps of an eye that moves D taps during the scan, for every sync
    position (tap mover unit testbench sweep, worst 3.5 and 6 taps). The
    device bound of 6 taps, which includes the hit latency, is derived and
    not simulated. The edge-clock start-up sequence of the dividers is not
    implemented (ALIGNWD unused).
14. Every I/O budget in `doc/interface.rst` rests on assumed board and
    device figures. The worst SRAM margin is the address setup, 0.49 ns.
    The slot marker is sampled in its I/O cell on the falling edge of the
    transmit word clock and keeps 0.76 ns of setup and hold on the assumed
    figures for a marker 0.5 to 3.0 ns after the bunch clock edge. The
    testbench drives it at both ends of that window (-3.0 and +3.0 ns).
15. The flow stages are rebuilt by content, but a key covers only the
    files named in `flow/README.rst` section 3. A file read by a stage and
    not named there does not start a rebuild when it changes.
16. The coverage list follows RTL line numbers and the coverage plugin
    patches names inside `tests/test_top.py`, so an edit of either needs the
    list checked; line coverage does not measure conditions or toggles.
17. Link 5 keeps a 64-entry crossing FIFO in distributed RAM, where the
    other links have 512 entries, because nextpnr serves only eight block
    RAM clocks (`doc/pinout.rst` section 2.4). A link 5 stream more than
    52 ticks ahead of its slots loses frames, is marked incomplete and
    counts `LINK_OVERFLOWS` (specification section 3.7).
18. The global clock plan relies on nextpnr 0.11.1 serving the DCCAs of the
    RTL after the ones it inserts. Another nextpnr version may order them
    differently; the post-route load check would then fail the run.
19. nextpnr 0.11.1 gives no hold figure for a clock that meets hold, so the
    timing summary shows such a clock as `no figure`. Hold is judged by the
    routed static timing of `make signoff`.
20. The register file and SPI port, and the slot timing unit, cannot be
    reset alone from the pins, because they share their reset sources with
    other domains. They are tested with `reset_n` pulses and with the
    reference loss, which reset the other domains as well.
21. A manual tap write retrains its link. In `manual_tap` the scan trains
    the lanes of link 2 at taps 104 to 108, in the second eye, and the write
    of tap 41, the middle of the first eye, leaves link 2 incomplete in three
    slots (88 to 90) in both variants, within the seven of the interface
    datasheet. The case sends link 2 without stubs in the seven slots from
    the write, so it does not show that a retrained slot is processed
    without the stubs that arrived. `status[1]` fell 127 ns after the write,
    against the 1 us that the case allows, because the datasheet gives the
    fall of `link_up` only as about 0.1 us.
22. The warm-up check reads `LINK_STATUS` before the first scripted SPI
    transaction, so where the first soft reset follows the end of the
    warm-up closely it samples the links earlier than the end: 2.75 us in
    `link_reset` and `link_reset_0` to `link_reset_5`, and 0.96 us in
    `core_reset`. The counter clear of `+counter_check` is not scripted and
    still waits behind that read, which ends 1.85 us after the clear is
    due, and the counter checks time the clear from the write itself.
23. The planted-bug table holds fourteen faults in six draws. Draws 3 and
    4 were taken over the lines of the bend filter (``--since b637147
    --match 'bend|window'``), draws 5 and 6 over the lines changed since
    release 2.0 (``--since 07dfc25``), which all fell in the slot timing's
    marker rule. Fault 9 (the reset value of the engine's bend count) and
    fault 11 (the reset value of the slot timing's restart guard) are
    equivalent, so draws 4 and 6 added faults 10 and 14. Fault 13 (the
    limit of waiting phase error events) is caught only by the slot timing
    unit testbench, whose reference model was written for it. `make
    mutants` at commit 3cc0af2 planted twelve and caught all twelve in
    440 s, and at commit d9f067b, after the slot timing's compare change,
    twelve of twelve in 341 s. A fault in the region table would be missed, because no CI check
    reads it.
24. The CI set takes longer than its aim of twenty minutes: `make test`
    at commit 3cc0af2 took 1,257 s on four workers (tb-test 164 tests in
    595 s) beside other runs, and `make mutants` 440 s more.
25. The half order of a 36-bit block RAM read on the device is not
    documented. Every 36-bit read uses one form, DP16KD with the low half
    on DIA and DOA and equal register modes, which is how Yosys maps
    inferred memories; the frame buffers and match histories are such
    instances, and no PDPW16KD reads 36 bits (specification section 13).
    The half order probe of `make netlist-smoke` shows that both installed
    tools agree with this form. Only a board can show whether the device
    does, and if it does not, every 36-bit memory but the match history
    fails (review finding R34).
26. The marker cases move the marker alone, with the input links in
    place, so only moves from one tick early to 16 ticks late are
    simulated. A restart 4 to 54 word cycles early, which cuts the frame of
    slot R - 3 by more than its idle word or sends none (specification
    section 2.4), is not tested, and the output capture keeps only a
    header that replaces word 35. The counters that the end entries of the
    four cut slots update are not checked, because the specification
    leaves their increments undefined.
27. A confirmed marker restart costs four not-ready frames (slots R - 2 to
    R + 1), and a restart that moves the count earlier cuts the frame of slot
    R - 3 or, 27 to 54 word cycles early, sends none for it (specification
    section 2.4). The output link cannot fit a whole frame in a shortened slot.
    The counters updated by the four cut slots take undefined increments.
28. The slot timing unit meets 120.24 MHz out of context with 28 % to 62 %
    in hand (transmit word clock 182.78, 195.35, 169.06 and 154.01 MHz on
    seeds 1 to 4 of commit 2392ea0, aimed at 160 MHz), so seed 4 is short of a
    third. The spy unit was timed out of context on one seed only (core 139.92
    MHz, SRAM clock 113.21 MHz against 100.20), because `make ooc` cannot pack
    a unit that holds ODDRX1F or tri-state cells, and its SRAM clock keeps
    13 % in hand rather than a third. At full size the marker rule's compare
    of the candidate cycle with the next count missed the transmit word
    clock by 1.52 to 1.91 ns on every routed seed of commit e2ecf8d, which
    the out-of-context runs did not show; commit d9f067b removed the path
    (`runs/2026-12-24-release-2.1.md`). On A seed 4 of e2ecf8d the spy writer
    missed the SRAM clock by 0.276 ns on twelve LUTs from `writer_state` to
    the set/reset of `record_count`; the seeds of d9f067b keep 0.877 ns or
    more on that clock.
29. In the rate runs with tracks (specification section 14.8), B loses
    12.8 % of the tracks because a stub of the track is dropped at the engine
    capacity of 63 stubs a slot, with the filter on and off alike. A loses
    0.16 %. The figures rest on the assumed stimulus.
30. A link that has passed a frame keeps its lane taps through a header gap
    (specification section 3.5, rule 6) and is read again from its third
    returning header. `link4_gap_2` and `link1_gap_3` show this for gaps of
    two and three slots with the forwarded clock running, from the frames
    alone, because the pin action script cannot compare two `LINK_LANE_TAPS`
    reads with each other. No case stops the clock of link 1 or 3. After the
    first frame with a good CRC the taps stay where they are until a
    receiver reset or a link clock loss, so an eye that moves later is not
    followed. The bound for a sender that sends idle words first (four slots
    and two scans after the first frame) is derived, and checked only in the
    eye scan unit testbench (`noise_before_frames`). Noise hits in the quiet
    slots would restart the count and delay the rescan, which no bound
    covers and no case simulates.
31. The routed bounds of the crossings held still by a handshake or taken
    on two equal samples (tap control, tap readback, SRAM read address,
    held spy registers) check routed delay only. The stillness of the held
    spy registers is checked by the testbench's held register monitor
    (top-level verification, section 3.13) from the edge at which the SRAM
    writer first reads a register until the writer is done, and only in
    the events that the simulated cases capture. The earlier "still from"
    points of specification section 11.3, the stillness of the read
    address and the spacing of tap changes rest on reading the RTL.
32. A core reset no longer abandons a spy event whose record request was
    raised before it: the event is written and counted during the reset.
    The spy core reset test runs in core phase 0 only, where its aim
    offset of 85 ns was measured, and fails its aim check in other phases
    rather than passing.
33. The start values of the memory write paths and the unit reset copies
    rest on the device loading each flop's REGSET value at configuration.
    This was seen in the netlists (every such flop REGSET RESET, every reset
    copy SET) and in random start value simulation over eight seeds a
    case, not on a board. Specification section 7 still takes the bin
    contents as unknown after power-up.
34. The register write test aims its writes at `c` = 128, 133 and 138 of
    three sweeps in core phase 0 and compares the output frames only; the
    spy and counter checks are not run in it.
35. A seed 1 of the release 2.3 run misses the core clock by 0.248 ns after
    the setup uncertainty (68.94 MHz) on the paths from the slot timing
    toggle synchronizer into the read schedule, which take one net of
    4.87 ns between two LUTs of the slot timing unit. The sign-off
    rule is met by the committed seed 5 and seeds 2 and 4. Why the placer
    put those LUTs far apart on this seed was not traced.
