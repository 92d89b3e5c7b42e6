# Release 2.0: Bend Filter, Sign-off and Release Checks

Release 2.0 adds the bend filter of specification section 14 to both
variants: a 64 x 4 side store beside every engine queue, a window table in
one DP16KD an engine with two banks, per-layer ring boundaries, a per-slot
sample at the end of ``c`` = 58, a window compare in every column and the
drop cause bend in the trailer word and ``DROP_BEND``. The shell fixes found
by the sign-off of release 1.5 are in the same release: receiver flip-flops
without an enable or set/reset of their own, a hold stage in the register
file's counter pass, the merger's waiting-record check after a core reset,
and an engine sweep that finds no candidates in a buffer filled before a
core reset or a phase restart.

## Sites

The filter needs about 1,600 TRELLIS_COMB sites in B, which already filled
95 % of the device. The columns were made smaller first, without changing
any output bit (`runs/2026-12-24-column-area.md`): the negated edge factor
and the bin RAM address mux ahead of its register recovered 2,434 sites in
A and 2,483 in B. A also writes the sweep threshold carry out in LUTs
(about 2,700 sites), which B does not, because in B it cost the engine its
out-of-context margin.

Each unit was synthesized alone and packed with `make unit-utilisation`
(`flow/unit_utilisation.py`). The following table gives the TRELLIS_COMB
sites before the column work (b637147), after it (3c1b4d3) and with the
filter and the shell fixes (d49c945).

| Unit | A b637147 | A 3c1b4d3 | A d49c945 | B b637147 | B 3c1b4d3 | B d49c945 |
|---|---|---|---|---|---|---|
| link_receiver | 1,373 | 1,373 | 1,508 | 1,373 | 1,373 | 1,508 |
| link_receiver, link 5 | 2,135 | 2,135 | 2,288 | 2,135 | 2,135 | 2,288 |
| link_reader | 86 | 86 | 86 | 84 | 84 | 84 |
| stub_router | 1,756 | 1,764 | 1,460 | 1,350 | 1,350 | 1,346 |
| ht_engine | 10,144 | 9,719 | 9,639 | 16,021 | 15,364 | 15,745 |
| ht_column (column 0) | 527 | 502 | 471 | 567 | 541 | 541 |
| ht_walker | 1,369 | 1,369 | 1,369 | 1,811 | 1,811 | 1,811 |
| engine_queue | 2 | 2 | 42 | 2 | 2 | 42 |
| candidate_merger | 1,802 | 1,802 | 1,891 | 1,208 | 1,208 | 1,263 |
| link_transmitter | 527 | 527 | 554 | 527 | 527 | 554 |
| spy_sram | 1,556 | 1,556 | 1,556 | 1,550 | 1,550 | 1,550 |
| register_file | 1,180 | 1,180 | 1,444 | 1,176 | 1,176 | 1,440 |
| slot_timing | 197 | 197 | 197 | 197 | 197 | 197 |
| clock_monitor | 244 | 244 | 244 | 244 | 244 | 244 |

The filter adds to each engine its side stores (40 sites a queue, 240 an
engine), the table read, the slot sample and the count, and to each column
one gate. In B the engine grows from 15,364 to 15,745 sites, 381 an engine
or 16 a column, 2.9 % of a column of 541 sites. In A the engine would grow
from 9,719 to about 10,180 with the chain form of the threshold carry (the
LUT form saves 34 sites a column, 544 an engine, measured on column 3), 461
an engine or 29 a column, 5.8 % of a column of 502 sites. Both are under
the tenth that the requirements allow. The register file grows by 264
sites (bend registers, boundaries, ``DROP_BEND`` and the counter pass's
hold stage), and each receiver by 135 to 153 sites, the LUTs in front of
its status flip-flops. The stub router of A packs 304 sites smaller with
only the bend bus added; the cause was not traced.

## Placement

The first placements with the filter stopped in HeAP's legalisation. With
the flow's per-cell limit of 0 (no limit) a run of commit 16045f2 printed
nothing after "Running main analytical placer" for 25 minutes in both
variants. The trials below ran with nextpnr's own per-cell limit, so that a
cell without a site ends the run with its name:

    ERROR: Unable to find legal placement for cell
    'g_engine[0].u_engine.g_column[14].u_column.row_low_LUT4_Z_5' of type
    'TRELLIS_COMB' after 6571021 attempts, check constraints and utilisation.

