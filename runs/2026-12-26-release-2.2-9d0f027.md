# Release 2.2: Release Run of 9d0f027 and Two More Crossing Bounds

The first release run of release 2.2 (commit 9d3a698,
`2026-12-25-release-2.2.md`) failed only on the sign-off script, which
could not read the near hold column of the routed timing table. Commit
9d0f027 carries the mended script and no change to the RTL, constraints or
flow settings of 9d3a698. This record gives its release run, and a second
`make release` at commit bede03e, which adds two crossing rows and a
testbench monitor of the held spy registers.

## 1 Release Run (9d0f027)

`make release JOBS=5 PNR_TIMEOUT=10800` ran in a clean clone of commit
9d0f027 from 23:42 on 25 December to 02:52 (UTC). The seeds were those of
release 2.1, unchanged. The summary ends with "release: pass".

| Part | Result | Time (s) | Figures |
|---|---|---|---|
| checkout | pass | 0 | commit 9d0f027, clean |
| synth | pass | 367 | A 75,443 (90 %) and B 80,166 (95 %) TRELLIS_COMB after packing |
| test (CI set) | pass | 716 | lint 3, model 196 + 2 expected failures, flow 77, testbench 182, fit 4 |
| tb-long | pass | 798 | 166 passed |
| four-state | pass | 0 | passed in 107 s |
| rate-runs | pass | 1,349 | 16 of 16, every frame equal to the model's; every figure equal to the run of 9d3a698 |
| coverage | pass | 1,143 | 2,236 of 2,258 lines (99.0 %) |
| netlist-smoke | pass | 1,974 | 25 of 25 on both netlists, spoiled expectation fails on both |
| check-copies | pass | 7 | A 125, B 115 kept copies |
| signoff | pass | 10,801 | "signoff A: pass (committed seed pass, other seeds passing: 1 2 4)", "signoff B: pass (committed seed pass, other seeds passing: 1 2)" |
| pack-A, pack-B | pass | 5, 4 | bitstreams of A 5 and B 6 (not committed) |

Synthesis and place-and-route are deterministic here. The placements and
routed netlists of A seed 5 and B seed 6 are byte for byte those of the
run of 9d3a698, so the placement pictures of that record apply, and every
timing figure of the sign-off seeds is the same. Only the run times differ.

| Seed | HeAP (s) | Router1 (s) | Core, nextpnr (MHz) | Core after uncertainty (MHz) | tx_word_clk setup (ns) | sram_clk_int setup (ns) | Worst hold (ns) | Hold pairs far | Held spy path slack (ns) | Tap control slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| A 5 | 568 | 5,151 | 78.02 | 75.09 | +1.312 | +1.620 | +0.100 (tx_word_clk) | 0 | +5.135 | +7.014 | pass |
| A 1 | 585 | 2,089 | 76.51 | 73.69 | +1.275 | +1.312 | +0.137 (core_clk) | 4 | +4.395 | +6.501 | pass |
| A 2 | 730 | 6,307 | 79.05 | 76.04 | +1.417 | +0.813 | +0.128 (core_clk) | 1 | +4.730 | +6.610 | pass |
| A 4 | 942 | 4,671 | 81.49 | 78.30 | +1.237 | +0.663 | +0.094 (link_word_clk[3]) | 1 | +5.076 | +6.613 | pass |
| B 6 | 852 | 8,123 | 82.28 | 79.03 | +1.432 | +1.112 | +0.128 (core_clk) | 0 | +4.204 | +6.736 | pass |
| B 4 | 850 | stopped | | | | | | | | | timed out in router1 at 10,800 s, 25,555 wires overused |
| B 1 | 920 | 5,105 | 80.39 | 77.29 | +1.118 | +1.686 | +0.100 (monitor_clk) | 0 | +4.313 | +6.988 | pass |
| B 2 | 995 | 6,024 | 82.19 | 78.95 | +0.919 | +1.706 | +0.102 (core_clk) | 2 | +4.496 | +7.034 | pass |

B seed 6, the committed seed of B, took 8,123 s of router1, over the aim of
7,200 s, and B seed 4 was stopped after about 9,400 s of router1 with more
wires overused than in the first run (16,884), because the limit cuts it
at a different point when the machine is loaded differently. The CI-set
tests and the planted bugs were run beside the place-and-route jobs.

