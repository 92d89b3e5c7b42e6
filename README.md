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
| `doc/pinout.rst` | pin and bank plan, PLL settings |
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
| `make pnr-seeds VARIANT=A` | seeds 1 to 4 side by side, with a timing summary each |
| `make full` | `pnr-seeds` for both variants |
| `make signoff` | both variants on the committed seed and three others (`flow/seeds.mk`), eight runs side by side, with routed static timing and crossing checks; tables in `build/signoff_A.txt` and `build/signoff_B.txt` |
| `make release` | the CI set, the long set, the rate runs, coverage, the netlist smoke test, the sign-off and the bitstreams of the committed seeds; summary in `build/release_summary.txt` |
| `make results` | every result above from a clean checkout |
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

The figures below come from commit 975a44b (RTL, model and tests; later
commits change records, flow settings and documents only) unless a row or
a run record names another; the full-size runs are recorded in `runs/`.

The following table gives what is met and what is open.

| Item | State | Figures and run |
|---|---|---|
| Specification, interface, pinout, review table | written | `doc/` |
| Bit-exact model and stimulus generator, both variants | done | 18 cases each; `model/README.md` |
| Hand-worked model cases | pass | `make model-test`: 8 passed; seen to fail on a deliberately wrong walker deadline (commit b01973d) |
| Lint, both variants | clean | `make lint`: 3 passed, including a planted unused signal that must fail |
| Top-level testbench, short set, both variants | pass | `make tb-test`: 44 passed (26 cases plus checks seen to fail and primitive self-tests); per-case counts in `doc/verification.rst` section 7. With the spy, counter and register runs (commit 32ee2bf): 55 passed |
| Top-level testbench, long set | pass | `make tb-long`: 17 passed (receiver reset with eye scan, reference loss, engine overload, engine boundary, the four core phases in A and B, the Icarus four-state run); with the spy readout at full occupancy in A and B (commit 32ee2bf): 19 passed |
| Reset and limit cases, both variants | two misses | `tests/test_resets_limits.py` at commit 89f881d: 18 of 20 CI tests and 16 of 18 long tests pass; `link5_ahead_72` and `core_outage` fail in A and B (known issues 11 and 16) and pass on this RTL merged with the page write toggles and the FIFO overflow rule (variant A); `doc/verification.rst` section 7 |
| Latency | met in every case | 100 bunch ticks (2,495 ns) from the first stub word at the input pins to the output header |
| Synthesis, both variants | done | `make synth` (`synth_ecp5 -nowidelut`): about 9 minutes each |
| Packing for the device | fits | A: 74,585 of 83,640 TRELLIS_COMB (89 %), B: 77,253 (92 %), both counting the two sites that each distributed-RAM write port blocks; 2,664 and 2,640 of 10,455 RAMW sites (25 %); `make pack-check` |
| Flow checks | pass | `make flow-test` at commit 75c493f: 34 passed (timing summary on written logs, including unreadable ones that must fail; content-keyed rebuilds, sign-off and release with stand-in tools); `make test JOBS=3` at commit 1f0568d passed in 19 minutes |
| Full-size place and route | both variants routed; core clock not met | static placer, router1: A (seed 5) and B (seed 6) with every load routed and every clock met except core at 55.62 (A) and 56.68 MHz (B) against 70.14 MHz; both bitstreams pack; `runs/2026-12-21-full-static.md` |
| Engine timing out of context | not met in B | after the walker rework (commit 0616f25): A 93.5 / 94.6 MHz, B 90.0 / 92.1 MHz against 93 MHz, two seeds each |
| Planted-bug check | fails | 3 of 4 faults caught, fault 5 (spy memory) missed, fault 1 equivalent; `make mutants` at commit 269ec94, 5 min 37 s on four cores (Top-Level Verification, section 8) |
| Other units out of context | met | receivers, router, merger, registers, spy, transmitter, slot timing; `runs/2026-12-21-units-out-of-context.md` |

## Known Issues

The list gives every missed target, failing test, unbuilt part and known
weakness, each with its reason.

1. Full-size timing is not closed. In the routed runs the core clock
   reaches 55.62 MHz (A) and 56.68 MHz (B) against 70.14 MHz; every other
   clock is met. The worst core paths run from the router's schedule and
   pop decisions into a receive FIFO's read address and valid flag (about
   18 ns, mostly routing), not through the engines; registering the FIFO
   head is the next step. One seed of each variant was routed; the
   four-seed sign-off has not been run.
2. The engine misses its out-of-context target of 93 MHz in B on one seed
   (90.0 MHz; the other seed reaches 92.1 MHz). At full size the core clock
   is limited elsewhere first (item 1).
