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

## Engine at 93 MHz, commit a127cf8

The engine was run alone in both variants, two seeds each, to find and fix
the paths that keep it below 93 MHz. The target is not met. Commit a127cf8
changes the walker only and reaches A 93.28 / 92.36 MHz and B 91.12 /
92.46 MHz, against 93.07 / 90.71 and 82.21 / 89.65 MHz before, with fewer
LUTs and the same flip-flops. The column path from the walker's
`closed_address` now limits every run.

The `ooc` target of `flow/flow.mk` sets no parameters, so its commands were
run by hand with `chparam` added, in scratch folders under `build/`:

    yosys -p "read_verilog -sv -Irtl rtl/ht_engine.v rtl/ht_column.v rtl/ht_bin_ram.v \
        rtl/ht_walker.v rtl/engine_queue.v; chparam -set VARIANT <0|1> -set ENGINE 0 ht_engine; \
        synth_ecp5 -nowidelut -top ht_engine -json ht_engine.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json ht_engine.json --out-of-context \
        --freq 93 --placer static --seed <1|2> --timing-allow-fail --report report.json -l pnr.log

The reference runs used the engine RTL of commit e8237dd, which is that of
975a44b. They gave A 93.07 / 90.71 MHz and B 82.21 / 89.65 MHz, lower than
the 93.47 / 94.63 and 89.96 / 92.14 MHz recorded above for the same RTL.
The cause of the difference was not found, so only the figures of this
section compare with each other.

### Limiting paths

Two paths set the frequency. In A, and in B seed 2, the path starts at the
walker's `closed_address` register, crosses the engine to a column (1.87 to
2.86 ns of routing), passes the bin RAM address mux and the RAM, and ends in
the fill buffer's read-modify-write: the `list_drop` and `list_valid_4`
flip-flops or the bin write data. The reference run of A seed 2 reports:

    Info:   clk-to-q  0.46  0.46 Source u_walker.closed_address_TRELLIS_FF_Q_9.Q
    Info:    routing  2.22  2.68 Net closed_address[9] (71,77) -> (86,90)
    Info:    routing  1.41 10.69 Net g_column[13].u_column.list_drop_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (86,85) -> (64,85)
    Info:      setup  0.00 11.02 Source g_column[13].u_column.list_valid_4_TRELLIS_FF_Q.DI
    Info: 2.33 ns logic, 8.69 ns routing

The data of the closed buffer never reaches the fill logic, because the
parity that steers the address also steers the count mux. The path is
therefore false in operation, but it exists in the netlist, and the project
sets no timing exceptions. In B seed 1 the path runs from the walker's
`successor_address` through the node read, the OR of 24 columns' nodes and
the group decrement into `closed_address` (12.16 ns, 9.62 ns of it routing).

### Changes tried

Each change below was checked against the reference RTL with a scratch
testbench (not committed). It drives the old and the new engine side by
side with the same stubs, phase restarts at phases 58 to 62, invalid slots
and core resets, and compares every output port in every cycle. Over
126,000 cycles a seed it found no difference for any change that was placed
and routed, and it reported 272 mismatches for a planted one-line change to
the walker's emit limit.

1. Walker nodes hold the group i instead of i + 1, so the decrement leaves
   the path from the node read to `closed_address`. The successor address
   then needs an increment. Nodes start as group 15 with an empty word, so
   that a node read before it is written looks the same as before.
2. The column forms a full flag and a room flag for each bank and ORs them,
   instead of comparing the merged count with the list depth.
3. `closed_address` and the node address got one register copy per half of
   the columns.
4. The successor column and address change only on an emit from a node,
   never on one from the entry, which removes the entry mux from the
   successor loop.

The following table gives the figures of each run, from the synthesis
statistics (LUT4, TRELLIS_FF) and the nextpnr utilisation (TRELLIS_COMB).

| Run | Changes | A seed 1 / 2 (MHz) | B seed 1 / 2 (MHz) | A LUT4 / FF / COMB | B LUT4 / FF / COMB |
|---|---|---|---|---|---|
| Reference | none | 93.07 / 90.71 | 82.21 / 89.65 | 6,300 / 3,169 / 10,158 | 10,346 / 4,481 / 16,000 |
| 1 | 1, 2 | 86.26 / 93.73 | 90.32 / 88.64 | 6,358 / 3,153 / 10,222 | 10,536 / 4,457 / 16,178 |
| 2 | 1, 3, 4 | 86.01 / 87.40 | 85.50 / 80.72 | 6,260 / 3,193 / 10,124 | 10,288 / 4,505 / 15,930 |
| 3, commit a127cf8 | 1, 4 | 93.28 / 92.36 | 91.12 / 92.46 | 6,251 / 3,169 / 10,115 | 10,295 / 4,481 / 15,937 |

