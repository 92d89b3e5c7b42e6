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
| `make tb-test` | top-level testbench on the short cases in both variants |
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

The figures below come from commit 9be0942 and the commits it names (the
RTL has not changed since commit 9983e74 except for comments) unless a row
or a run record names another; the full-size runs are recorded in `runs/`.

The following table gives what is met and what is open.

| Item | State | Figures and run |
|---|---|---|
| Specification, interface, pinout, review table | written | `doc/`; review findings R1 to R30 with their tests in `doc/design_review.rst` |
| Bit-exact model and stimulus generator, both variants | done | `model/README.md` |
| Hand-worked model cases | pass | `make model-test`: 8 passed; seen to fail on a deliberately wrong walker deadline (commit b01973d) |
| Lint, both variants | clean | `make lint`: 3 passed, including a planted unused signal that must fail |
| Top-level testbench, short set, both variants | pass | `make tb-test` at commit 9be0942: 75 passed (cases, reset and limit cases, spy, counter and register runs, checks seen to fail, primitive self-tests) |
| Top-level testbench, long set | pass | `make tb-long` at commit 9be0942: 37 passed (including `core_outage`, the link resets, the spy readout at full occupancy, the four core phases and the Icarus four-state run with no unknown control output) |
| Latency | met in every case | 100 bunch ticks (2,495 ns) from the first stub word at the input pins to the output header |
| Rate runs | pass | `make rate-runs` at commit 9983e74: 2,000 slots at full occupancy in six runs, every frame equal to the model's, one frame a slot; `trunc` in 7.5 % (A) and 25.0 % (B) of the records with uniform assignment (`doc/verification.rst` section 9.1) |
| Line coverage | met | `make coverage` at commit 4ee04f5: 1,893 of 1,922 RTL lines (98.5 %), every missed group with its reason |
| Netlist smoke test | pass | `make netlist-smoke` at commit 764f1be: the smoke case passes on the synthesized netlist of both variants |
| Planted-bug check | pass | `make mutants` at commit 133a75f: 4 faults planted, 4 caught, one more shown equivalent |
| Flow checks | pass | `make flow-test`: timing summary, content-keyed rebuilds, sign-off and release with stand-in tools, routed static timing on three small routed designs, PLL LR reference probe |
| Packing for the device | fits | synthesis at commit 405063d: A 75,334 of 83,640 TRELLIS_COMB (90 %), 29,564 FF; B 77,708 (92 %), 28,396 FF |
| Full-size place and route | not finished | eight HeAP runs of the sign-off seeds (A 5, 1, 2, 4 and B 6, 1, 2, 4, netlists of commit 405063d) placed and legalised but did not finish routing in the session (half or more of the arcs still queued after 2,450 to 3,300 s of router1); post-placement estimates of the core clock 48.2 to 57.9 MHz and of the transmit word clock 97.6 to 127.6 MHz against 70.14 and 120.24 MHz (`runs/2026-12-22-reader-heap.md`) |
| Engine timing out of context | not met | commit a127cf8: A 93.28 / 92.36 MHz, B 91.12 / 92.46 MHz against 93 MHz, seeds 1 and 2 |
| Other units out of context | met | receivers, router, merger, registers, spy, transmitter, slot timing; `runs/2026-12-21-units-out-of-context.md` |

## Known Issues

The list gives every missed target, failing test, unbuilt part and known
weakness, each with its reason.

1. Full-size timing is not closed. The worst core paths of commit 975a44b
   (55.62 MHz in A, 56.68 MHz in B) ran through the receive FIFO's block RAM
   output, the router's pop and the FIFO's read address. The FIFO head is now
   held in flops and the header check is made by a link reader beside each
   FIFO (commit aec586e), the first of the three attempts that the
   requirements allow. The routed figures of the new netlist are not yet
   known, because no HeAP placement finished routing in the session: the
   placements estimate the core clock at 48 to 58 MHz and the transmit word
   clock at 98 to 128 MHz (met at 129 to 138 MHz before), which are not
   routed figures. Router1 meets more congestion on the HeAP
   placements than on the static ones and needs well over an hour a run.
2. The static placer's final legalisation did not end on any of 18 runs of
   the new netlists, so the flow uses HeAP, whose placements need about a
   fifth more wire (`runs/2026-12-22-reader-heap.md`).
3. The engine misses its out-of-context target of 93 MHz on one seed in A
   (92.36 MHz) and on both in B (91.12 and 92.46 MHz). The limit is the
   walker's closed-buffer address reaching the fill buffer's list-count
   logic through the shared bin RAM address mux, a path that the closed
   buffer's data never use but that the flow cannot exclude.
4. The floorplan is not done. The regions script holds engine rectangles
   for both variants (`CORE_REGIONS=1`), but every run with them was among
   the stopped static placements, so they were never compared at full size,
   and the router and merger have no regions.
5. The device is nearly full: 90 % (A) and 92 % (B) of the TRELLIS_COMB
   sites. Router2 does not converge at this fill; router1 is used. Each of
   the 96 columns takes about 500 sites, and the requirements' estimate of
   375 a column is not reached.
6. Some outcomes of the interface datasheet are checked only indirectly or
   not at all: the order of an SPI read against a register update,
   disabling the spy during a capture, and phase errors other than one
   marker in mid-slot (`doc/verification.rst` section 7). Of the spy and
   register checks only the spy word compare, the counter comparison and the
   reset values have a kept test that must fail.
7. Release items not done: the four-seed sign-off at full size, release
   1.0 and the bend filter.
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
    per-entry deadline flag (`record_late`) is not read by the testbench,
    and its setting line is hit in at least one coverage run whose case was
    not traced.
13. The receiver's eye-scan result depends on simulator event order in the
    scratch harness; the edge-clock start-up sequence of the dividers is not
    implemented (ALIGNWD unused); no case sets a manual tap.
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
    it in 1,168 s on the landing of commit 8fc9399, with the reset, limit,
    spy and register cases, the routed static timing tests and the
    planted-bug check, so there is little room for more cases.
25. The coverage list follows RTL line numbers and the coverage plugin
    patches names inside `tests/test_top.py`, so an edit of either needs the
    list checked; line coverage does not measure conditions or toggles.
