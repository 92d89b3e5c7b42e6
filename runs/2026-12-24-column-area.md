# Column Area, 2026-12-24

Variant B packed to 79,659 of the 83,640 TRELLIS_COMB sites (95 %) at the
last pack check, and the bend filter needs about 1,600 more. Most of the
device is the 96 columns, which took 527 (A) and 567 (B) sites each out of
context (column 0). Two changes in the column recover 25 (A) and 26 (B)
sites a column without changing any output bit. With the engine's last
edge they recover 425 sites an engine in A and 657 in B out of context.
The whole image now packs to 74,721 (A, 89 %) and 77,176 (B, 92 %) sites,
2,434 and 2,483 fewer, and the engine meets 93 MHz out of context on seed 1
in both variants.

## Where a Column Goes

The column was synthesized alone (`synth_ecp5 -nowidelut`, column 3) and
packed with `nextpnr-ecp5 --pack-only --out-of-context`. Every LUT and carry
cell was charged to the registers, RAM ports and outputs that its output
reaches first, and a cell that reaches several groups was split evenly. The
following table gives the sites of each group at commit b637147, rounded.

| Group | A | B |
|---|---|---|
| Bin RAM, 24 DPR16X4 | 144 | 144 |
| Read-modify-write: bin write data, write enables, generation compares | 119 | 139 |
| Buffer addresses: parity mux, fill and closed rows, bank 3 borrow | 48 | 48 |
| Sweep: popcount, threshold sum, candidate mask | 57 | 82 |
| Closed bin register for the walker | 39 | 38 |
| List count and full test | 40 | 39 |
| Row decode (`touch`, `list_bank`) | 20 | 14 |
| Edge row: sum and rounding | 35 | 35 |
| List write stage | 4 | 4 |
| Carry chain start and end cells added by nextpnr | 22 | 22 |
| Total | 527 | 566 |

The bin RAM is a fixed cost. A bin is 12 bits in both variants, exactly
three DPR16X4, and each DPR16X4 takes four RAM and two RAMW sites. The
read-modify-write logic is about one LUT a map bit and two a count bit for
each buffer, which is the least this form allows, because the buffer that
fills and the buffer that is swept change places at every window switch. In
B the sweep costs more, because it sums eight layer bits a bank.

nextpnr 0.11.1 adds a CCU2C at the start and one at the end of every carry
chain, four sites a chain. The column has five chains (the edge sum and one
threshold sum a bank), so a 4-bit threshold sum takes three CCU2C of its own
and two added ones, ten sites.