Each trial placed one seed of A alone. "Rule" is the shell regions' new
rule that leaves a set of at most four LUT-less flip-flops with one clock,
enable and set/reset free.

| A rectangles | Rule | LUT sites | Seeds | Result |
|---|---|---|---|---|
| 46 columns (release 1.5) | no | 93 % | 5 | engine 0 column LUT without a site |
| 56 columns, overlap 23 x 11 | no | 93 % | 5 | after iteration 1, receiver 1's read reset synchronizer stage without a site |
| 56 columns, overlap 23 x 11 | no | 93 % | 1 | placed; core 58.97 MHz by the placer's estimate, not routed |
| 56 columns, overlap 23 x 11 | yes | 93 % | 5 | engine 3 column LUT without a site |
| 64 columns, overlap 35 x 19 | yes | 93 % | 5, 2, 4 | engine 0 column LUT without a site |
| 64 columns, overlap 35 x 19 | yes | 90 % | 5, 2 | engine 0 column LUT without a site |
| 56 columns, overlap 23 x 11 | yes | 90 % | 5, 2, 1, 3 | engine 0 column LUT without a site |
| 64 columns, engine 0 without a rectangle | yes | 90 % | 5, 2 | legalised (iterations 6 and 9 reached) |
| no engine rectangles | yes | 90 % | 5, 2 | legalised (iteration 13 reached) |