Runs 1 and 2 were made from uncommitted RTL on top of e8237dd. Change 1
moved the limit of B seed 1 off the walker, to the column path above
(11.07 ns, 2.84 ns of it the `closed_address` route). In B seed 2 the
successor loop became the limit instead (11.28 ns through the increment).
Change 2 did not help. In the flattened engine the bin write data of A got
two LUT levels deeper (nine counted from `bank_parity`), and B grew by 190
LUT4, more than the 1 % allowed. Change 3 moved the limit of every run to
the walker's `closed_address` inputs. The eight copies of each bit lengthen
the routes on the walker side (1.38 to 1.65 ns for the last net), and the
node OR tree mapped deeper. Run 3 keeps changes 1 and 4 only. The walker
no longer appears in the critical path of any run, and every run ends in a
column's `list_drop` or `list_valid_4` from a `closed_address` copy (10.72 to
10.97 ns, of which 8.39 to 8.85 ns is routing).

Two more changes were synthesized only and dropped before place and route.
Keeping the column hierarchy, so that each column is mapped on its own,
cost 369 LUT4 and 960 flip-flops in A. Selecting the fill word by parity
before the generation compare gave no fewer LUT levels and cost 79 LUT4 a
column in B.

### What was not done or checked

The column path needs either a shorter route from the walker or fewer LUT
levels after the bin RAM. Synthesis maps the column one or two LUT levels
deeper in the flattened engine than alone, and no source form tried here
changed that.
A column-local copy of `closed_address` would remove the route but adds a
cycle between the emit and the queue head, which the walker start at
phase 20 cannot absorb.

Hold was not checked, and only seeds 1 and 2 were run. `make tb-test
JOBS=3` (44 passed) and `make lint` (3 passed) were run on commit a127cf8
only. The long testbench set was not run.

## Engine at 93 MHz, commit 7ea2e2a

The engine now meets 93 MHz out of context in both variants on seeds 1
and 2. Commit 7ea2e2a changes the columns, the walker and the engine
interface between them. The runs used the commands of the section above
(static placer, `--timing-allow-fail`, `chparam` for the variant) in scratch
folders under `build/`. The reference runs of the RTL of a127cf8, which is
unchanged at 8fc9399, gave exactly the figures recorded above.

The following table gives the figures of each run before and after.

| Variant, seed | Before, a127cf8 (MHz) | After, 7ea2e2a (MHz) | Limiting path after |
|---|---|---|---|
| A, 1 | 93.28 | 100.19 | walker `read_word` to a column's list read address, 9.98 ns |
| A, 2 | 92.36 | 101.44 | bank 3 `fill_row` through the bin RAM to its write data, 9.86 ns |
| B, 1 | 91.12 | 96.15 | a column's `list_drop` through the drop sum to `drop_list`, 10.40 ns |
| B, 2 | 92.46 | 94.76 | queue row mask through the take logic to `queue_overrun`, 10.55 ns |

The size of one engine is given in the next table, from the nextpnr
utilisation (TRELLIS_COMB, TRELLIS_FF) and the synthesis statistics (LUT4).

| Engine | TRELLIS_COMB | TRELLIS_FF | LUT4 |
|---|---|---|---|
| A, before / after | 10,115 / 10,105 | 3,169 / 3,473 | 6,251 / 6,241 |
| B, before / after | 15,937 / 16,006 | 4,481 / 4,945 | 10,295 / 10,364 |

The logic grows by 0.4 % in B and shrinks by 0.1 % in A. The flip-flops grow
by 304 (A) and 464 (B) an engine, 1,824 and 1,856 for the device.

### Cause and Fix

Before the change every run ended in a column's `list_drop` or
`list_valid_4`, starting at the walker's `closed_address`. B seed 1 of the
reference gives:

    Info:   clk-to-q  0.46  0.46 Source u_walker.closed_address_TRELLIS_FF_Q_11.Q
    Info:    routing  3.34  3.80 Net closed_address[11] (78,21) -> (37,37)
    Info:      logic  0.21  4.01 Source g_column[10].u_column.g_bank[2].u_buffer1.read_address_LUT4_Z.F
    Info:      setup  0.00 10.97 Source g_column[10].u_column.list_valid_4_TRELLIS_FF_Q.DI

The closed address is only used in the cycles where its buffer is not read
by the fill, but the path exists through the shared address mux of each
bank. Four changes remove it or shorten what follows it.

1. Each bank of each column registers its closed row itself. The walker
   sends the sweep row during the sweep, the entry group for an emit from
   the entry, and a flag that selects the column's own node otherwise.
   Only the fetched column's row is used outside the sweep, so every column
   may load the group of its own node. Bank 3 registers a borrow next to the
   group, because its row is one group lower when the candidate row is the
   first of its group or the node word is empty.
