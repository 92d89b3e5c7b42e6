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
| `make tb-test` | top-level testbench on the short cases in both variants, and the unit testbench of the tap mover and eye scan (`tests/test_tap_control.py`) |
| `make tb-long` | longer cases: receiver reset with eye scan, reference loss, engine overload, engine boundary, the four core phases, the Icarus four-state run, the spy readout at full occupancy |
| `make synth VARIANT=A` | yosys synthesis of one variant into `build/A/` |
| `make pack-check VARIANT=A` | synthesis and `nextpnr-ecp5 --pack-only` for the device |
| `make pnr VARIANT=A SEED=5` | full-size place and route of one variant and seed (default the committed seed), with its timing summary |
| `make placed-sta VARIANT=A SEED=5` | placement alone, timed with nextpnr's wire estimates by `flow/routed_sta.py`; a path listing in about half an hour |
| `make pnr-seeds VARIANT=A` | seeds 1 to 4 side by side, with a timing summary each |
| `make full` | `pnr-seeds` for both variants |
| `make signoff` | both variants on the committed seed and three others (`flow/seeds.mk`), eight runs side by side, with routed static timing and crossing checks; tables in `build/signoff_A.txt` and `build/signoff_B.txt` |
| `make release` | the CI set, the long set, the rate runs, coverage, the netlist smoke test, the kept-copy check, the sign-off and the bitstreams of the committed seeds; summary in `build/release_summary.txt` |
| `make results` | every result above from a clean checkout |
| `make check-copies` | lists every register of another unit that synthesis merged into a unit's kept copy (`flow/check_copies.py`), on the netlists of both variants |
| `make mutants` | planted-bug check: the runner's self-tests, then every fault of `tests/mutants/faults.json` in a copy of the tree |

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

The figures below come from the release checks of commit d725fe2
(`make release` in a clean clone) and the sign-off runs of its netlists
(`runs/2026-12-23-signoff-d725fe2.md`) unless a row or a run record names
another. The RTL is that of commit e8c9707; d725fe2 and its parent 255761f
change the placement regions only. Commits after d725fe2 change documents
and a comment in `flow/seeds.mk`, which no content key reads. The
full-size runs are recorded in `runs/`.

The following table gives what is met and what is open.

| Item | State | Figures and run |
|---|---|---|
| Specification, interface, pinout, review table | written | `doc/`; review findings R1 to R35 with their tests in `doc/design_review.rst` |
| Bit-exact model and stimulus generator, both variants | done | `model/README.md` |
| Hand-worked model cases | pass | `make model-test`: 8 passed; seen to fail on a deliberately wrong walker deadline (commit b01973d) |
| Lint, both variants | clean | `make lint`: 3 passed, including a planted unused signal that must fail |
| CI set | pass | `make test` in the release checks: lint 3, pins, PLLs, clock module, model 8, flow 57, testbench 98 (75 top-level, 23 tap mover unit), packing of both variants, fit 4 |
| Top-level testbench, long set | pass | `make tb-long` in the release checks: 37 passed, including the Icarus four-state run with no unknown control output |
| Latency | met in every case | 100 bunch ticks (2,495 ns) from the first stub word at the input pins to the output header |
| Rate runs | pass | `make rate-runs` in the release checks: 2,000 slots at full occupancy in six runs, every frame equal to the model's; `trunc` in 7.45 / 3.41 / 40.62 % (A) and 25.01 / 14.52 / 55.24 % (B) of the records (uniform / z-ordered / one-engine overload), the same as at commit 9983e74 |
| Line coverage | met | `make coverage` in the release checks: 2,018 of 2,049 RTL lines (98.5 %), every missed group with its reason |
| Netlist smoke test | pass | `make netlist-smoke` in the release checks, both variants |
| Kept-copy check | pass | `make check-copies`: 107 kept copies in A and 97 in B carry no name of another unit, and the walker's copies of its stop flags no other name at all |
| Planted-bug check | pass | `make mutants` in CI on the landing of commit ec64f4a; 4 faults planted, 4 caught at commit 133a75f (`doc/verification.rst` section 8) |
| Flow checks | pass | `make flow-test`: timing summary, content-keyed rebuilds (a timed-out run is not started again on the same key), sign-off and release with stand-in tools, routed static timing on three small routed designs, PLL LR reference probe, kept-copy check on hand-made netlists |
| Packing for the device | fits | A 75,763 of 83,640 TRELLIS_COMB (90 %), 33,013 FF; B 78,624 (94 %), 31,789 FF (nextpnr, commit e8c9707) |
| Full-size timing, A | met | committed seed 5 and seed 2 meet every clock, hold and crossing (core 82.25, 80.61 MHz); seeds 1 and 4 did not leave HeAP's legalisation (known issue 2) |
| Full-size timing, B | met | committed seed 6, fixed before the runs, and seeds 1 and 2 meet every clock, hold and crossing (core 73.96, 81.56, 71.09 MHz); seed 4 did not leave HeAP's legalisation (known issue 2) |
| Floorplan | done | shell, link readers, router link ports, merger and engine rectangles in both variants (`doc/pinout.rst` section 6); router1 1,668 to 2,084 s on every routed seed |
| Engine timing out of context | met | commit 672bc31 (the engine is unchanged since), seeds 1 to 4 against 93 MHz: A 104.87 / 90.66 / 96.41 / 98.06 MHz, B 92.73 / 96.37 / 95.39 / 100.24 MHz (three of four seeds each) |
| Other units out of context | met | receivers, router, merger, registers, spy, transmitter, slot timing; `runs/2026-12-21-units-out-of-context.md` |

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
B, and the slot marker budget rests on assumed figures (known issues 1, 2,
4, 14). The record of the runs is `runs/2026-12-23-signoff-d725fe2.md`.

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