3. The device is nearly full: 89 % (A) and 92 % (B) of the TRELLIS_COMB
   sites. Router2 does not converge at this fill (best 4,494 overused wires
   in B, 8,222 in A, then rising); router1 completes in about 40 minutes.
   Each of the 96 columns takes about 500 sites, 144 of them for its 24
   TRELLIS_DPR16X4 bins, and the requirements' estimate of 375 a column is
   not reached. A narrower column-to-walker gather was built and tested but
   not taken, because it costs about 2,100 sites (run record).
4. Some outcomes of the interface datasheet are checked only indirectly or
   not at all: the order of an SPI read against a register update,
   disabling the spy during a capture, and phase errors other than one
   marker in mid-slot (`doc/verification.rst` section 7).
5. Release items not done: the four-seed timing sign-off, hold figures from
   a routed design, 90 % line coverage, the smoke test on the synthesized
   netlist, the routed-delay check of every clock crossing, and the bend
   filter.
6. The receive-side primitive models (IDDRX2F and ODDRX1F latency, DELAYF
   MOVE edge and direction, PLL lock time) follow assumptions written in
   `doc/verification.rst` section 4, not vendor text; the transmitter's
   header timing at the pins rests on the ODDRX1F assumption.
7. PLL LR takes its reference from a second bunch clock ball,
   `bunch_clk_tx` on W25, over its dedicated path. The two board copies of
   the bunch clock must be matched, and no routed run of the whole design
   has checked the path yet; a routed probe of the clock module alone has
   (`tests/test_pll_reference.py`).
8. nextpnr reports but does not check the 240/120 MHz transfers of links 1
   and 3 and of the outputs; the flow checks their routed delay against
   4.16 ns, not the skew between the two PLL outputs.
9. The readout budget is tight: in one engine only ranks 0 and 1 can get all
   eight indices (11 walker cycles before their frame word), so records of
   busy events often carry `trunc`. In B the lists hold seven entries.
10. The merger's record wait is bounded by search, not by proof: in searched
    schedules high ranks wait up to 18 cycles. The per-entry deadline flag
    (`record_late`) is not read by the testbench (item 22).
11. Stale frame pages are stopped by per-page write toggles
    (specification section 8.3). The long case `core_outage` (a 260-slot
    core reset) covers it; its result with the toggles is in the status
    table.
12. The receiver's eye-scan result depends on simulator event order in the
    scratch harness; the edge-clock start-up sequence of the dividers is not
    implemented (ALIGNWD unused).
13. Every I/O budget in `doc/interface.rst` rests on assumed board and
    device figures. The worst SRAM margin is the address setup, 0.49 ns.
    The slot marker budget fails on the assumed figures (-3.4 ns), so the
    board must deliver the marker 3.9 to 6.9 ns after the bunch clock edge.
14. The flow stages are rebuilt by content, but a key covers only the
    files named in `flow/README.rst` section 3. A file read by a stage and
    not named there (a new include or memory file outside `rtl/*.vh` and
    `rtl/*.hex`, for example) does not start a rebuild when it changes.
15. The full-record case of B reaches seven indices, because one list holds
    the whole track; a record of eight in B needs flagged entries of list
    R - 1, which no case builds.
16. Link 5 keeps a 64-entry crossing FIFO in distributed RAM, where the
    other links have 512 entries, because nextpnr serves only eight block
    RAM clocks (`doc/pinout.rst` section 2.4). A link 5 stream more than
    52 ticks ahead of its slots can fill it; the link then loses frames,
    is marked incomplete and counts `LINK_OVERFLOWS` (specification section
    3.7). The case `link5_ahead_72` drives link 5 72 ticks ahead.
17. The global clock plan relies on nextpnr 0.11.1 serving the DCCAs of the
    RTL after the ones it inserts, as a 13-clock test design and the
    full-size runs showed. Another nextpnr version may order them
    differently; the post-route load check would then fail the run.
18. nextpnr 0.11.1 gives no hold figure for a clock that meets hold, so the
    timing summary shows such a clock as `no figure` and exits 3 at best.
    Hold is judged by the routed static timing of `make signoff`.
19. The register file and SPI port, and the slot timing unit, cannot be
    reset alone from the pins, because they share their reset sources with
    other domains. They are tested with `reset_n` pulses and with the
    reference loss, which reset the other domains as well.
20. A transmit reset released between `tx_cycle` 79 and 81 would send a
    not-ready frame for a slot whose page is valid, because the frame state
    leaves reset after its start check. No case releases the reset there.
21. The receiver reset writes of `link_reset` and `link_reset_0` to
    `link_reset_5` queue behind the warm-up status read and take effect
    up to 2.8 us late. The model's masks cover the delay, and the link watch
    times the loss from the write itself.
22. The planted-bug check catches its four live faults (commit 133a75f), but
    fault 1 is equivalent, because the schedule flags (`queue_overrun`,
    `record_late`, `readout_late`) meet only in `schedule_fault`, which
    drives nothing and which the testbench does not read. A fault in the
    region table would be missed, because no CI check reads it. The runner
    took 366 s on a shared machine, above its 5-minute target.
