# Router1 Run Time of the Release 2.0 Netlists, 2026-12-24

Router1 took 3,039 to 12,290 s on the routed seeds of commit a1e9ac3,
against 1,668 to 2,084 s at release 1.4. Two causes were found. The 2.0
netlist makes the router repeat more arcs, most of them on long or
engine-wide nets, and the wall time of one run depends strongly on the
load of the shared machine. Commit 051e207 gives the columns their own
copies of the three engine-wide nets that were re-routed most. It did not
cut the router's work, and B seed 6 of its netlist stopped in HeAP's
legalisation, so commit 051e207 is reverted (section 4).

## 1. Method

Every placement below was routed again from the routed JSON of its run,
with the ROUTING attributes removed and `nextpnr-ecp5 --no-pack
--no-place`. The JSON keeps the router setting of the run, so a router2 run
needs `"router": "router2"` in its settings as well as `--router router2`.
Such a run of A seed 5 routed the same 350,079 arcs and followed the
original progress lines to within a few per cent. Three kinds of figure
were taken:

- general wire use by tile and unit of the final routing
  (`flow/route_usage.py`),
- router1's route attempts and nodes visited by net, counted from
  `--debug-router` output as it streamed (`flow/router_churn.py`; the
  A seed 5 window below was counted by its first form, which kept the same
  counts),
- router2's congestion maps (`--router2-heatmap`) of the first iterations.

Release 1.4 (commit d725fe2) was rebuilt in its own clone and B seed 6 was
placed and routed by its own flow. It gave the same core figure as the
release 1.4 record (73.96 MHz), so placement and routing were those of
that record.

## 2. Cause

Router1 routes every arc from the source wire of its net and, when it rips
up a wire, puts back every arc that runs through it. An arc of a long or
wide net therefore costs a long search each time, and a rip-up near the
driver of a net of several hundred loads puts many arcs back at once. In a
window of the first 187,872 arcs of A seed 5 the 300 costliest nets (0.2 %
of the nets) took 63 % of the 178 million nodes visited. The router's stub
bus to the engine queues (`stub_data`, 216 nets spanning the die) took 29 %
alone, and the list index of the columns (`index_5`) 9 %. The nets routed
most often for their arc count were engine-wide. The following table gives
the first of them.

| Net | Loads | Routed in the window |
|---|---|---|
| `g_engine[0].u_engine.fill_parity_ahead` | 474 | 1,437 |
| `g_engine[3].u_engine.fill_parity_ahead` | 474 | 943 |
| `u_registers.boundary[0]_LUT4_A_D[1]` (register decode to both die edges) | 190 | 648 |
| `g_engine[4].u_engine.fill_parity_ahead` | 474 | 910 |
| `g_engine[3].u_engine.sweep_read` | 128 | 506 |
| `g_engine[0].u_engine.index_5[2]` | 64 | 423 |
| `g_engine[0].u_engine.threshold_room_ahead[2]` | 96 | 433 |

The fill parity became such a net with the column area work (commit
3c1b4d3), which moved the bank address select ahead of the address
registers. Its loads rose from 126 to 702 an engine in B and to 474 in A.
Engine 0 of A has no rectangle, and its nets spread furthest (the parity
net over 46 by 46 tiles, against 31 to 37 by 40 to 44 in the other
engines), so they lead the table.

Release 1.4 and release 2.0 were compared on B seed 6, both placed and
routed by the flow of their commit. The following table gives the figures
of the final routing.

| Figure | Release 1.4 (d725fe2) | Release 2.0 (a1e9ac3) |
|---|---|---|
| Arcs | 349,250 | 360,993 |
| Route attempts (router1 iterations) | 775,104 | 1,047,228 |
| Attempts an arc | 2.22 | 2.90 |
| General wires in use | 472,194 (62.8 %) | 484,665 (64.5 %) |
| Tiles at 75 % of their wires or more | 3,643 | 4,337 |
| Tiles at 90 % or more | 215 | 483 |
| Router1 time | 1,771 s (release 1.4), 3,137 s (rebuilt here) | 6,826 s |

The netlist asks for 3.4 % more arcs and 2.6 % more wires, but twice as
many tiles are nearly full, and the router repeats 35 % more arcs. The
nets that grew most are engine-wide or cross the die: `sweep_in_step`
(new, 3,035 wires), the column gate (`line_valid_2`, 2,423), the fill
parity (1,603 to 3,740), the bank addresses (+3,075), `bend_boundaries`
(1,838), `stub_bend` (1,380) and the register decode of the bend registers
(`u_registers.boundary`, 914, and `bend_refused`, 665).