2. Banks 1 to 3 take the group of the lower edge row and bank 0 that of the
   upper one. Two rows of a line are adjacent (section 6.2), so the upper
   row starts a new group only in bank 0. This replaces the per-bank row
   select and pays for change 1.
3. The full test of the list is made per bank on the selected count, before
   the OR of the banks. `list_drop` takes it without `list_valid`, because a
   list bank is flagged only with `list_valid`, and the list write drops the
   full case one stage later, so `list_valid_4` becomes a plain register.
4. Both rows are registered in every bank, so that no register drives the
   address muxes of three banks.

The following table gives the scratch runs on the way. Runs 1 to 5 were made
from uncommitted RTL on top of 8fc9399.

| Run | Changes | A seed 1 / 2 (MHz) | B seed 1 / 2 (MHz) | A LUT4 / FF | B LUT4 / FF |
|---|---|---|---|---|---|
| Reference | none | 93.28 / 92.36 | 91.12 / 92.46 | 6,251 / 3,169 | 10,295 / 4,481 |
| 1 | copies of the walker's next closed address, one a column | 80.89 / 87.08 | 80.28 / 76.36 | 6,258 / 3,281 | 10,313 / 4,657 |
| 2 | 1, one register a column | 96.09 / 96.31 | 91.12 / 94.14 | 6,408 / 3,281 | 10,531 / 4,657 |
| 3 | 1, 2, one register a column | 89.88 / 91.57 | 93.84 / 87.73 | 6,200 / 3,153 | 10,262 / 4,465 |
| 4 | 1, 2, 4, full test per bank and `list_valid` in both flags | 97.68 / 95.58 | 91.00 / 95.49 | 6,298 / 3,473 | 10,353 / 4,945 |
| 5 | 1, 2, 4, full flags of each buffer | 98.90 / 99.53 | 93.86 / 92.06 | 6,402 / 3,473 | 10,510 / 4,945 |
| 6, commit 7ea2e2a | 1 to 4 | 100.19 / 101.44 | 96.15 / 94.76 | 6,241 / 3,473 | 10,364 / 4,945 |

Run 1 loaded a register in every column from the walker's next value. The
node read, the OR of the columns' nodes and the route back out then form a
path of 12.36 ns (A seed 1) to 13.10 ns (B seed 2). In run 3 the single fill
register of banks 1 to 3 was placed up to 2.17 ns from its muxes. In run 4
the list drop of B still mapped to eight LUT levels after the bin RAM
(10.99 ns in B seed 1). Run 5 met timing in A but cost 151 (A) and 215 (B)
LUT4, and B seed 2 was limited by the walker's OR of the list words
(10.86 ns), a path that the change does not touch.

### Behaviour

`make tb-test JOBS=3` (75 passed), `make tb-long JOBS=2` (37 passed) and
`make lint` (3 passed) were run on commit 7ea2e2a. A scratch testbench (not committed) ran the engines of
8fc9399 and 7ea2e2a side by side on the same inputs and compared every
output port in every cycle. Its stubs stay inside the router's checks
(r from -560 to 800, at most 57 stubs a slot, one row at most every second
cycle), and it varies the threshold, the enable, the rank offset and the slot
valid bit. With phase restarts at phases 61 to 63 only and no core reset
after the start, six seeds of 100,000 cycles a variant, each with 15,000 to
20,500 records, showed no difference. A planted fault (bit 0 of the bank 3
borrow held at zero) gave 1,222 differing cycles.

The engine does not behave exactly as before in one case. After a phase
restart at another phase, or a core reset released in mid-slot, the sweep
runs in phases 1 to 16 while the walker's sweep load is off. The old walker
then gave every column the address of its last emit, and the new columns
read their own rows, so the candidate count and the records of that slot
differ (118 to 251 differing cycles in 40,000, all within 65 cycles of the
restart). The following slots agreed in every run. Stubs that break the
two-row bound, which the router's range check keeps out, also change the
bins written in the new engine. The test met them only when an overfilled
row queue handed on don't-care entries.

### What Was Not Done or Checked

The full-size flow was not run, hold was not checked, and only seeds 1
and 2 were placed. The coverage run was not made, and its waivers were
moved to the new walker lines by reading. The walker's sweep row now comes from `core_phase` through the walker
into every column, which out of context is not timed, because the phase is
an input port. A scratch run of seed 1 with a register in front of
`core_phase` did not show that path as critical. It gave 96.80 MHz in A,
limited by the queue take logic, and 84.77 MHz in B, limited by the walker's
OR of the 24 list words after the list RAM (11.80 ns, of which 5.05 ns is
the RAM's clock-to-output). The same path limited run 5 in B seed 2, so the
B figures above depend on where this OR is placed, and the path is not
fixed here.
