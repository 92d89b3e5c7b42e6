# Both Variants at Full Size with the Static Placer, 2026-12-21

The runs below placed and routed both variants on the LFE5U-85F-7BG554 with
the real constraints (`constraints/avarua_ht.lpf`), the shell regions
(`constraints/shell_regions.py`) and no allow-fail or allow-unconstrained
option. They follow the runs of `2026-12-21-full-A.md` and
`2026-12-21-full-B.md`, whose routing did not converge.

## Netlists

The following table gives the packed size of the netlists that were run.
TRELLIS_COMB includes the four RAM-mode LUTs of every TRELLIS_DPR16X4 and the
two LUT sites that its write port (TRELLIS_RAMW, one a PFU) blocks.
The earlier records compared the RAM-mode LUTs with the number of RAMW sites
and gave 97 to 98 % for them; distributed RAM in fact takes 24 % of the
RAMW sites.

| Commit | Variant | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 6cc4d50 | A | 74,913 (89.6 %) | 27,075 | 2,586 | 190 | 108 |
| 6cc4d50 | B | 77,377 (92.5 %) | 25,727 | 2,556 | 172 | 108 |
| c8030d7 | A | 73,893 (88.3 %) | 28,547 | 2,580 | 190 | 108 |
| c8030d7 | B | 76,575 (91.6 %) | 27,379 | 2,556 | 172 | 108 |
| 975a44b | A | 74,585 (89.2 %) | 28,603 | 2,664 | 187 | 108 |
| 975a44b | B | 77,253 (92.4 %) | 27,435 | 2,640 | 169 | 108 |

Commit 6cc4d50 synthesizes with `synth_ecp5 -nowidelut` (LUT4 of A from
54,412 to 49,003, with almost no change in TRELLIS_COMB) and puts both
transmitters into one region. Commit c8030d7 adds the smaller walker and the
column-local copies described below, and commit 975a44b the clock fix of
the router1 section.

## Placement

Variant A failed to legalise with the shell regions because synthesis had
merged the identical frame-address logic of the two transmitters, so one
LUT and the flip-flop it drives belonged to two different regions. With one
region for both transmitters, A legalises with HeAP and with the static
placer.

The static placer finishes in both variants on most seeds. It spends about
700 iterations at a COMB overlap of 14 to 15 % with a rising penalty, and
then legalises:

    Info: iter=682 steplen=1.918020 a=343.456055 penalty=[137.91, ...]
    Info: overlap: COMB=15.3%, FF=1.4%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 66658 cells...
    Info: HPWL after legalise: 742749.000000 (delta: 197190.750000)

The earlier records stopped it at that stage after 25 minutes and took it
for stalled. Static placement and annealing take about 25 minutes, and the
result needs much less wire than HeAP on the same netlist:

| Variant, netlist 6cc4d50 | Placer, seed | Wire length after annealing |
|---|---|---|
| B | HeAP, regions, seed 1 | 770,759 |
| B | HeAP, no regions, seed 2 | 750,735 (iteration 5) |
| B | static, regions, seed 3 | 563,102 |
| A | HeAP, regions, seed 1 | 669,887 |
| A | static, regions, seed 3 | 611,552 |

## Router2 and the congestion maps

Router2 did not converge on any of these placements. The following table
gives the overused wires at the best iteration and at the last one.

| Netlist | Variant, placer, seed | Best | Last |
|---|---|---|---|
| 6cc4d50 | A, HeAP, regions, 1 | 20,166 (it. 8) | 20,429 (it. 11) |
| 6cc4d50 | A, HeAP, no regions, 2 | 29,940 (it. 8) | 31,100 (it. 10) |
| 6cc4d50 | A, HeAP, `--no-tmdriv`, 5 | 29,487 (it. 6) | 29,496 (it. 7) |
| 6cc4d50 | A, static, 3 | 15,321 (it. 12) | 18,461 (it. 17) |
| 6cc4d50 | B, HeAP, regions, 1 | 49,873 (it. 5) | 50,035 (it. 6) |
| 6cc4d50 | B, HeAP, no regions, 2 | 28,164 (it. 8) | 28,664 (it. 10) |
| 6cc4d50 | B, static, 3 | 11,187 (it. 11) | 12,935 (it. 18) |
| c8030d7 | A, static, 3 | 8,222 (it. 17) | 11,965 (it. 22) |
| c8030d7 | B, static, 3 | 4,494 (it. 18) | 12,121 (it. 33) |

`--router2-heatmap` on B (6cc4d50, static, seed 3) showed where the overuse
sat. After two iterations the most congested nets were the gather of
`closed_data` from every column into the walker, the read-modify-write
logic inside the columns, each column's fill parity (one register driving
every bank), the engine-wide layer bit and threshold, and the bin RAM
outputs. After eleven iterations the rest was concentrated in one area of
about 45 by 40 tiles below the spy region, where the router, the queues, the
walkers and the spy and frame-buffer buses meet.