Router2's maps on the same placements place the overuse in the engines.
At iteration 1 A seed 5 has 120,093 overused wires and B seed 6 121,670.
After seven iterations 80 % of A's overuse is on engine nets, led by the
walker gather (`closed_data`), the bank addresses and the bin RAM outputs,
and 43 % of it lies within three rows of a block RAM row, on 29 % of the
tiles. Neither run converged. A was stopped at iteration 7 with 24,144
overused wires, and B rose again after iteration 10 (26,855) to 30,804 at
iteration 12, where it was stopped.

The rebuilt release 1.4 run took 3,137 s for the same 775,104 attempts
that took 1,771 s in its release record. The load average of the machine
was 25 on 15 cores during the run. Wall times of router1 on this machine
can therefore differ by a factor of almost two for the same work, and a
comparison is only fair between runs that route side by side.

## 3. Fix

Commit 051e207 changes the engine and the column only:

- every column loads its own copy of the fill parity from the engine's next
  value, with the engine's power-up value, and its four banks' address
  selects load that copy,
- every column registers the sweep read flag from the engine's next value,
  which holds the core reset,
- the engine keeps one copy of `index_5` for each group of four columns.

Each copy has the same input and the same initial or reset value as the
register it replaces, so every output bit is unchanged. The copies are
kept by the column's existing `keep` block. In the netlists the parity net
falls from 474 (A) and 702 (B) loads to 29 to 39 a column, the read flag
from 128 and 192 to 8 a column, and each index bit from 64 to 16. A packs
to 75,392 TRELLIS_COMB (82 fewer) and 35,300 TRELLIS_FF (324 more), B to
79,899 (12 more) and 33,836 (344 more).

## 4. Effect

The new netlists were placed and routed by the full flow
(`make pnr VARIANT=A SEED=5 PNR_TIMEOUT=15600`, and B), one core each. The
release placements of the same seeds were routed again beside them as
controls, so that both saw the same load. A control started about 20
minutes after its fix run. The following table gives the results.

| Run | Arcs | Route attempts | Router1 | Core, nextpnr |
|---|---|---|---|---|
| A 5, release (a1e9ac3) | 350,079 | 926,779 | 8,747 s | 76.93 MHz |
| A 5, control beside the fix | 350,079 | not finished | stopped by hand with 40,329 arcs left after 8,083 s | - |
| A 5, fix (051e207) | 350,266 | 932,721 | 8,962 s | 77.94 MHz |
| B 6, fix (051e207) | - | - | stopped by hand after 48 minutes in HeAP's first iteration, no line logged | - |
| B 1, release (a1e9ac3) | 360,926 | 909,913 | 3,039 s | 82.78 MHz |
| B 1, control beside the fix | 360,926 | 924,058 | 4,442 s | - |
| B 1, fix (051e207) | 361,385 | not finished | stopped by hand with 7,586 arcs left after 5,615 s | - |

The fix repeats as many arcs as the release netlist (A 5: 2.66 attempts an
arc, against 2.65), so the columns' copies did not remove the rip-ups,
which move to the other long nets of the engines. A 5 was ahead of its
control at every equal router time from 1,000 s on, for example

    control  Info:     752000 |  ... |     52520| ...  7000 s
    fix      Info:     774000 |  ... |     46900| ...  7000 s

but B 1 fell behind its control from 1,500 s on and ran past the control's
whole time (4,442 s) with 32,529 arcs left. With the two seeds pointing in
opposite directions, the differences are within what the load changes
between two runs, and they do not justify the change. B seed 6 of the new
netlist stopped as B seeds 2 and 4 of the release netlist do (README known
issue 2), and the committed seed must place, so commit 051e207 is reverted.
The analysis scripts stay.

Router1 on A seed 5 stays above 7,200 s on this machine. The aim of every
routed seed under 7,200 s was not reached.

## 5. Checks and Open Points

`make tb-test JOBS=1` passed (139 passed, 2 expected failures, the manual
tap cases), with `tests/test_lint.py`, `tests/test_bend_window.py` and
`flow/check_copies.py` on both netlists (125 kept copies in A, 115 in B).
`make tb-long`, the rate runs, coverage, the netlist smoke test, the engine
out of context and the routed static timing were not run on the new
netlists. The A 5 control and the B 1 fix run were stopped by hand at the
end of the session. The window counts of router1 were taken on A seed 5 of
release 2.0 only, not on release 1.4 nor on the fix netlists. No region
change was tried, so the part of A's overlapping engine rectangles was not
measured.

The largest single consumer of router1's search is the stub bus from the
router to every engine queue (29 % of the nodes visited in the window),
which has been in the design since release 1.0. A copy of its last register
for each engine, placed in the engine rectangle, would shorten every one of
its arcs without changing the latency, at about 1,080 flip-flops in A. It
was not built.
