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

The figures below come from the release checks of commit 86af447 and the
sign-off runs of its netlists (`runs/2026-12-22-signoff-86af447.md`) unless a
row or a run record names another; the full-size runs are recorded in
`runs/`.

The following table gives what is met and what is open.

| Item | State | Figures and run |
|---|---|---|
| Specification, interface, pinout, review table | written | `doc/`; review findings R1 to R34 with their tests in `doc/design_review.rst` |
| Bit-exact model and stimulus generator, both variants | done | `model/README.md` |
| Hand-worked model cases | pass | `make model-test`: 8 passed; seen to fail on a deliberately wrong walker deadline (commit b01973d) |
| Lint, both variants | clean | `make lint`: 3 passed, including a planted unused signal that must fail |
| CI set | pass | `make test` in the release checks: lint 3, pins, PLLs, clock module, model 8, flow 55, testbench 75, packing of both variants, fit 4; CI ran `.ci/run` in 725 s on the landing of commit 5f89cc6 |
| Top-level testbench, long set | pass | `make tb-long` in the release checks: 37 passed, including the Icarus four-state run with no unknown control output |
| Latency | met in every case | 100 bunch ticks (2,495 ns) from the first stub word at the input pins to the output header |
| Rate runs | pass | `make rate-runs` in the release checks: 2,000 slots at full occupancy in six runs, every frame equal to the model's; `trunc` in 7.45 / 3.41 / 40.62 % (A) and 25.01 / 14.52 / 55.24 % (B) of the records (uniform / z-ordered / one-engine overload), the same as at commit 9983e74 |
| Line coverage | met | `make coverage` in the release checks: 1,954 of 1,984 RTL lines (98.5 %), every missed group with its reason |
| Netlist smoke test | pass | `make netlist-smoke` in the release checks, both variants |
| Kept-copy check | pass | `make check-copies`: 101 kept copies in A and 93 in B carry no name of another unit (R33 fixed in commit 86af447) |
| Planted-bug check | pass | `make mutants` in CI on the landing of commit ec64f4a; 4 faults planted, 4 caught at commit 133a75f (`doc/verification.rst` section 8) |
| Flow checks | pass | `make flow-test`: timing summary, content-keyed rebuilds, sign-off and release with stand-in tools, routed static timing on three small routed designs, PLL LR reference probe, kept-copy check on hand-made netlists |
| Packing for the device | fits | A 75,749 of 83,640 TRELLIS_COMB (90 %), 32,544 FF; B 78,302 (93 %), 31,380 FF (nextpnr, commit 86af447) |
| Full-size timing, B | met | committed seed 6 and seeds 1 and 2 meet every clock, hold and crossing (core 79.17, 74.42, 77.30 MHz); seed 4 timed out in router1 after 15,600 s |
| Full-size timing, A | **not met** | no seed meets the core clock: 62.36 (committed seed 5), 67.01, 65.27, 66.29 MHz against 70.14 MHz; every other clock, hold and crossing met (known issue 1) |
| Engine timing out of context | met | commit 7ea2e2a: A 100.19 / 101.44 MHz, B 96.15 / 94.76 MHz against 93 MHz, seeds 1 and 2 |
| Other units out of context | met | receivers, router, merger, registers, spy, transmitter, slot timing; `runs/2026-12-21-units-out-of-context.md` |

## Release 1.1

