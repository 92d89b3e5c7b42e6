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
| `doc/interface.rst` | SPI protocol, register map, spy layout, request outcomes, SRAM timing budget |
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
| `make pnr VARIANT=A SEED=1` | full-size place and route of one variant and seed |
| `make pnr-seeds VARIANT=A` | seeds 1 to 4 side by side, with a timing summary each |
| `make full` | `pnr-seeds` for both variants |
| `make results` | every result above from a clean checkout |

The test command that CI runs is `make test`, through `.ci/run`. It runs the
lint, the pin, PLL and clock-module checks, the model tests, the short
top-level testbench in both variants, synthesis and packing of both
variants, and the fit check. The tools are Yosys, nextpnr-ecp5, ecppack,
Verilator and Icarus Verilog as installed on the build machine, and Python 3
with pytest and pytest-xdist, which `.ci/run` installs. `build/` may be a
link to a cache folder; every stage is rebuilt from committed files.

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
| Latency | met in every case | 100 bunch ticks (2,495 ns) from the first stub word at the input pins to the output header |
| Synthesis, both variants | done | `make synth` (`synth_ecp5 -nowidelut`): about 9 minutes each |
| Packing for the device | fits | A: 74,585 of 83,640 TRELLIS_COMB (89 %), B: 77,253 (92 %), both counting the two sites that each distributed-RAM write port blocks; 2,664 and 2,640 of 10,455 RAMW sites (25 %); `make pack-check` |
| Full-size place and route | both variants routed; core clock not met | static placer, router1: A (seed 5) and B (seed 6) with every load routed and every clock met except core at 55.62 (A) and 56.68 MHz (B) against 70.14 MHz; both bitstreams pack; `runs/2026-12-21-full-static.md` |
| Engine timing out of context | not met in B | after the walker rework (commit 0616f25): A 93.5 / 94.6 MHz, B 90.0 / 92.1 MHz against 93 MHz, two seeds each |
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
   netlist, the routed-delay check of every clock crossing, the planted-bug
   check of CI (three faults drawn from a fixed operator list), and the bend
   filter.
6. The receive-side primitive models (IDDRX2F and ODDRX1F latency, DELAYF
   MOVE edge and direction, PLL lock time) follow assumptions written in
   `doc/verification.rst` section 4, not vendor text; the transmitter's
   header timing at the pins rests on the ODDRX1F assumption.
7. PLL LR takes its reference from the `bunch_clk` pin over general routing
   (about 95 tiles), because no dedicated path exists from that ball; the
   added jitter is not quantified. A dedicated input would need a second
   reference pin in bank 3 (`doc/pinout.rst`).
8. nextpnr reports but does not check the 240/120 MHz transfers of links 1
   and 3 and of the outputs; the flow checks their routed delay against
   4.16 ns, not the skew between the two PLL outputs.
9. The readout budget is tight: in one engine only ranks 0 and 1 can get all
   eight indices (11 walker cycles before their frame word), so records of
   busy events often carry `trunc`. In B the lists hold seven entries.
10. The merger's record wait is bounded by search, not by proof: in searched
    schedules high ranks wait up to 18 cycles; the per-entry deadline check
    (`record_late`) is asserted in every testbench case.
11. After a core outage of 256 slots or more, a frame-buffer page whose
    8-bit slot tag happens to match can be sent as a ready frame.
12. The receiver's eye-scan result depends on simulator event order in the
    scratch harness; the edge-clock start-up sequence of the dividers is not
    implemented (ALIGNWD unused); a status bit samples an AND of four
    registers across domains.
13. The SRAM interface budget in `doc/interface.rst` uses assumed board and
    device figures; the worst address setup margin is 0.49 ns.
14. `flow/flow.mk` rebuilds a stage when its inputs' dates change, not their
    content (the testbench builds are keyed by content); a checkout that
    touches every file resynthesizes.
15. The full-record case of B reaches seven indices, because one list holds
    the whole track; a record of eight in B needs flagged entries of list
    R - 1, which no case builds.
16. Link 5 keeps a 64-entry crossing FIFO in distributed RAM, where the
    other links have 512 entries, because nextpnr serves only eight block
    RAM clocks (`doc/pinout.rst` section 2.4). A link 5 stream more than
    about a slot and a half ahead of the router's schedule would overflow
    it; no testbench case drives a link that far ahead.
17. The global clock plan relies on nextpnr 0.11.1 serving the DCCAs of the
    RTL after the ones it inserts, as a 13-clock test design and the
    full-size runs showed. Another nextpnr version may order them
    differently; the post-route load check would then fail the run.
18. `flow/timing_summary.py` rejects a log with an error line, and nextpnr
    writes a timing failure as one, so for the routed runs, which fail the
    core clock, the per-clock table and the 240/120 MHz transfer delays
    were read from the logs by hand (run record).