1. The core clock keeps 0.19 to 2.10 ns on the routed sign-off seeds of
   commit d725fe2 (A 82.25 / 80.61 MHz, B 73.96 / 81.56 / 71.09 MHz). A
   seed 5 is still limited by the reader loop, from a link reader's
   `reference_slot` to its FIFO's block RAM read address, now with 9.0 ns
   of routing inside the receiver's rectangle. B seeds 2 and 6 are limited
   by the slot timing's toggle into the `read_last` flop of link reader 4
   or 5 (11.2 to 11.7 ns of routing), because the slot timing has no
   region and reaches the readers on both edges of the die in one cycle.
   The DELAYF tap mover decides from registered compares (review finding
   R35); its paths kept 2.12 ns or more on the routed seeds of e8c9707 and
   ea33700, and the worst link word clock of the routed seeds of d725fe2 is
   150.51 MHz (B seed 6).
2. Three of the eight sign-off runs of d725fe2 did not leave HeAP's strict
   legalisation (A seeds 1 and 4, B seed 4) and timed out after 7,200 s.
   The same A seeds stopped in the same way at 255761f, and with the reader rectangles alone
   A seed 5 stopped in its 15th annealing iteration on two runs with the
   same figures, so the stops depend on the inputs. Neither ends with an
   error message, and the binary carries no symbols to show where it
   loops. With HeAP's per-cell limit of 10,000 tries, which the flow turns
   off (`flow/flow.mk`), a stalled legalisation ends with an error instead,
   as B seed 1 of 672bc31 did on a receiver flop. The static placer's final
   legalisation did not end on any of 18 runs of these netlists
   (`runs/2026-12-22-reader-heap.md`).
3. The engine meets its out-of-context target of 93 MHz on three of four
   seeds in each variant at commit 672bc31 (A 104.87 / 90.66 / 96.41 /
   98.06 MHz, B 92.73 / 96.37 / 95.39 / 100.24 MHz, seeds 1 to 4). A seed 2
   is limited by the engine queue's `queue_overrun` enable, B seed 1 by the
   list read, a column's list block RAM (5.05 ns clock-to-out without an
   output register) through the OR across the 24 columns. A first version
   of the stop copies that also copied the two list-word flags cost B two
   seeds, so those flags are shared. The walker rework of 7ea2e2a changes
   the engine's output in the slot after a phase restart outside phases 61
   to 63 or a core reset released in mid-slot, which no case compares
   (review finding R32).
4. The floorplan has rectangles for the shell, the link readers, the
   router's link ports, the merger and the engines of both variants
   (`doc/pinout.rst` section 6). The slot timing, the register file and
   the router's engine stages have none. B's engine rectangles hold about
   twice their logic; the tighter rectangles tried before did not legalise
   (`runs/2026-12-23-signoff-ea33700.md`).
5. The device is nearly full: 90 % (A, 75,763) and 94 % (B, 78,624) of the
   TRELLIS_COMB sites at commit e8c9707. With the regions of d725fe2
   router1 needs 1,668 to 2,084 s on every routed seed of both variants;
   B without engine rectangles needed 3,844 s or more, and two of its four
   seeds at 255761f and at ea33700 did not finish. Router2 does not
   converge at this fill. Each of the 96 columns takes about 500 sites,
   and the requirements' estimate of 375 a column is not reached.
6. Some outcomes of the interface datasheet are checked only indirectly or
   not at all: the order of an SPI read against a register update,
   disabling the spy during a capture, and phase errors other than one
   marker in mid-slot (`doc/verification.rst` section 7). The spy's input
   stage delays the router and merger streams by one core cycle but not
   the enable and freeze bits, so a write of either in that cycle decides
   an event start one cycle later than before commit 3e8ae8e, and the
   status registers are read from a copy taken every core cycle (commit
   d980851); no case writes or reads in that cycle. Of the spy and
   register checks only the spy word compare, the counter comparison and the
   reset values have a kept test that must fail.