## 2 Tap Readback, Read Address and Held Registers (bede03e)

Two crossings were still without a routed bound after the first run. The
four lane taps of a link are copied into the core domain on two equal
samples (`tap_meta`), and `sram_read_address` is read in the SRAM domain
into `item_read_address`. Commit 96f0143 adds their rows to specification
section 11 with the stillness argument, and the rows `tap-readback-0` to
`tap-readback-5` (28-bit skew against one core cycle less jitter) and
`sram-address` (data path against one SRAM cycle less setup uncertainty)
to `flow/routed_sta.py`. Commits 39f3425 and c42d535 test them on the
fixtures (`tests/test_routed_sta.py`, 33 passed in 33 s, against 1 failed
and 27 passed before the fixtures had the new registers).

The held spy registers had a routed bound, but nothing checked that they
are still while the SRAM writer reads them. Commit a1d0a73 adds a monitor
to the probes testbench that fails a run when one of them changes between
the edge at which the writer first reads it and the writer's done state.
`tests/test_spy_stillness.py` (long set) moves the stub request of a copy
of the RTL from event cycle 117 to 20, and the run fails with the
monitor's message alone:

    spy register event_stored of slot 24 changed from 34d34d34d to 38e38e38e at the SRAM edge of 33912.2 ns, before the writer was done

The unchanged tree passes with seven events watched. In the testbench
sets run with the monitor (`make tb-test`, 182 passed; `make tb-long`,
168 passed), 2,904 events were watched to done and 16 abandoned, with no
failure.

The sign-off part of the second `make release` (section 3) ran
`flow/routed_sta.py --crossings` again on the seven routed seeds with the
new rows, and every row passes on every seed, with the following least
slack.

| Row | Bound | Worst figure | Least slack (ns) | Seed |
|---|---|---|---|---|
| `sram-address` | 9.480 ns (SRAM period less 0.50 ns) | 3.270 ns | +6.210 | B 1 |
| `tap-readback-0` to `-5` | 14.057 ns (core period less 0.20 ns jitter) | 1.633 ns | +12.424 | A 1, link 5 |

The CI set at bede03e in a clean clone (`make test JOBS=4`) passed: lint
3, model 196 + 2 expected failures, flow 82, testbench 182, fit 4.
`make mutants` then planted 12 faults and caught 12 (498 s).

## 3 Release Run of bede03e, Place and Route Reused

`make release JOBS=6 PNR_TIMEOUT=10800` ran again in the same clone after
a pull to commit bede03e, from 02:53 to 04:45. Synthesis and every
place-and-route result were reused through their content keys (B seed 4's
time-out was not repeated), and `flow/routed_sta.py` ran again on the
seven routed seeds, since the script had changed. The summary ends with
"release: pass".

| Part | Result | Time (s) | Figures |
|---|---|---|---|
| checkout | pass | 0 | commit bede03e, clean |
| synth | pass | 0 | reused |
| test (CI set) | pass | 675 | lint 3, model 196 + 2 expected failures, flow 82, testbench 182, fit 4 |
| tb-long | pass | 901 | 168 passed (the two monitor tests included) |
| four-state | pass | 0 | passed in 161 s |
| rate-runs | pass | 1,731 | 16 of 16, every figure equal to the run of 9d0f027 |
| coverage | pass | 1,180 | 2,236 of 2,258 lines (99.0 %) |
| netlist-smoke | pass | 2,138 | 25 of 25 on both netlists, spoiled expectation fails on both |
| check-copies | pass | 7 | A 125, B 115 kept copies |
| signoff | pass | 127 | "signoff A: pass (committed seed pass, other seeds passing: 1 2 4)", "signoff B: pass (committed seed pass, other seeds passing: 1 2)" |
| pack-A, pack-B | pass | 1, 1 | bitstreams of A 5 and B 6, the same sizes as at 9d0f027 |

This run is not from a clean checkout, because it reused the build folder
of the run in section 1.

## 4 Not Run or Not Met

- B seed 4 does not finish router1 within the run's limit, and B's
  committed seed 6 exceeds the router1 aim of 7,200 s (README, known
  issue 1).
- The engine was not run out of context at 9d0f027; its RTL is that of
  9d3a698.
