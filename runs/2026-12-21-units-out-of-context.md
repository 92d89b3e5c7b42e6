# Units Out of Context, 2026-12-21

Every unit was synthesized with `synth_ecp5` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer
static`, at a third above its clock (93 MHz core, 160.36 MHz receive and
transmit word, 320.72 MHz receive bit, 133 MHz SRAM). The receivers were run
six at a time on the real pins. Scratch runs that failed timing added
`--timing-allow-fail` to get a report; no full-size run uses it. The runs were
made from the RTL of the commits named in the table, in scratch folders under
`build/`.

The following table gives the figures after the area and timing work.

| Unit (variant) | Commit | TRELLIS_COMB | DPR16X4 | Fmax (MHz) | Target |
|---|---|---|---|---|---|
| HT engine (A), one of 6 | b3d6e1a | 12,396 | 406 | 87.4 / 90.1 (two seeds) | 93 |
| HT engine (B), one of 4 | b3d6e1a | 20,092 | 790 | 80.3 / 80.8 | 93 |
| HT walker (A), inside the engine | ba2c55e | 1,614 LUT4 equivalents | 39 | with the engine | |
| Six link receivers | b3d6e1a | 7,240 | 0 | word 169.0 / 177.2, bit >= 504, core 101.5 / 98.4 | 160.36 / 320.72 / 93 |
| Stub router (A / B) | 41ebe53 | 2,143 / 1,668 | 0 | 128.4 / 115.5 | 93 |
| Candidate merger (A / B) | 9828182 | 1,828 / 1,232 | 0 | core 112.0, transmit 168.1 to 171.6 | 93 / 160.36 |
| Register file with SPI | 47267e7 | 1,088 | 0 | 117.3 | 93 |
| Spy and SRAM controller | b3d6e1a | 1,595 | 0 | core 147.8, SRAM 161.1 | 93 / 133 |
| Output transmitter, each | b3d6e1a | 550 | 0 | word 197.9, bit 399 | 160.36 / 320.72 |
| Slot timing | 9746866 | 39 LUT4 | 0 | 256 word, 287 core | |

Before the area work the engines alone took 13,722 (A) and 21,710 (B) COMB
each and the receivers 11,944, and the whole of variant A packed to 101,966
COMB (121 % of the device). The engine misses its timing target in both
variants: the critical paths run from the walker's column and list-address
registers through the bin-RAM read into the list-count logic (A) and through
the walker's list-following loop (B). These are single-clock paths of the
core domain, so no exception applies.

Not checked here: hold (nextpnr 0.11.1 prints a hold count only when it is
not zero), and the 240/120 MHz transfers of links 1 and 3 and the outputs,
which only the full-size flow checks against 4.16 ns.

## Walker rework, commit 0616f25

The walker was reworked for area (flags instead of carry-chain compares,
a cheaper index insert, narrower queue entries). One engine packs to 143
fewer TRELLIS_COMB in A (10,164) and 195 fewer in B (16,022). Out of
context with the static placer at 93 MHz, in scratch runs with
`--timing-allow-fail`, the same flow gave the following figures.

| Engine | Before, seeds 1 / 2 | After, seeds 1 / 2 |
|---|---|---|
| A | 87.28 / 88.74 MHz | 93.47 / 94.63 MHz |
| B | 88.03 / 88.32 MHz | 89.96 / 92.14 MHz |

The "before" figures are lower than those of the table above because the
netlist had changed since; only the pairs in this table compare. After the
rework the critical path of A runs from the walker's `closed_address`
register through a column's bin RAM into its list-count logic, and that of
B through the engine's queue take logic.
