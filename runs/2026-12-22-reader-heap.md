# FIFO Head in Flops, Link Readers and the Placer, 2026-12-21 to 12-22

The routed runs of commit 975a44b missed the core clock (55.62 MHz in A,
56.68 MHz in B, `2026-12-21-full-static.md`). The worst path of both ran
through one loop: the receive FIFO's block RAM output (5.05 ns clock to
output), the router's header check and pop, and back across the die to the
FIFO's read address and valid flag. The routed static timing of the same
netlist (`flow/routed_sta.py`, A seed 5) listed 108 failing core
endpoints, and its ten worst were all in that loop:

    path 1: slack -3.213 ns, start g_receiver[3].u_receiver.u_fifo.memory.0.0.DOB6,
            end g_receiver[3].u_receiver.u_fifo.head_valid_TRELLIS_FF_Q.DI
    data 17.470 ns = 7.668 logic + 9.802 routing

## Fix

Commit aec586e keeps the FIFO head and the entry behind it in flops and
fetches one entry ahead, so a pop only enables those flops and selects the
next memory address. The header check, the pop and the stage-1 flops of
each link move into a `link_reader` beside its FIFO, fed by the router's
schedule one cycle ahead from the next slot phase. The cycle behaviour at
the pins is unchanged: `make tb-test` passed 44 of 44 on that commit, and
64 of 64 with the reset and limit cases (commit 08e7854).

## Placement

The static placer, which had placed commit 975a44b on seeds 5 and 6, did
not finish its final strict legalisation on any run of the new netlists.
Each run printed the line below and then used one core without output
until it was stopped after 13 to 35 minutes.

    Info: Strict legalising 66348 cells...

| Commit | Variant and seeds | Change | Result |
|---|---|---|---|
| aec586e | A 5, B 6; engine regions on and off | readers inside the receiver regions | four runs stopped in legalisation |
| 18d24cc | A 5, B 6 with engine regions; A 1, B 1 without | a carry chain takes one region or none | four runs stopped in legalisation |
| 0034f41 | A 2, B 2 with engine regions | readers left free | two runs stopped in legalisation |
| 9983e74 | A 5 1 2 4, B 6 1 2 4 | as above | eight runs stopped in legalisation |
| 764f1be | A 5 1 2 4, B 6 1 2 4 | receiver rectangles 26 columns wide | eight runs stopped in legalisation |

HeAP on the same netlists named the cells it could not place, which the
static placer never does:

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1052$CCU2_COMB0'
    ERROR: Unable to find legal placement for cell
        'g_receiver[0].u_receiver.g_lane[0].u_taps.load_n_LUT4_C_Z_LUT4_Z'

The first was the root of a spy compare chain whose cells synthesis had
named after a reader net, so that part of the chain was constrained to
receiver 3 and its root to no region (fixed in 18d24cc). The second was a
lane's tap-control LUT and its flip-flop in receiver 0. Every flip-flop of a
tile must share its clock and set/reset net, and a receiver holds flip-flops
of three clocks and many set/reset nets, so the 20-column rectangles ran out
of tiles for some of them. With 26 columns (764f1be) HeAP legalises in every
iteration. The static placer's legaliser cannot rip up a clustered cell and
has no exit for a cell it cannot place, so the flow now uses HeAP by default
(aa221a1).

The engine regions (`CORE_REGIONS=1`) were never compared at full size,
because every run with them was among the stopped ones.

## Sign-off runs with HeAP

`make pnr` ran the eight sign-off seeds of `flow/seeds.mk` side by side on
the netlists of commit 405063d (RTL of 9983e74 less comments), with
`PLACER=heap`, `ROUTER=router1` and the regions of 764f1be. Every run
legalised and passed its annealing refinement; none finished routing within
the session. The following table gives the estimates that nextpnr printed
after placement, the wire length after refinement, and the state of router1
at 02:20 on 2026-12-22, when the runs were left to the end of the session.

| Variant | Seed | Core estimate | Transmit word estimate | Wire after refinement | Arcs still queued | Router time (s) |
|---|---|---|---|---|---|---|
| A | 5 | 48.42 MHz | 113.26 MHz | 703,074 | 150,297 of 332,515 | 2,958 |
| A | 1 | 48.15 MHz | 99.00 MHz | 759,200 | 198,757 | 3,195 |
| A | 2 | 52.40 MHz | 109.73 MHz | 741,700 | 236,010 | 2,465 |
| A | 4 | 56.37 MHz | 97.63 MHz | 747,791 | 183,332 | 3,302 |
| B | 6 | 57.93 MHz | 108.89 MHz | 678,281 | 157,016 | 2,622 |
| B | 1 | 50.56 MHz | 127.63 MHz | 724,057 | 216,304 | 2,606 |
| B | 2 | 56.43 MHz | 106.41 MHz | 740,053 | 235,982 | 2,807 |
| B | 4 | 53.61 MHz | 99.63 MHz | 753,290 | 249,456 | 2,450 |

The estimates are for the placement before routing and are not routed
figures, so they decide nothing by themselves. The static placements of commit 975a44b needed about 600,000
units of wire after refinement and routed in 3,784 and 4,556 s; the HeAP
placements need a fifth more, and router1 had left half or more of its arcs
queued after 2,500 to 3,300 s, so it meets more congestion. The transmit
word clock, met at 129 to 138 MHz in the routed runs of 975a44b, is
estimated below 120.24 MHz on six seeds; its new logic (the page toggles of
the stale-page fix) and the longer HeAP wires are the candidates, and no
routed path has shown which.

Not checked in this session: any routed timing of the new netlist, the
routed crossing checks, the PLL LR reference at full size, the engine
regions, and the bitstreams.