Commit c8030d7 gives every column its own registered copy of the layer bit,
the threshold and the engine enable, and every bank its own copy of the fill
parity, which costs flip-flops only. The best overuse fell from 11,187 to
4,494 (B) and from 15,321 to 8,222 (A). The post-placement estimate of the
core clock rose from 45.7 to 57.7 MHz (B) and to 49.4 MHz (A).

A narrower gather (each column handing the walker only the 14 bits of the
fetched row, 640 to 224 wires an engine in A and 1,056 to 336 in B) was
built and passed the short testbench set, but costs about 2,100 more
TRELLIS_COMB in each variant, so it was not taken.

## Router1 and the unrouted clocks

Router1 (`make pnr PLACER=static ROUTER=router1`, the defaults of
`flow/flow.mk`) finished on the static placements where router2 had not:

| Netlist | Variant, seed | Router1 time | Result |
|---|---|---|---|
| 6cc4d50 | B, 3 | 4,622 s | routing complete; post-route check failed |
| 6cc4d50 | A, 3 | stopped after 4,925 s | 40,505 arcs left, falling slowly |
| c8030d7 | B, 3 | 2,342 s | routing complete; post-route check failed |
| c8030d7 | A, 3 | 2,560 s | routing complete; post-route check failed |

nextpnr reported success, but `flow/post_route_checks.py` found loads
without routing on five clock nets:

    post_route_checks: 406327 arcs checked, 35362 errors
    22204 $glbnet$core_clk CLK, 10224 $glbnet$core_clk WCK, 300 EBR clocks,
    726 $glbnet$sram_clk_int, 625 each on link_word_clk[0], [4] and [5]

The log shows why. Thirteen clocks were promoted, but only eight were
routed onto global networks:

    Info:     routing clock net $glbnet$g_receiver[1]...bit_clk using global 0
    ...
    Info:     routing clock net $glbnet$link_word_clk[2] using global 7

nextpnr 0.11.1 routes a clock with block RAM or multiplier loads only on
global networks 0 to 7, serves the smallest clocks first, and skips a clock
silently when those eight are taken. The general router leaves the skipped
nets alone. Nine clocks of the design drive block RAM, and the four
flip-flop-only clocks had taken networks 0 to 3. A test design of 13 clocks
(8 with block RAM, 5 without) reproduced it: without buffers three block
RAM clocks were skipped, and with DCCA buffers in the RTL on the five other
clocks all 13 were routed, the five on networks 8 to 12.

Commit 975a44b moves link 5's match history and crossing FIFO (64 entries)
into distributed RAM and buffers the five flip-flop-only clocks with DCCAs
in the RTL (review finding R20, pinout section 2.4). It packs to 74,585
TRELLIS_COMB in A and 77,253 in B.

The routed timing of these runs, with the five clocks unrouted, is given
below for reference. nextpnr does not include the clock network in these
figures, so they are not valid for the five clocks named above.

| Clock (MHz) | Required | A, c8030d7 | B, c8030d7 |
|---|---|---|---|
| core | 70.14 | 61.74 | 61.56 |
| transmit word | 120.25 | 151.26 | 144.70 |
| transmit bit | 240.50 | 324.89 | 320.00 |
| receive word, links 0 to 5 | 120.25 | 133.1 to 152.9 | 133.9 to 146.1 |
| receive bit, links 1 and 3 | 240.50 | 547.95, 420.34 | 656.60, 506.07 |
| SRAM | 100.20 | 117.10 | 113.52 |
| monitor | 31.00 | 193.24 | 111.20 |

The core clock misses in both variants on the same path, which is not in
the engines: the unregistered output of receiver 3's FIFO block RAM
(5.05 ns clock-to-out) goes through the router's slot-number compare and
its pop decision back into the FIFO's read address and valid flag, 16.2 ns
in all, of which about 8 ns is routing.

## Full routing of variant B, commit 975a44b

With the clock fix, nextpnr put the eight block RAM clocks on global
networks 0 to 7 and the five others on 8 to 12:

    Info:     routing clock net $glbnet$core_clk using global 7
    Info:     routing clock net tx_bit_clk using global 8
    ...
    Info:     routing clock net g_receiver[1]...g_pll.bit_clk using global 12