B seed 6 of commit 2ce8448 (95 %, B's rectangles unchanged, no rule) left
HeAP and reached the router in 46 minutes. Engine 0's rectangle of A lies in
the corner that holds receivers 0 and 1 and the left end of the spy's
rectangle, and the link readers and the router's link ports, which have no
rectangle, settle there as well. The sign-off therefore runs with engine 0
of A free, the other five A rectangles at 64 columns, and the rule in both
variants (commit 0cdaed2).

The device figures of the sign-off netlists (nextpnr, commit d49c945) are
75,474 TRELLIS_COMB sites in A (90 %) and 79,887 in B (95 %), from 77,155
and 79,659 at release 1.5.

## Sign-off

`make signoff PNR_TIMEOUT=7200` ran in a clean clone of commit d49c945,
eight runs side by side, with the committed seeds A 5 and B 6 unchanged
from release 1.5.

The result is "signoff A: FAIL (committed seed FAIL, other seeds passing:
none)" and "signoff B: FAIL (committed seed FAIL, other seeds passing: 1)".
Five runs left HeAP and all five timed out in router1 except B seed 1,
which routed and met every clock, hold and crossing. Three runs never left
HeAP's legalisation (the flow's per-cell limit of 0 makes such a stop
endless). The following table gives each run with the router's state at
the time-out (arcs still to route, from router1's progress lines).

| Run | Placement (placer's core estimate) | Router1 at the end | Result |
|---|---|---|---|
| A 5 (committed) | legalised, 66.73 MHz | 57,280 arcs left after 5,542 s | timed out |
| A 1 | legalised, 62.52 MHz | 8,221 arcs left after 5,718 s | timed out |
| A 2 | legalised, 71.62 MHz | 96,319 arcs left after 5,971 s | timed out |
| A 4 | stopped after HeAP iteration 1 | not reached | timed out |
| B 6 (committed) | legalised, 66.37 MHz | 13,758 arcs left after 5,726 s | timed out |
| B 1 | legalised, 67.33 MHz | routed in 3,236 s | pass |
| B 4 | stopped before HeAP iteration 1 | not reached | timed out |
| B 2 | stopped before HeAP iteration 1 | not reached | timed out |

B seed 1 gives the following figures (routed static timing with the clock
uncertainty, `build/signoff_B.txt`):

    core_clk        70.14    82.78    0.50    0.10    +1.68    +0.20  pass
    link_word_clk[2] 120.25  133.08    0.50    0.10    +0.30    +0.29  pass
    tx_bit_clk      240.50   380.81    0.50    0.10    +1.03    +0.10  pass
    routed_sta: 15 clocks, worst setup +0.303 ns ($glbnet$link_word_clk[2]),
    worst hold +0.099 ns (tx_bit_clk), 0 setup and 0 hold endpoints failing,
    0 crossings failing: PASS

Its core reaches 79.49 MHz after the 0.50 ns setup uncertainty, and every
one of the 20 crossing rows passes. Router1 needed 3,236 s there, against
1,668 to 2,084 s on every routed seed of release 1.4, and the five runs that
reached the router were routing at 15 to 27 arcs a second in their last
hour. With placement taking about 1,600 s, the 7,200 s limit leaves router1
about 5,600 s, which A 1 and B 6 missed by a few hundred seconds at that
rate. The cause of the slower routing was not traced. The bend filter adds
the window fan-out to every column, the 88-bit boundary bus and the table
write bus from the register file to every engine, and the bend bus from the
router to every queue, and A's engine rectangles are larger and engine 0
has none. The next runs need a longer limit (about four hours) or less
congestion, and the stalled legalisations of A 4, B 2 and B 4 need the
legaliser's log (`--debug-placer`) to find their cells.

The placements of the committed seeds are pictured in
`2026-12-24-release-2.0-A-placement.png` (A, seed 5) and
`2026-12-24-release-2.0-B-placement.png` (B, seed 6), drawn from the
placement that each run wrote before routing, with the rectangles outlined
and the cells of each rectangle and engine in their colour.

## Release Checks

`python3 flow/release.py --build build --pack A=5 --pack B=6` ran in a
clean clone of commit d34075b with `JOBS=5`, through a make wrapper that
held the sign-off part until the sign-off clone's run had ended and then
copied its results. The two commits differ only in
`model/release_frames.py` and the planted-bug table.

The summary ends with "release: FAIL, 5 of 11 parts failed or missing":

```
Part           Result   Time (s)  Detail
checkout       pass            0  commit d34075b, clean
test           pass         1005  4 passed in 0.02s
tb-long        pass          916  113 passed, 16 xfailed in 915.24s (0:15:15)
four-state     pass            0  test_icarus_four_state passed in 88 s
rate-runs      pass         1030  none
coverage       FAIL         1092  exit 2, waiver rtl/ht_engine.v 167-167 matches no missed line
netlist-smoke  FAIL         1780  exit 2, generate.py: error: argument --case: invalid choice: 'bad_expectation' (choose ...
check-copies   pass            5  check_copies: pass, 115 kept copies of build/B/avarua_ht.json carry no name of another ...
signoff        FAIL         1098  exit -15, shell_regions: engine_5        13670 cells  DP16KD 23/78  MULT18X18D 16/26  T...
pack-A         FAIL            0  seed 5 has no complete run, so nothing to pack
pack-B         FAIL            0  seed 6 has no complete run, so nothing to pack
```

The sign-off row is a re-run inside the release clone, which started the
timed-out seeds again under the default limit of 15,600 s and was stopped by
hand; the tables above are the sign-off clone's. The netlist smoke part
failed on two faults of its own script (the spoiled-expectation run asked for
a case named after its label, and the block-form reports of the two runs
were counted twice); `smoke` and `bend_netlist` passed on both netlists.
Commit e4b17d6 fixes the script; its run was not finished when this record
was written.

The coverage part failed on stale waivers: the merger and engine changes
had moved three waived lines (candidate_merger.v 108 to 109, ht_engine.v
159 and 167 to 172 and 180), and the check fails a waiver that matches no
missed line. Commit f0ee073 moves the three waivers and changes nothing
else; `make coverage` in a clean clone of it gave 2,147 of 2,177 RTL lines
(98.6 %), every missed group waived, "problems: none".

The rate runs (2,000 slots a run, seed 1) passed all twelve: every frame
equal to the model's and one frame a slot at 100 ticks. With the filter off
every count and the `trunc` fractions equal those of release 1.4 (A 7.45,
3.41 and 40.62 %, B 25.01, 14.52 and 55.24 %). With the filter on the
uniform noise of these cases loses almost every stub of the outer layers
to an empty window, and one to five candidates are left in 2,000 slots.

`make mutants MUTANT_JOBS=2` at commit d34075b planted nine faults (fault 9
is equivalent and not planted) and caught all nine in 470 s.