Release 1.1 carries the RTL of commit 86af447, which moves the bit-to-word
transfer of links 1 and 3 to the word clock, makes the frame buffer a
PDPW16KD with its output register (review finding R34) and keeps the slot
timing unit's core process (R33). `flow/release.py --make "<make wrapper>"
--pack A=5 --pack B=4` ran the release checks in a clean clone of 86af447
while the sign-off runs of the same netlists went on in the main tree. The
clone's `build/A` and `build/B` were those of the sign-off runs (same
netlists, constraints and flow scripts, so the same content keys), and the
wrapper delayed the release's sign-off step until those runs had ended
and ran the test sets with four pytest workers. The
summary (`build/release_summary.txt`):

| Part | Result | Figures |
|---|---|---|
| checkout | pass | commit 86af447, clean |
| test (CI set) | pass | lint 3, pins, PLLs, clock module, model 8, flow 55, testbench 75, packing of both variants, fit 4 |
| tb-long | pass | 37 passed |
| four-state | pass | Icarus four-state run passed (75 s) |
| rate-runs | pass | every frame equal to the model's; `trunc` A 7.45 / 3.41 / 40.62 %, B 25.01 / 14.52 / 55.24 % |
| coverage | pass | 1,954 of 1,984 RTL lines (98.5 %), every missed group waived |
| netlist-smoke | pass | both netlists, the spoiled expectation fails |
| check-copies | pass | 101 kept copies in A, 93 in B |
| signoff | **FAIL** | A: no seed meets the core clock; B: committed seed 4 timed out, seeds 1, 2, 6 pass |
| pack-A | pass | bitstream of A seed 5 (not committed), an image that misses the core clock |
| pack-B | **FAIL** | seed 4 has no complete run |

B's committed seed was then moved from 4 to 6 (`flow/seeds.mk`, commit
3f99295), after seed 4 had timed out and seeds 1, 2 and 6 had met
every clock. At that commit the sign-off table script on the same build
folder (`flow/signoff.py --committed 6 --seeds 6 1 2 4`, the table step of
`make signoff`, without a new run) and `make pack VARIANT=B SEED=6` gave:

    signoff B: pass (committed seed pass, other seeds passing: 1 2)
    signoff A: FAIL (committed seed FAIL, other seeds passing: none)

and the bitstream of B seed 6 (not committed). The wrapper's `make -o` did
not reach the sign-off target's sub-make, so the release's sign-off step
started B seed 4 again; that run was stopped after about a minute, and seed
4 reads "nextpnr exit 143" in the second table.

Met: every simulation and release check, the kept-copy check, B at full
size on three of its four sign-off seeds with every clock, hold and
crossing met, the engine's 93 MHz out of context, the routed crossing
checks of every seed of both variants, the I/O budgets, the PLL LR
reference on its dedicated ball, content-keyed rebuilds, and the hand-off
documents (`doc/pinout.rst` with the pin and bank plan, clock and reset plan
and floorplan, `doc/interface.rst`, `doc/design_review.rst`). Open: the
core clock of A, which no seed of 86af447 meets (best 68.76 MHz), engine and
router regions, and the slot marker budget on assumed figures (known issues
1, 4, 14). The record of the runs is `runs/2026-12-22-signoff-86af447.md`.

Release 1.0 (commit 9576558, RTL of ec64f4a) met every clock on the
committed seeds of both variants only; its record is
`runs/2026-12-22-signoff-ec64f4a.md`. Its release run used the same
wrapper, whose `make -o` on the timed-out B reports cannot have reached the
sign-off target's sub-make; that step ended after 81 s, and its output was
not kept, so what it did with those runs is not known.

## Known Issues

The list gives every missed target, failing test, unbuilt part and known
weakness, each with its reason.

1. The timing sign-off of A is not met. On the netlist of commit 86af447 no
   seed of A meets the core clock: 62.36 MHz (committed seed 5), 67.01,
   65.27 and 66.29 MHz (seeds 1, 2, 4) and 68.76 MHz (seed 3, an extra run)
   against 70.14 MHz; every other clock, hold and crossing meets on every
   seed. The limiting paths are engine 3's walker, from its collected-index
   flags through the stop decision to `issue_in_row` (seeds 1, 2, 4, 14.9
   to 15.3 ns of which 12.4 to 12.6 ns routing), and the register file's
   pair read (seed 5, 14.5 ns routing). The stop decides `pop_next`, which
   enables every walker state flop. On the netlist of commit ec64f4a the
   same seeds reached 70.48 to 76.66 MHz with the walker as the limit of
   seed 5; the cause of the fall is not known, because none of the changes
   of 86af447 touches the walker or the register file. The last image of A
   that met every clock is release 1.0 (seed 5 of ec64f4a), whose frame
   buffer has the fault of review finding R34. The attempts on the core
   clock so far: the FIFO head in flops (aec586e), the per-unit control
   copies (c1a437f to 57669e5), the slot data held in core flops (5389dec)
   and the link capture and frame buffer fixes of 86af447, which closed the
   link 3 transfer (1.91 to 2.40 ns against 4.158 ns, from 3.99 to 4.24 ns)
   and the transmit word clock of B. The next step is a registered stop
   decision in the walker and a duplicated `pop_next` for its state flops
   (`runs/2026-12-22-signoff-86af447.md`). B meets on three of its four
   seeds, but its committed seed was moved from 4 to 6 after seed 4 timed
   out in router1, with 14,338 arcs still queued after 13,200 s of routing.
2. The static placer's final legalisation did not end on any of 18 runs of
   the new netlists, so the flow uses HeAP, whose placements need about a
   fifth more wire (`runs/2026-12-22-reader-heap.md`).
3. The engine meets its out-of-context target of 93 MHz in both variants
   since commit 7ea2e2a (A 100.19 / 101.44 MHz, B 96.15 / 94.76 MHz on
   seeds 1 and 2, `runs/2026-12-21-units-out-of-context.md`), but B keeps
   only 1.8 to 3.2 MHz of it, and at full size the engine's walker limits
   the core clock of A seed 5 (known issue 1). The rework changes the
   engine's output in the slot after a phase restart outside phases 61 to
   63 or a core reset released in mid-slot, which no case compares
   (review finding R32).
4. The floorplan holds only the shell's rectangles (receivers,
   transmitters, spy; `doc/pinout.rst` section 6). The engine rectangles of
   the regions script (`CORE_REGIONS=1`) overlap the shell's, and HeAP
   could not legalise six of eight runs with them on commit ed9d288
   (`runs/2026-12-22-control-copies.md`), so they are not used; the router
   and merger have no regions. The engines spread over the die, and their
   walkers limit the core clock of A (known issue 1).
5. The device is nearly full: 90 % (A, 75,749) and 93 % (B, 78,302) of the
   TRELLIS_COMB sites at commit 86af447. Router2 does not converge at this
   fill, so router1 is used, and it needed 5,100 to 11,800 s on the runs of
   86af447 that finished. Each of the 96 columns takes about 500 sites, and
   the requirements' estimate of 375 a column is not reached.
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