The kept registers of the column (buffer state, layer bit, threshold,
enable, and each bank's parity and rows) take flip-flops only, and no LUT
was found duplicated by them. Keep stood in the way of sharing in one place:
banks 1 and 2 always address the same row group, but each muxed its own kept
row registers.

The edge row held 14 to 16 LUTs that only inverted product bits in front of
the carry chain, because the difference `base - product` maps to an
inverter LUT a bit. The engine's last edge had the same form.

## Changes

1. Commit 13ef6f5. The column multiplier takes the negated factor
   `-(k * C1)`, so the edge is the sum `{base, 0} + {product, round}`, where
   `round` is set when any product bit below `BASE_SHIFT` is set. Both forms
   give the row `floor((base * 2^s - r * k * C1) / 2^(s+8))`. A script
   compared them for every radius, 45 bases and every edge of both variants
   and found no difference. The engine's last edge takes the same form.
2. Commit 3c1b4d3. Each buffer address is selected by parity ahead of its
   register, from the next fill row and the next closed row (with the
   borrow in bank 3). The parity mux leaves the read-modify-write path, the
   bank 3 borrow register goes, and banks 1 and 2 share one mux for each
   address while keeping their own registers.

A scratch testbench (not committed) ran every column of both variants, the
changed column beside the column of b637147, with random values on every
input in every cycle for 20,000 cycles, and compared every output in every
cycle. It found no difference. A planted fault (bit 0 of the bank 3 borrow
held at zero) gave 6,774 differing column cycles in 3,000 cycles.

`make tb-test JOBS=1` on commit 3c1b4d3 gave "115 passed, 2 xfailed in
1212.79s"; the two expected failures are the listed misses.

## Results

The units were measured with `flow/unit_utilisation.py` at b637147 and at
3c1b4d3. The following table gives the packed TRELLIS_COMB and TRELLIS_FF of
every unit before and after. The carry, DP16KD and MULT18X18D counts did not
change outside the engine and the column.

| Unit | A before | A after | B before | B after | FF A before / after | FF B before / after |
|---|---|---|---|---|---|---|
| link_receiver | 1,373 | 1,373 | 1,373 | 1,373 | 1,089 / 1,089 | 1,089 / 1,089 |
| link_receiver, link 5 | 2,135 | 2,135 | 2,135 | 2,135 | 1,136 / 1,136 | 1,136 / 1,136 |
| link_reader | 86 | 86 | 84 | 84 | 71 / 71 | 71 / 71 |
| stub_router | 1,756 | 1,764 | 1,350 | 1,350 | 1,668 / 1,668 | 1,626 / 1,626 |
| ht_engine | 10,144 | 9,719 | 16,021 | 15,364 | 3,503 / 3,423 | 4,975 / 4,855 |
| ht_column (column 0) | 527 | 502 | 567 | 541 | 233 / 228 | 233 / 228 |
| ht_walker | 1,369 | 1,369 | 1,811 | 1,811 | 520 / 520 | 612 / 612 |
| engine_queue | 2 | 2 | 2 | 2 | 0 / 0 | 0 / 0 |
| candidate_merger | 1,802 | 1,802 | 1,208 | 1,208 | 779 / 779 | 727 / 727 |
| link_transmitter | 527 | 527 | 527 | 527 | 176 / 176 | 176 / 176 |
| spy_sram | 1,556 | 1,556 | 1,550 | 1,550 | 1,446 / 1,446 | 1,446 / 1,446 |
| register_file | 1,180 | 1,180 | 1,176 | 1,176 | 1,261 / 1,261 | 1,259 / 1,259 |
| slot_timing | 197 | 197 | 197 | 197 | 102 / 102 | 102 / 102 |
| board_clocks | 2 | 2 | 2 | 2 | 0 / 0 | 0 / 0 |
| clock_monitor | 244 | 244 | 244 | 244 | 117 / 117 | 117 / 117 |
| reset_sync | 3 | 3 | 3 | 3 | 2 / 2 | 2 / 2 |

The whole image was packed with `make pack-check` at b637147 and with the
RTL of 3c1b4d3. The following table gives the device figures.

| Variant | TRELLIS_COMB before / after | TRELLIS_FF before / after |
|---|---|---|
| A | 77,155 (92 %) / 74,721 (89 %) | 33,960 / 33,480 |
| B | 79,659 (95 %) / 77,176 (92 %) | 32,728 / 32,248 |

The full image recovers 2,434 (A) and 2,483 (B) sites, somewhat fewer than
the engines alone suggest; the difference was not traced. The stub router of A moved by 8 sites with unchanged RTL. Every unit reads
the whole source list, and the cause of the difference was not traced.

The engine was placed and routed alone with `make ooc OOC_TOP=ht_engine
OOC_FREQ=93 SEED=1` in both variants, before (b637147, with the `VARIANT`
setting of 072bd54 in the flow) and after (3c1b4d3). The following table
gives the figures.

| Engine, seed 1 | TRELLIS_COMB before / after | Fmax before / after (MHz) |
|---|---|---|
| A | 10,144 / 9,719 | 98.83 / 104.47 |
| B | 16,021 / 15,364 | 91.09 / 98.81 |

Before the changes B missed on the walker's OR of the list words after the
list RAM, the path named at the end of the walker section of
`2026-12-21-units-out-of-context.md`:

    clk     93.00     91.09    -0.23  FAIL  no figure  --freq
    clk-to-q    5.05  g_column[15].u_column.u_list.DOB17

After them the limit of B is a column's `list_drop` through the drop sum to
`drop_list` (10.12 ns):

    clk     93.00     98.81    +0.63  pass  no figure  --freq

The changes do not touch the list word path, so the B figure still depends
on where that OR is placed.

Before commit 072bd54 `make ooc VARIANT=B` built the A engine, because the
target set no parameter. It now sets `VARIANT` on a module that declares it.

## Tried and Dropped

The threshold carry written out in LUTs (commit 3141cef, reverted in
c5c3e0f) removes four of the five carry chains of a column. Out of context
column 3 drops from 503 to 469 sites in A and from 540 to 518 in B, and the
engine from 9,719 to 9,262 (A) and from 15,364 to 14,581 (B), about 2,740
and 3,130 sites over the device. The scratch testbench found no
difference in either variant. A met 93 MHz (107.25 MHz), but B routed at
91.95 MHz on seed 1, limited again by the walker's list word OR:

    clk     93.00     91.95    -0.12  FAIL  no figure  --freq
    clk-to-q    5.05  g_column[12].u_column.u_list.DOB12

Seeds 2 and 3 of the same netlist met 93 MHz (97.84 and 93.62 MHz). The
change can return once that path has margin.

Folding the engine enable into the threshold room (a disabled engine gets
room 0, which no popcount carries out of) saved 5 sites a column in B and
was equal in every two-state cycle, but B seed 1 reached 92.69 MHz, and a
four-state simulation gives unknown candidates during reset where the
enable masked them. It was not committed.

## Open Proposals

- The walker's list word OR limits B out of context on two of the three
  netlists run here. It has to gain margin before the threshold change can
  land.
- nextpnr adds four sites to every carry chain. The router (82 chains in
  B, 101 in A), the spy (34) and the walker (11) hold many short chains that
  could be written out in LUTs where their compares are narrow.
- The walker's `list_select` is inverted in every column for the list RAM
  reset, one LUT a column. A select of the opposite sense from the walker
  would fold the inverter into its mux.

## Not Done or Checked

Only seed 1 of the engine was placed out of context for the committed
changes, and hold was not checked. `make tb-test` ran on the RTL of
3c1b4d3, not on the reverted threshold change. The long set, the rate
runs, the coverage run, the kept-copy check and the full-size flow were not
run. `make lint` (3 passed) and `make flow-test` (67 passed) ran on
17c75bb.
