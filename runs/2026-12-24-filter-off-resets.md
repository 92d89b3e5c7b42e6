# Filter-off Reset Runs and Manual Tap, 2026-12-24

The filter-off runs of `core_reset`, `transmit_reset`, `sram_reset` and
`core_reset_first` failed in both variants because the testbench's SPI
setup ran into the scripted soft resets. The design took every write within
three core cycles of its 48th SCLK edge. The testbench now finishes its setup
before any scripted transaction and fails a reset write that lands late, and
the eight runs pass as normal tests of `make tb-long`. The same runs also
measured what a manual tap write does to its link, which the control
interface datasheet (section 3.2) now states.

## Cause

The setup was an `ID` read and three configuration writes from 8 us on, and
a filter-off case added a fifth transaction, the `BEND_CONTROL` write. The
soft reset, pin action and warm-up processes start only after the setup, so
with the filter off they started at 32.75 us instead of 27.80 us. The
warm-up read of `LINK_STATUS` was due at 28.38 us and then held the port
until 37.70 us, and each reset write waited behind it. The lines below come
from a scratch copy of the testbench at commit 07dfc25 with `$display` lines
on the SPI transactions and on the register file's bus (not committed),
variant A.

    transmit_reset, filter on
    TRACE 28383833 ps: SPI R 0005 data 00000000: chip select falls
    TRACE 34173055 ps: SPI W 0001 data 00000002: chip select falls
    TRACE 38964926 ps: core edge, register file bus_write 0001 data 00000002, core slot 30 c = 12

    transmit_reset, filter off
    TRACE 27800000 ps: SPI W 000d data 00000000: chip select falls
    TRACE 32591960 ps: core edge, register file bus_write 000d data 00000000, core slot 23 c = 6
    TRACE 32750000 ps: SPI R 0005 data 00000000: chip select falls
    TRACE 37700000 ps: SPI W 0001 data 00000002: chip select falls
    TRACE 42486455 ps: core edge, register file bus_write 0001 data 00000002, core slot 34 c = 7

The transmit reset therefore started in slot 34 at `c` = 7 instead of slot
30 at `c` = 12, 3,527 ns late, and its release 2,190 ns late, so frames went
out where the model expected the transmitter in reset. In `core_reset` the
reset write (due at 32.38 us) won the port from the warm-up read at
32.75 us, so the read found every link down in the core reset:

    TRACE 37539208 ps: core edge, register file bus_write 0001 data 00000001, core slot 28 c = 38
    TRACE 37567723 ps: link_up 000000
    FAIL 42650000 ps: links not up at the end of the warm-up: link_up 000000, required 111111

The `BEND_CONTROL` write itself reached the register file 42 ns (three core
cycles) after its 48th edge, as the datasheet gives. The filter-on run of
`core_reset` had the same fault on a smaller scale: its reset write waited
957 ns behind the warm-up read, which the model's masks covered.

## Fix

The setup now starts 0.5 us after `status[0]` shows both PLLs locked (the
register file leaves reset at 3.31 us) and holds the three or four writes
alone. It ends at 18.64 us, or about 23.6 us with the filter off. `ID` is
read at the end of the case. The warm-up read ends before the first scripted
transaction and is moved earlier where the two would meet, and a read that
cannot start in time fails. A soft reset write that takes effect more than
1 ns after its event time fails. Two new cases show both checks failing on
a spoiled `core_reset` (`test_late_reset_write_fails`, the write 4,500 ns
late, and `test_warmup_read_without_room_fails`). The change is in
`tb/avarua_tb.v` alone, so no netlist changes.

The runs before and after the fix are given below (`python3 -m pytest -q
-n 3 -m long -k "core_reset or transmit_reset or sram_reset"
tests/test_bend_filter.py --runxfail`). Before the fix all eight failed,
and the table gives the counts of A.

| Run, filter off | Before, A (07dfc25) | After, A and B (27e2e0c) |
|---|---|---|
| `core_reset` | 65 passed, 7 failed | 72 passed, 0 failed |
| `transmit_reset` | 58 passed, 12 failed | 66 passed, 0 failed |
| `sram_reset` | 143 passed, 2 failed | 143 passed, 0 failed |
| `core_reset_first` | 80 passed, 12 failed | 90 passed, 0 failed |