7. The bend filter is not built.
8. The receive-side primitive models (IDDRX2F and ODDRX1F latency, DELAYF
   MOVE edge and direction, PLL lock time) follow assumptions written in
   `doc/verification.rst` section 4, not vendor text; the transmitter's
   header timing at the pins rests on the ODDRX1F assumption. The SRAM model
   is clocked with 0.3 to 1 ns of margin on its read, address and write
   sides.
9. PLL LR takes its reference from a second bunch clock ball,
   `bunch_clk_tx` on W25, over its dedicated path. The two board copies of
   the bunch clock must be matched, which the device cannot check.
10. The transfers between two outputs of one PLL are timed by
    `flow/routed_sta.py` with an assumed skew of 0.25 ns between the
    outputs, and the crossings between PLL UR and PLL LR with an assumed
    1.0 ns; neither figure comes from vendor data.
11. The readout budget is tight: in one engine only ranks 0 and 1 can get all
    eight indices, so records of busy events often carry `trunc` (7.5 % of
    the records in A and 25.0 % in B with uniform full occupancy). In B the
    lists hold seven entries.
12. The merger's record wait is bounded by search, not by proof. The
    per-entry deadline flag (`record_late`) is not read by the testbench;
    its setting line was hit in a coverage run of commit 4ee04f5 whose case
    was not traced, and by no case since commit 3db4f4e.
13. The eye scan counts a step as passing only when the previous slot
    passed at the same position, so the first step of every eye above tap
    0 is lost and the chosen tap lies about 4 taps (100 ps) above the eye's
    centre. A sync pattern in the first 24 cycles of a slot is seen while
    the tap still moves, which in a sweep of the sync position gave up to
    12 taps (300 ps) of error, against the 0.20 ns centring error of the
    input link budget (`doc/interface.rst` section 7.1, whose margins would
    fall to 0.21 and 0.16 ns). Both come from the tap mover unit testbench
    (`doc/verification.rst` section 5.2). The edge-clock start-up sequence
    of the dividers is not implemented (ALIGNWD unused). A manual tap is
    set only in the unit testbench, not in a top-level case. The receiver's
    eye-scan result depends on simulator event order in the scratch
    harness.
14. Every I/O budget in `doc/interface.rst` rests on assumed board and
    device figures. The worst SRAM margin is the address setup, 0.49 ns.
    The slot marker budget fails on the assumed figures (-3.4 ns), so the
    board must deliver the marker 3.9 to 6.9 ns after the bunch clock edge.
15. The flow stages are rebuilt by content, but a key covers only the
    files named in `flow/README.rst` section 3. A file read by a stage and
    not named there does not start a rebuild when it changes.
16. The full-record case of B reaches seven indices, because one list holds
    the whole track; a record of eight in B needs flagged entries of list
    R - 1, which no case builds.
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
21. A transmit reset released between `tx_cycle` 79 and 81 would send a
    not-ready frame for a slot whose page is valid, because the frame state
    leaves reset after its start check. No case releases the reset there.
22. The receiver reset writes of `link_reset` and `link_reset_0` to
    `link_reset_5` queue behind the warm-up status read and take effect
    up to 2.8 us late. The model's masks cover the delay, and the link watch
    times the loss from the write itself.
23. The planted-bug check catches its four live faults (commit 133a75f), but
    fault 1 is equivalent, because the schedule flags (`queue_overrun`,
    `record_late`, `readout_late`) meet only in `schedule_fault`, which
    drives nothing and which the testbench does not read. A fault in the
    region table would be missed, because no CI check reads it. The runner
    took 366 s on a shared machine, above its 5-minute target.
24. The CI set takes close to its aim of twenty minutes: the CI machine ran
    it in 1,168 s on the landing of commit 8fc9399 and in 667 s on the
    landing of commit ec64f4a, with the reset, limit, spy and register
    cases, the routed static timing tests and the planted-bug check, so
    there is little room for more cases.
25. The coverage list follows RTL line numbers and the coverage plugin
    patches names inside `tests/test_top.py`, so an edit of either needs the
    list checked; line coverage does not measure conditions or toggles.
26. The half order of a 36-bit block RAM read is not documented, and the
    tools differ: Yosys maps the low half of its inferred 36-bit memories
    (crossing FIFOs, engine queues) to DOA, while nextpnr lowers PDPW16KD,
    which the match history, the bin RAMs and the frame buffer instantiate,
    with DO[17:0] on DOB. The design depends on both being right, which
    only a board can show (review finding R34).