Six runs were started (`make pnr VARIANT=A|B SEED=3|5|6 PLACER=static
ROUTER=router1`). The static placer of A seeds 3 and 6 and B seed 5 was
still in its final strict legalisation after 30 minutes and was stopped, and
B seed 3 was stopped in router1 with 64,015 arcs left after 4,473 s.
Variant B seed 6 placed and routed completely:

    Info: Routing complete.
    Info: Router1 time 3783.60s
    post_route_checks: 411377 arcs checked, 0 errors
    ERROR: Max frequency for clock '$glbnet$core_clk': 56.68 MHz (FAIL at 70.14 MHz)

The picture is `2026-12-21-full-static-B-placement.png` (shell regions in
colour, other logic grey). The following table gives the routed result.

| Clock | Required (MHz) | Achieved (MHz) | Setup |
|---|---|---|---|
| core | 70.14 | 56.68 | fail |
| SRAM | 100.20 | 106.48 | pass |
| transmit word | 120.25 | 129.17 | pass |
| transmit bit | 240.50 | 318.57 | pass |
| receive word, links 0 to 5 | 120.25 | 149.79, 133.51, 148.52, 141.42, 132.64, 144.30 | pass |
| receive bit, links 1 and 3 | 240.50 | 471.03, 485.67 | pass |
| monitor | 31.00 | 238.32 | pass |
| bunch reference | 40.08 | 661.38 | pass |

Resources: 77,253 of 83,640 TRELLIS_COMB (92 %), 27,435 TRELLIS_FF,
2,640 TRELLIS_RAMW, 169 of 208 DP16KD, 108 of 156 MULT18X18D, 13 DCCA.
nextpnr printed no hold violation. nextpnr 0.11.1 prints a hold count only
when it is above zero, so this is the only hold evidence. The 240/120 MHz
transfers, read from the log because `flow/timing_summary.py` rejects a log
with an error line, are 3.94 ns (link 1, bit to word), 3.66 ns (link 3),
2.16 and 1.80 ns (word to bit) and 1.43 ns (transmit word to bit), all below
4.16 ns. The skew between the two PLL outputs is not included. The
configuration packs: `ecppack --compress` wrote a 1,830,904-byte bitstream
in 6 s, which is not committed.

The core clock misses by 19 %. Its worst path runs from the slot phase
register through the router's schedule decode into the read address of
link 5's new distributed-RAM FIFO, 17.64 ns, of which 15.11 ns is routing:
the router sits far from the receiver on the right edge. In the runs before
the fix, the worst path was the same loop through receiver 3's block RAM
FIFO (16.2 ns). Registering the FIFO head, so that the router's pop decision
no longer reaches a RAM read address in the same cycle, is the next step.

## Full routing of variant A, commit 975a44b

Variant A seed 5 placed and routed completely:

    Info: Routing complete.
    Info: Router1 time 4555.70s
    post_route_checks: 400648 arcs checked, 0 errors
    ERROR: Max frequency for clock '$glbnet$core_clk': 55.62 MHz (FAIL at 70.14 MHz)

The picture is `2026-12-21-full-static-A-placement.png`. The following
table gives the routed result.

| Clock | Required (MHz) | Achieved (MHz) | Setup |
|---|---|---|---|
| core | 70.14 | 55.62 | fail |
| SRAM | 100.20 | 128.75 | pass |
| transmit word | 120.25 | 138.18 | pass |
| transmit bit | 240.50 | 338.41 | pass |
| receive word, links 0 to 5 | 120.25 | 146.65, 142.11, 139.78, 140.75, 135.57, 135.56 | pass |
| receive bit, links 1 and 3 | 240.50 | 510.73, 481.46 | pass |
| monitor | 31.00 | 109.60 | pass |
| bunch reference | 40.08 | 663.57 | pass |

Resources: 74,585 TRELLIS_COMB (89 %), 28,603 TRELLIS_FF, 2,664
TRELLIS_RAMW, 187 DP16KD, 108 MULT18X18D, 13 DCCA. No hold violation was
printed. The 240/120 MHz transfers take 3.28 and 3.19 ns (bit to word,
links 1 and 3), 2.15 and 1.80 ns (word to bit) and 1.65 ns (transmit word
to bit). `ecppack --compress` wrote a 1,860,696-byte bitstream, which is not
committed. The worst core path is the block RAM FIFO loop of receiver 2
(5.05 ns clock-to-out, 2.88 ns logic, 10.07 ns routing, 17.98 ns in all).

## Not checked

Hold rests on nextpnr 0.11.1 printing no violation; it prints a count only
when it is above zero, and it does not include the clock network. In the
runs of commit c8030d7 five clocks had no routing, so their figures say
nothing for those clocks, and their transfer delays and bitstreams were not
checked. `flow/timing_summary.py` was not run on the routed runs, because it
rejects a log with an error line and a timing failure is one; the figures
above were read from the logs. Only one seed of each variant was routed on
commit 975a44b, and no bitstream was loaded into a device.
