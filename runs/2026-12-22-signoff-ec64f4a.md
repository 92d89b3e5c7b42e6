# Sign-off Runs of Release 1.0

Netlists synthesized from the RTL of commit ec64f4a (`synth_ecp5 -nowidelut`;
the RTL is unchanged up to the release commit), HeAP placer, router1,
`CORE_REGIONS=0`, the real pins and constraints of `constraints/avarua_ht.lpf`,
no allow-fail or allow-unconstrained option. The runs were started as `make
signoff PNR_TIMEOUT=14400 SIGNOFF_JOBS=10` on commit 3db4f4e (same netlists,
constraints and flow scripts, so the same stage keys), with seed 3 of each
variant beside them as `make pnr VARIANT=A SEED=3` and `VARIANT=B SEED=3`, ten
nextpnr runs on one 15-core machine. The static timing figures are those of
`flow/routed_sta.py` on each routed netlist and SDF (slow corner, the flow's
own clock latencies); its per-clock frequencies agree with nextpnr's log on
every run. A crossing is judged against the Clock Crossings section of the
specification, with an assumed skew of 0.25 ns between two outputs of one PLL
(not vendor data).

Device use (nextpnr): A 75,528 of 83,640 TRELLIS_COMB (90 %), 32,538 FF, 2,664
TRELLIS_RAMW, 187 DP16KD, 108 MULT18X18D; B 78,402 (93 %), 31,374 FF, 2,640
TRELLIS_RAMW, 169 DP16KD, 108 MULT18X18D; both 4 of 4 PLLs, 4 of 4 CLKDIVF,
13 DCCA, 117 I/O.

## Variant A

Committed seed 5. Setup slack in ns and achieved MHz of the routed static
timing; hold is the worst hold slack over all 15 clocks and their timed transfers;
the bit clocks are the two receiver PLL bit clocks and the transmit bit clock.

| Seed | Router1 (s) | Core 70.14 | Transmit word 120.24 | Link words 120.24 (worst) | SRAM 100.20 | Bit clocks 240.48 (worst) | Hold | Crossings | Result |
|---|---|---|---|---|---|---|---|---|---|
| 5 (committed) | 5,029 | +0.069, 70.48 | +1.620, 149.32 | +0.159 (link 3) | +1.892, 123.64 | +1.597 (transmit bit) | +0.256 | 20 of 20 | **pass** |
| 1 | 8,608 | +0.305, 71.67 | +0.305, 124.81 | **-0.145 (link 3)** | +1.768, 121.77 | +1.147 | +0.256 | 19 of 20: transfer-link-3 -0.145 | fail |
| 2 | 6,664 | +1.212, 76.66 | +1.156, 139.65 | **-0.140 (link 4, 118.25 MHz)** | +1.501, 117.94 | +1.254 | +0.197 | 20 of 20 | fail |
| 4 | 6,848 | +0.736, 73.96 | +1.218, 140.86 | **-0.081 (link 3)** | +1.522, 118.23 | +1.300 | +0.199 | 19 of 20: transfer-link-3 -0.081 | fail |
| 3 (extra) | 4,027 | +0.971, 75.27 | +1.245, 141.40 | **-0.168 (link 3)** | +2.044, 126.01 | +1.205 | +0.188 | 19 of 20: transfer-link-3 -0.168 | fail |

Every other clock (bunch clocks, monitor) meets with more than 21 ns of
slack. The committed seed meets every clock, hold and crossing, but none of
the three other sign-off seeds does, so the sign-off of A is not met.

- Core, seed 5: engine 0's walker, `read_word` to `issue_in_row` (reset
  pin), 14.188 ns of which 11.500 ns routing: the walker is stretched towards
  the merger (picture below).
- Link 3, seeds 1, 3, 4: the 240 to 120 MHz transfer of receiver 3 (PLL
  capture), from a capture group flop through three LUTs of the lane's
  nibble logic to a chunk flop, 3.99 to 4.08 ns of data path against the
  4.158 ns half period, which the assumed 0.25 ns PLL output skew turns into
  a miss (seed 4: 1.084 ns logic, 2.905 ns routing). Without the assumed
  skew the three seeds would pass by +0.08 to +0.17 ns; that is not counted
  as met.