The counts after the fix equal those of the filter-on runs. With the fix
the trace copy shows the filter-off writes where the case means them, the
transmit reset at exactly the core edge of the filter-on run above:

    core_reset, filter off
    TRACE 23424579 ps: core edge, register file bus_write 000d data 00000000, core slot 12 c = 56
    TRACE 37168519 ps: core edge, register file bus_write 0001 data 00000001, core slot 28 c = 12

    transmit_reset, filter off
    TRACE 38964926 ps: core edge, register file bus_write 0001 data 00000002, core slot 30 c = 12
    TRACE 45252351 ps: core edge, register file bus_write 0001 data 00000000, core slot 37 c = 12

The testbench sets of commit 27e2e0c were run with three workers
(`VERILATOR_JOBS=3`). The results are given below.

| Set | Command | Result |
|---|---|---|
| tb-test | the files of `make tb-test` | 141 passed, 2 expected failures (`manual_tap`), 8 min 10 s |
| tb-long | the files of `make tb-long` | 121 passed, 8 expected failures (the marker phase cases), 20 min 32 s |

Commit 019d2ae only labels a process and drops an unused register of the
testbench. On it the eight runs gave 10 passed (with the two
`bend_core_reset_long` runs that `-k` also selects) in 4 min 20 s, and
`python3 -m pytest -q -n 3 -m "not long" tests/test_top.py
tests/test_resets_limits.py tests/test_bend_filter.py` gave 98 passed and 2
expected failures (`manual_tap`) in 5 min 28 s.

## Manual Tap

The `manual_tap` case was run in a scratch copy of commit 27e2e0c with
trace lines on link 2's receiver, its link reader and the link counters,
and with a plusarg for the inside tap. The write lands at slot 30, `c` =
19, while the router reads slot 30. The results of A are given below. B
gave the same lines and counts for the tap 41 write, and the other writes
were run in A only.

| Inside tap write | Tap settled after | Link 2 incomplete | Other links |
|---|---|---|---|
| 41 (from 104 to 108, reload and 41 steps) | 1.06 us | slots 30, 31, 32 | complete |
| 100 (4 to 8 steps down, one eye) | 0.22 us | slots 30, 31 | complete |
| 104 (lane 0 only, 4 steps) | 0.12 us | slots 30, 31 | complete |
| 127 after 0 (127 steps up, second write) | 3.19 us | down before the write (slot 45), first frame slot 51 | complete |

Between the inside and the outside write (15 slots), `LINK_INCOMPLETE` of
link 2 rose by 3 and `LINK_FRAMES` by 12, and every other link counted 15
frames. No `LINK_CRC_ERRORS` or `LINK_OVERFLOWS` count was seen in any run.
The lines of the tap 41 run show the sequence:

    TRACE 39064729 ps: core edge, register file bus_write 0030 data 00010029, core slot 30 c = 19
    TRACE 39113991 ps: link 2 lane_trained 0000 taps 108 104 104 104
    TRACE 39150270 ps: core link_up 111011, core slot 30 c = 25
    TRACE 40170213 ps: link 2 lane_trained 1111 taps 41 41 41 41
    TRACE 40561101 ps: link 2 lane_locked 1111 positions 81 81 81 81
    TRACE 41475950 ps: link 2 FIFO write type 1 word bc2bc1bc1bcc

Slot 30 had arrived complete but was still being read when `link_up` fell,
slot 31 arrived while the tap moved, and slot 32 carried the header that
completed the lock. The move within one eye lost slots as well, so the loss
comes from the lanes dropping their lock while the tap moves and not from
the bit edge. The datasheet bound of seven slots is derived from the
127-step move and was not reached by a link that was up, because tap 0,
the only start of such a move, lies outside the eye of link 2.

## Not Checked

The writes of taps 100, 104 and 127 were run in A only. The `manual_tap`
case still checks that link 2 stays up, so it stays a listed miss until it
is rewritten from the datasheet. `make mutants` and the sign-off were not
run, because the RTL did not change. The trace copies of the testbench are
not committed.