- Link 4, seed 2: receiver 4's tap control, `target` to the `tap` enable,
  8.457 ns of which 6.125 ns routing, inside the receiver rectangle.

## Variant B

Committed seed 4 (it was 6 before this run; `flow/seeds.mk`).

| Seed | Router1 (s) | Core 70.14 | Transmit word 120.24 | Link words 120.24 (worst) | SRAM 100.20 | Bit clocks 240.48 (worst) | Hold | Crossings | Result |
|---|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 5,714 | +0.627, 73.37 | +0.576, 129.18 | +0.192 (link 1) | +1.981, 125.02 | +0.704 (transmit bit) | +0.228 | 20 of 20 | **pass** |
| 3 (extra) | 4,918 | +1.475, 78.24 | **-0.045, 119.59** | +0.346 (link 1) | +1.257, 114.64 | +1.398 | +0.199 | 20 of 20 | fail |
| 6 | timed out | - | - | - | - | - | - | - | fail |
| 1 | timed out | - | - | - | - | - | - | - | fail |
| 2 | timed out | - | - | - | - | - | - | - | fail |

Seeds 6, 1 and 2 were stopped by the 14,400 s time-out in router1. The last
router lines before the stop: seed 6 56,016 arcs queued after 13,413 s of
routing, seed 1 85,890 after 13,184 s, seed 2 14,582 after 13,362 s. Their
placements were estimated by nextpnr at 45.00 (seed 6), 58.30 (seed 1) and
54.80 MHz (seed 2) for the core clock, against 52.57 (seed 4) and 56.78 MHz
(seed 3) for the B runs that finished and 47.60 to 61.08 MHz for A; these
are estimates of unrouted nets and did not foretell which runs would end. So B meets on its
committed seed only, and the sign-off of B is not met either. Seed 6 had
been B's committed seed; it was changed to 4 while the runs went on, when
seed 4 had met and seed 6 still had 109,000 arcs queued.

- Transmit word, seed 3: the merger's frame buffer block RAM output
  (`u_merger.g_buffer[0]`, port DOA) to its read data flop, 8.362 ns of which
  4.854 ns logic (the RAM's clock-to-out) and 3.508 ns routing.
- Core, seed 4: engine 0's walker, `current_fetch` to `limit_now`, 13.630 ns
  of which 11.150 ns routing.

## Release run

`make release PNR_TIMEOUT=14400` at commit 9576558 (release 1.0) took these
routed results through the shared `build/A` and `build/B` and ran the routed
static timing again; its tables (`build/signoff_A.txt`, `build/signoff_B.txt`)
give the same figures as above and end:

    signoff A: FAIL (committed seed pass, other seeds passing: none)
    signoff B: FAIL (committed seed pass, other seeds passing: none)

Two earlier release runs were stopped or superseded: at 3db4f4e coverage
failed on the `record_late` line without a waiver (fixed in 648421f), and at
14578e8 the flow test `test_committed_seed_and_one_other_sign_off` failed,
because it took B's committed seed from `flow/seeds.mk` (fixed in 9576558).

## Crossings

Every run has the same 20 rows: the Gray pointer skew of the six receive
FIFOs in both directions (0.22 to 1.25 ns against 8.317 ns on every run),
the slot toggle's data (1.57 to 2.68 ns against 14.257 ns), the SRAM read
capture (1.30 to 1.60 ns against 14.257 ns), the frame buffer's write-to-read
time (23.237 ns against at least 14.257 ns, both buffers), the 240/120 MHz
transfers of links 1 and 3 and of the two transmitters (transmitters +2.03
to +2.56 ns). The spy buffer, monitor, SPI and reset crossings are listed by
the report as bounded by the schedule or by two-flop synchronizers, with no
routed figure.

## Pictures

`2026-12-22-signoff-ec64f4a-A-placement.png` (A seed 5) and
`2026-12-22-signoff-ec64f4a-B-placement.png` (B seed 4), made by
`flow/placement_png.py`. The shell rectangles are outlined; receiver,
transmitter and spy cells take their rectangle's colour, engine cells one
colour an engine (engine 5 of A has the colour of receiver 1), and the link
readers, router, merger, slot timing and register file are grey.

## Not checked

- The runs are of one netlist each; the kept-copy check fails on it (review
  finding R33).
- No run uses the engine rectangles (`CORE_REGIONS=1`).
