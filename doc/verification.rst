=====================================
avarua-ht Top-Level Verification
=====================================

1. Design
=========

The top-level testbench (``tb/avarua_tb.v``) drives module ``avarua_ht`` at
its pins and checks every output frame against the reference model. It runs
in Verilator 5.046 (``--binary --timing``) for the regression and in Icarus 13
(``-g2012``) for the four-state run. The ECP5 primitives that the RTL
instantiates are replaced by behavioural models in ``tb/primitives/``, and the
spy SRAM by ``tb/sram_model.v``. The variant is chosen with the parameter
``VARIANT`` and the case folder with the plusarg ``+case=<folder>``.

A case folder is written by ``model/generate.py`` and completed by
``model/run_model.py``. The testbench reads its stimulus and expectations,
writes ``captured_words.hex`` and ``result.txt`` into the same folder, and
ends with the line ``N passed, M failed``. The exit status is nonzero on any
failure, on a missing or malformed case file and on a time-out.

The testbench is built from the units listed in the following table.

========================  ===========================================================
Unit                      Function
========================  ===========================================================
Case reader               ``case.txt``, the stimulus and expectation hex files
Bunch clock and marker    40.08 MHz, marker one tick a slot, two ticks at slot 0
Link senders (x6)         forwarded clock and four DDR lanes a link, drift and skew
SPI controller            48-bit mode 0 transactions at 10 MHz, register setup
Soft reset scheduler      ``CONTROL`` writes timed to the case's events
Output capture (x2)       deserializer on the forwarded clock, frame search by SYNC
Frame checker             expect flags 0 to 4, field-level mismatch report
Latency checker           first stub word in to output header out
Unknown-value monitor     X or Z on any control output after reset
Pin action script         timed SPI writes and reads, ``reset_n`` pulses
Link watch                ``status[1]`` around every link outage
Spy and register checker  spy readout, register map, counters (section 3.6)
Schedule flag check       ``SCHEDULE_STATUS`` and ``SCHEDULE_FAULTS`` at the end of
                          every case (section 3.7)
Release probe             tx_cycle at which the transmitter leaves reset (3.8)
Tap actions               ``LINK_TAP_CONTROL`` writes and tap readback (3.9)
Aimed register writes     writes of ``register_writes.txt`` at a core cycle (2.5)
Write probe               core cycle at which the register file takes each write (2.5)
Bend register check       ``BEND_STATUS`` and ``DROP_BEND`` at the end of every case
                          (3.10)
Held register monitor     spy registers read without a synchronizer, still during
                          each SRAM write (3.13)
========================  ===========================================================

The regression build defines ``AVARUA_PROBES``, which adds the release probe,
the write probe, the held spy register monitor and the forced schedule flags.
They reach into the RTL hierarchy, so the rate runs, the netlist smoke test
and the Icarus run build without them, and a case that needs them stops
there with an error.

2. Stimulus
===========

2.1 Clocks and Slot Marker
--------------------------

The bunch clock has a period of 24.950 ns and drives both reference pins,
``bunch_clk`` and ``bunch_clk_tx``. Slot index -2 starts at bunch tick
400, so the marker runs two slots before the first case slot. The marker is
driven 0.5 ns after the bunch edge, as from a board register, and is high for
one tick, or for two when the slot number (``first_slot`` + index, modulo
256) is 0. A reference loss event stops the bunch clock and the marker. The
clock restarts on its original grid, so slot times do not move.

The plusarg ``+marker_offset_ps=N`` moves every marker edge to N ps from its
bunch clock edge, and a negative N makes the marker lead the edge. The links,
the SPI actions and every expected time stay on the bunch clock, so a marker
captured one word cycle early or late shows as a latency of 100 ticks less or
more 8.3 ns. The testbench's PLL model has no insertion delay, so the ends of
the marker window of the interface datasheet (section 7.4) are driven as
-3.0 and +3.0 ns.

The marker alone can also be moved in whole ticks, with the links left in
place. With ``+marker_move_slot=s`` and ``+marker_move_ticks=m`` every marker
from that of slot index s on comes m ticks later (earlier when m is
negative), and ``+marker_absent=a`` leaves out the markers of the a slots
from s before the moved ones start. A move later by up to 16 ticks or
earlier by one tick keeps the input frames inside the acceptance window of
the new marker. With ``+marker_extra_slot=s``, ``+marker_extra_slots=n``
and ``+marker_extra_ticks=t`` (default 18) an extra one-tick marker is sent
t ticks into each of the n slots from index s, beside the regular one.

2.2 Input Links
---------------

Every link sends its words from the marker edge of each slot. Bit k of a
link is sent at the nominal time plus a drift that follows a sine of 120 to
270 ps amplitude and 17 to 44 us period, different for every link, so the
link rate wanders by up to about 100 ppm while staying locked to the bunch
clock on average. The forwarded clock rises on even bits, and the data are
edge aligned with it. Each lane adds a fixed skew between -160 and +160 ps.
The extra delay of ``stim_control.hex`` is added to the data lanes only and
is ramped linearly across the slot from the value of the slot before.

The link modes of ``stim_control.hex`` are applied as follows.

====  ================================================================
Mode  Link behaviour in the slot
====  ================================================================
0     frame words of ``stim_words.hex`` from the marker edge
1     idle words
2     no forwarded clock, lanes low
3     frame shifted by LATE ticks, the words pushed out of the slot
      replacing the first words of the next slot
4     stream sent AHEAD ticks early (bits [15:8]), one word a tick, so
      the frames of later slots move into this one
====  ================================================================

2.3 Register Setup and Soft Resets
----------------------------------

Reset is released 2 us after the start. The testbench waits for
``status[0]`` (both PLLs locked) and 0.5 us more, by which time the register
file has left reset, and then writes ``THRESHOLD``, ``ENGINE_ENABLE`` and
``LINK_ENABLE`` from ``case.txt``. A case with ``bend_enable 0`` then writes
``BEND_CONTROL`` as 0 (bank 0, filter off). With the filter on the reset
value already holds bank 0 and the filter on, and the register is not
written. The setup ends about 19 us after the start, or 24 us with the
filter off, well before the first scripted action of any case. ``ID`` is
read and checked at the end of the case, with the bend registers. The eye
scan of every link runs by itself, because the warm-up of 24 slots covers
the at most 22 slots of training and alignment (specification section 3.5).

A core, transmit, SRAM or receiver reset event sets its bit of ``CONTROL``
and clears it again. Each write is started 4.75 us before the event time, so
that its 48th clock edge falls on the event. The port carries one
transaction at a time, so a write held up by another transaction would
reset another cycle than the case means. A write that takes effect more
than 1 ns after its event time therefore fails.

At the end of the warm-up the testbench reads ``LINK_STATUS`` and fails if an
enabled link that is not dead at that time is not up. The read is started
4.95 us before the marker of the first data slot, or earlier where it would
otherwise still hold the port when the first scripted transaction (a soft
reset write or an SPI pin action) is due, so that it delays none of them.
A read that would start late, after the setup, fails. In ``core_reset`` the read is
moved 0.96 us earlier and in the receiver reset cases 2.75 us.

A transmit reset event that also has bit 11 set is an aimed release. Its set
write takes effect 200 ns after the marker of its slot as usual, but the
release write is timed so that the transmitter leaves reset at ``tx_cycle``
74 + bits [15:12] of the end slot (section 3.8).

2.4 Pin Action Script
---------------------

``stim_access.txt`` lists further actions at the pins, one a line, each at a
time given as a slot index and an offset in ps from its marker. The file must
exist, and a line that cannot be read stops the run. An action that starts
more than 1 ns after its time fails, because it would test another cycle.
The operations are listed in the following table.

=========  ===================================================================
Operation  Action
=========  ===================================================================
W          SPI write whose chip select falls at the given time
R          SPI read, compared with the expected value under a mask
B          ``reset_n`` low for the given number of ns, ending on its own
K          read of a ``LINK_OVERFLOWS`` register, compared at the end of the
           run with the frames that went out and arrived incomplete (3.5)
T          ``LINK_TAP_CONTROL`` write of the link in the address field: 0
           returns to the scan, 1 sets a tap inside the eye and 2 one outside
           it, each followed by a ``LINK_LANE_TAPS`` read (3.9)
C          read of a link counter, compared at the end of the run with the
           model's counts and the frames of the manual tap (3.9)
=========  ===================================================================

2.5 Aimed Register Writes
-------------------------

``register_writes.txt`` must exist in every case folder, and it may hold no
write. Each line gives a slot index, a core cycle ``c`` (0 to 62), an address
and the data, all but the first two in hex, and the register must hold the
new value from that cycle of that slot on. The writes must come in time
order, at least 400 core cycles apart. A line that cannot be read, or a write
closer than that to the one before, stops the run.

A write takes effect at the 48th rising edge of ``spi_sclk``, which the port
acts on at the third core clock edge after it reaches the pin (two
synchronizer flops, then the port's own register), and the register takes
the data at the fourth. The testbench therefore places the 48th edge 3.5 core
cycles before the aimed cycle, half a cycle from either neighbour. The core
cycles are counted from the latest rising edge of the core clock that started
``c`` = 0 with a valid slot number, taken up two slots before the
transaction, so the aim holds in every core phase and through a core reset.
A case with a write needs the probes, and stops without them.

The write probe takes the register file's bus write at each falling edge of
the core clock and the slot phase just after the next rising edge. A write
fails its case when it started more than 1 ns late, when the probe saw no
write with its address and data, when it landed in another cycle of the
count, or when the slot timing was valid and gave another slot number or
``c``. The plusarg ``+register_write_skew_ps=N`` moves every write by N ps,
for the check that must fail. A write is placed from slot index warm-up +
12 on, so that it stays clear of the configuration writes and the link
status read at the end of the warm-up. The first write of the bend cases is
there.

3. Checks
=========

3.1 Output Capture
------------------

Each output lane is sampled half a bit (1.04 ns) after every edge of its
forwarded clock. A frame starts where all four lanes show SYNC in the same
12-bit window, and 36 words are collected from there. The next header is
expected 432 bits later, and the search starts again when it is not found.
A header in place of word 35, which follows an early phase restart, is kept
as that word and also starts the next frame.
A frame is assigned to the slot index whose marker came ``latency_ticks`` + 1
ticks before its header, rounded to the nearest slot. A second frame assigned
to the same slot index and output link fails that slot.

3.2 Frame Flags
---------------

Each output frame of a slot index is checked on both links according to
``expect_flags.hex``. The following table gives the rules.

====  ====================================================================
Flag  Frame accepted when
====  ====================================================================
0     all 36 words equal ``expect_words.hex``
1     a well-formed not-ready frame: header not ready, no records, idle
      record slots, word 33 zero, incomplete mask 0x3F, CRC error mask
      0, trailer not ready, correct CRC, word 35 idle
2     as flag 0, or a well-formed not-ready frame, or a frame with the
      trailer not-ready bit set and a correct CRC
3     not checked
4     as flag 0 except the trailer CRC and the incomplete bits of the
      links in ``expect_mask.hex``, and the captured CRC recomputes
5     no frame, and at least 200 rising edges of the forwarded clock in
      the frame time (216 in a slot), because the transmitter is in reset
6     as flag 0, 1 or 5, whichever ``expect_release.txt`` gives for the
      ``tx_cycle`` at which the transmit reset was released (3.8)
====  ====================================================================

A missing frame fails unless the flag is 3. The first four mismatching words
of a frame are reported with the fields that differ, as captured/expected
pairs (for example ``row 42/48``). A frame counts as one check whatever the
number of mismatching words.

3.3 Latency
-----------

For every captured frame that is checked, the latency runs from the first
bit of stub word 1 of that slot at the input pins (the earliest lane of the
links sending the slot on time) to the first header bit at the output pins.
It must equal ``latency_ticks`` x 24.950 ns within one bit time, 2.08 ns. The
input side includes the link drift and lane skew of section 2.2.

3.4 Unknown Values
------------------

From 8 us after the start, every change of ``status``, ``spi_miso``,
``tx_clk``, ``tx_data`` and the SRAM clock and control outputs is checked for
X or Z. The SRAM address and data are left out, because they are don't-care
while the SRAM is deselected, and the SRAM model checks the address of every
command it accepts. Protocol errors that the SRAM model counts after this
time fail the run. Only the Icarus run can show unknown values, because
Verilator has two states.

3.5 Link Outages and Overflow Counts
------------------------------------

For every receiver reset and every dead-link run, ``status[1]`` (every link
up) must fall within 1 us of the reset write or 2.1 us of the last clock
edge, because the monitor detects a stopped clock within 2 us. It must rise
again before the marker of the release slot plus 25, the retraining allowance
of the model, and stay high until then. The first frame whose marker follows
the rise must show the link complete on both output links, which tests that
the write side of the FIFO takes the first aligned header.

A K line of the pin action script reads ``LINK_OVERFLOWS`` of one link at a
time when no overflow event is in flight. For the slots of its range the
testbench counts the frames that the sender put out (on time or ahead) and
that arrived with the link incomplete. That count must equal the register,
so every frame that lost words was counted once, and every frame that lost
none was read complete. The case also states whether an overflow must or must
not have occurred.

3.6 Spy, Registers and Counters
-------------------------------

These checks run only when their plusarg is given, and ``model/run_model.py``
writes their expectations into every case folder. ``expect_spy.txt`` holds
each written word of every captured slot of flag 0 (section 4.2 of the
interface datasheet), and ``expect_counts.hex`` holds the increment of each
of the 30 counters by slot, or ``fff`` where the model cannot say (warm-up
and flags 1 to 3). Slots after the case carry no header on any link, so the
testbench takes every link as incomplete there. The checks are listed in the
following table.

======================  ==========================================================
Plusarg                 Check
======================  ==========================================================
``+spy_check``          SRAM read during a capture, freeze during the last
                        captured slot, readout of every expected event
``+sram_reset_check``   with ``+spy_check``, an SRAM soft reset with a read
                        pending instead of the read during a capture
``+counter_check``      counters against the model, clear swept across a pass
``+register_check``     chip reset, reset values, unlisted addresses, write
                        and read back of every writable field
======================  ==========================================================

For the spy check the testbench writes ``SRAM_ADDRESS`` 2.5 us after the
marker of the first expected event, while the writer stores its stubs, and
polls ``SRAM_DATA_HIGH``. When that event is full, the first poll must find
the read not yet valid, because the spy writer goes first. The read must be
valid by the first access sampled more than 5.33 us after the request, and
it must return the word that the frozen SRAM holds there. It then sets
``SPY_CONTROL.freeze`` 1 us after the marker of the last expected event. The
next ``SPY_STATUS`` read must show ``busy`` without ``frozen``, and
``frozen`` must be set by the first read sampled 7.2 us after the request.
Two capture slots later the write pointer must not have moved. After the
frames are checked, the event blocks are found by their headers below the
write pointer and every predicted word is read with ``auto_increment``, the
high half first. The block at the write pointer must not hold the next
captured slot, and clearing ``freeze`` must clear ``frozen`` at once.
Capture then resumes, and a core reset is held for one transaction from
2.5 us after the marker of a later captured slot. Three capture slots later
the spy is frozen again. No block may hold a valid event of the reset slot,
and the next event must be in the block after the event of eight slots
before it, which shows that the write pointer was kept.

With ``+sram_reset_check`` the SRAM domain is held in reset from 3 us after
the marker of the second expected event for about 15 us. Two addresses are
written during the reset, so the first read is still pending when the second
is requested. The read must stay invalid during the reset and complete after
the release with the word of the second address, and every event whose
capture overlaps the reset must be missing from the SRAM.

A counter is compared with the sum of the increments of the slots whose
pass falls between its clear and the read. The pass of slot index s is taken
to read counter k from 194 + k to 236 + k core cycles after the marker of s,
which allows for the core phase and for a pass of event counts running
first. ``SPY_EVENTS`` counts a captured slot from 3 to 8 us after its marker.
A slot whose window holds the clear or the read may count or not, and a
window that holds a slot of unknown counts fails. ``CLEAR_COUNTERS`` is
written 2.85 us after the marker of the first data slot, and all 30 counters
are read after the last one. The spy is then disabled to keep passes of
event counts out of the way, and ``CLEAR_COUNTERS`` is written at eight
points from 188 to 230 core cycles after the marker of one slot, around the
pass of its end entry. ``SLOTS_PROCESSED`` is read between two passes of the
counter, and so is ``LINK_INCOMPLETE`` of link 5. The sweep must show the
slot kept at one point and lost at another, and at one point lost in
``SLOTS_PROCESSED`` but kept in ``LINK_INCOMPLETE`` of link 5, which the pass
reads 29 cycles later. Last, ``PHASE_ERRORS`` is cleared and one marker
is sent in the middle of a slot. It is out of phase and the next regular
marker is in phase, so the counter must read 1.

3.7 Schedule Flags
------------------

Every case ends by reading ``SCHEDULE_STATUS`` and then ``SCHEDULE_FAULTS``
after all its other checks, and fails unless both are zero. The read is the
last action of the testbench, so the rate runs and the netlist smoke test,
which run the same testbench, make it too, and the pytest driver fails a
case whose output lacks its line. A case with ``+register_check`` also reads
both before it pulses ``reset_n``.

No stimulus raises a flag in a correct design (specification section 10.6),
so ``+schedule_fault_check`` forces each flag at its source for
one core cycle: ``queue_overrun`` of engine 0, ``record_late`` of the merger
and ``readout_late`` of engine 1. The sequence is given in the following
table. Each status read follows its flag by 1 us, and each count read by the
5 us of one transaction more.

======================================  ===========================================
Step                                    Expected
======================================  ===========================================
before any flag                         status 0, count 0
``queue_overrun``                       status 0x1, again two slots later; count 1
write of ``SCHEDULE_STATUS``            status 0, count 1
``record_late`` and ``readout_late``    status 0x6, count 2
in the same cycle
``CLEAR_COUNTERS``                      status 0, count 0
``readout_late``                        count 1
write of ``SCHEDULE_FAULTS``            count 0, status 0x4
``queue_overrun``, left set             status 0x1 and count 1 at the end
======================================  ===========================================

3.8 Transmit Release
--------------------

The release probe watches the transmitter of output link 0 and takes the
release cycle as the ``tx_cycle`` of the first word cycle in which its reset
input is low. The frame whose header follows the release (header at
``tx_cycle`` 87) is that of the end slot minus 2. The model flags it 6, and
the testbench replaces the flag with the outcome that ``expect_release.txt``
gives for the cycle seen. It writes ``release_outcome.txt``, from which
``model/compare.py`` takes the same outcome.

The release write reaches the transmitter through the SPI synchronizer, the
register file and the transmit reset synchronizer, so a release can land only
on the tx_cycles that follow a core clock edge, about 63 of the 108 in one
core phase. The first release is aimed with an assumed delay of 80 ns, and
each later one is corrected by the error of the one before. The four core
phases (``+pll_phase``) together must reach every cycle from 78 to 82.

3.9 Manual Tap
--------------

A tap adds 25 ps to the data lanes alone, and the input models replace a
sample within 150 ps of its clock edge, so the eye of each lane follows
from its skew (section 2.2). A tap inside the eye is the middle of the taps
that put all four lanes of the link inside their first eye (41 for link 2),
and a tap outside it the middle of those that put all four within 150 ps of
the clock edge (1 for link 2). Each manual write is followed 2.5 us after it
takes effect by a ``LINK_LANE_TAPS`` read, which must show the tap on every
lane.

A manual tap write retrains the link (interface datasheet, section 3.2).
With the tap inside the eye the link must be incomplete on both output
links in one to seven consecutive slots, starting with the slot of the
write, and complete in the rest of those seven. The test gives those seven
slots flag 4 with the link in the mask, and the case sends the link without
stubs there, so every other field of their frames is compared with the
model. Every other frame must be exact. ``status[1]`` must fall within 1 us
of the write and be high from 1 us after the marker of the first complete
slot until the tap outside the eye. The spy is disabled at the first data
slot, and ``LINK_FRAMES``, ``LINK_CRC_ERRORS`` and ``LINK_INCOMPLETE`` of the
link and ``LINK_INCOMPLETE`` of the other five links are read 50 core cycles
after a marker (C lines), once before the write and once after the seven
slots. A read there sees the passes of the slots up to three before its
own (section 5.3). Each rise must equal the model's increments of those
slots, with each incomplete slot of the retrain counted in
``LINK_INCOMPLETE`` alone.

With the tap outside the eye the link must be incomplete on both
output links in every slot from the one after the write to the one of the
return to the scan, the other links must stay exact, and ``status[1]`` must
fall within three slots and 1 us. After the return the link watch of
section 3.5 applies, with the scan write as the release.

The register check pulses ``reset_n`` after the frames are checked. The
counters are read first and must be zero, except ``NOT_READY_0`` and
``NOT_READY_1``, which count one not-ready frame a slot from the release.
Every other register must hold its reset value, or zero in its unused bits
where the datasheet gives none. ``BEND_STATUS`` is checked without
``in_use``, which follows the latest sample and has no reset value. Fourteen
unlisted addresses must read zero, among them 0x001E, 0x0070, 0x0080, 0x4000
and 0x7FFF, and writes to 0x0082 and 0x4002 must
leave ``THRESHOLD`` alone. Each writable register is written with all ones
and with zero and read back, read-only registers must ignore writes, and a
write to a counter and ``CLEAR_COUNTERS`` must clear it.

3.10 Bend Filter Registers
--------------------------

Every case ends by reading ``BEND_STATUS`` and ``DROP_BEND``, just before the
schedule flags, and compares them with ``expect_bend.txt`` from the model (a
line ``bend_status`` with the value in hex and a line ``drop_bend`` in
decimal). A missing or unreadable file stops the run. The drop bend field of
each trailer is compared as a part of the frame. The counter and register
checks (``+counter_check``, ``+register_check``) clear ``DROP_BEND`` during
the case, so there only ``BEND_STATUS`` is compared, and a ``NOTE`` line says
so.

3.11 Spy Header at a Core Reset
-------------------------------

With ``+spy_header_slot=N`` the testbench sets ``CONTROL.CORE`` so that the
spy's core reset takes hold ``+spy_header_lead_ns`` (default 40) before the
header write of the event of capture slot N, and clears it with the next
transaction. The case carries the same track in every slot, so every event
has the same size, and the header of N is expected as long after its marker
as the header of N - 8, which is seen at the SRAM pins first. The 48th edge
of the write is placed 85 ns ahead of the aimed time, the delay from the
edge to the first core clock edge of the spy's reset in core phase 0. A
probe takes that edge, and the run fails when the reset took hold more than
20 ns from its aim or outside 0 to 80 ns before the expected header write.
``test_spy_reset_aim_fails`` aims the reset 500 ns ahead and must fail
there.

Every header write with the valid marker is taken at the SRAM pins, as the
SRAM model takes it, with its block and slot. ``SPY_EVENTS`` is read
1.5 us after the marker of N - 8, and the spy is frozen 1 us after the
marker of N + 24. The headers written between the two reads must number at
least three, must each go into the block after the header before them, and
must equal the rise of ``SPY_EVENTS``. The write pointer must name the block
after the newest header. An abandoned event and a counted one both meet
these rules (interface datasheet sections 4.1, 4.3 and 6). The frames of
the slots from N - 1 to N + 16 are not checked.

``tests/test_spy_core_reset.py`` runs the check on ``constant_track``
(``tests/cases/spy_reset_cases.py``) with N = 40 and leads of 15, 40 and
65 ns in both variants, about 15 s a run.

3.12 Power-Up State
-------------------

With ``+power_up_check`` the testbench reads ``SCHEDULE_STATUS`` and
``SCHEDULE_FAULTS`` 1 us after the register setup, before any clear, and
fails unless both are zero. At time 0 it prints a testbench register that
has no start value (``start value witness``). The random start value runs of
section 5.6 use it.

3.13 Held Spy Registers
-----------------------

The spy registers that specification section 11.3 lists as read in the SRAM
domain without a synchronizer are sampled before every rising edge of
``sram_clk_int`` while the SRAM writer works on an event. ``event_stored``,
``event_count``, ``event_accepted``, ``event_slot`` and ``write_pointer``
must keep the value they had at the edge where the writer leaves idle on
``stub_request_sram``, and ``event_start_seen`` and ``event_end_seen`` the
value they had at the first edge with ``record_request_sram``. The writer
takes its first rank through ``remaining_ranks`` and ``next_rank``, so
``event_ranks`` is held from two edges before that one. The watch ends at
the first edge in the writer's done state. A change fails the run with the
register, the slot and the time of the edge. An SRAM reset, a fall of
``stub_request_sram``, a register reset or a core reset before
``record_request`` abandons the event and ends the watch without a check.
Every run prints the number of events watched, and
``tests/test_spy_stillness.py`` shows the check failing on a copy of the RTL
whose stub request is raised at event cycle 20.

4. Primitive Models
===================

The models follow the port lists of the Yosys ECP5 cell library. Each one
has a self-test (``tb/primitives/selftest_*.v``) that runs in both
simulators. The behaviour that the RTL relies on is summarized in the
following table.

================  =============================================================
Primitive         Model behaviour
================  =============================================================
``EHXPLLL``       outputs rebuilt every phase detector period from the
                  measured reference, ratios from CLKI_DIV, CLKFB_DIV, the
                  feedback divider and each output divider. CPHASE = DIV - 1
                  is zero phase. LOCK rises after 32 stable phase detector
                  periods and falls two input periods after the input stops,
                  while the outputs free-run at the last frequency.
``ECLKSYNCB``     STOP takes effect at the falling edge, no runt pulses
``ECLKBRIDGECS``  selects CLK0 or CLK1
``CLKDIVF``       DIV "2.0" and "4.0"; RST holds the output low; a rising
                  edge of ALIGNWD slips the output by one input period
``DELAYF``        tap times 25 ps, transport delay, LOADN low loads
                  DEL_VALUE, DIRECTION sampled at the falling edge of MOVE
                  (0 adds a tap), count limited to 0 to 127, CFLAG at the limit
``IDDRX2F``       Q0 is the earliest of the four bits sampled before the SCLK
                  rising edge; a rising edge of ALIGNWD moves the word by
                  one bit
``IDDRX1F``       Q0 sampled at the rising edge, Q1 at the following falling
                  edge, both presented at the next rising edge
``ODDRX1F``       D0 and D1 taken at the rising edge; D0 drives the pin from
                  that edge and D1 from the falling edge
``OSCG``          310 MHz / DIV, offset by ``+oscg_error_ppm=N``
``DCCA``          CLKO is CLKI gated by CE, without delay
``PDPW16KD``      36-bit write with BE, reads of 1 to 18 bits, read data one
                  CLKR edge after the address, OUTREG one more, a 36-bit
                  read with its halves exchanged (below)
``DP16KD``        widths 1 to 18, byte enables on ADA[1:0] at width 18,
                  write modes, and the 36-bit pseudo dual-port mode with the
                  low half on DIA and DOA (below)
``MULT18X18D``    signed or unsigned product with the input, pipeline and
                  output registers selected by their parameters
================  =============================================================

The input models have a setup and hold window of 150 ps on each side of the
sampling edge. A sample inside it is replaced by a pseudo-random bit, so the
eye scan finds a closed region of about 12 taps each bit.

The PLL phase is chosen by counting input edges from the start of the input.
Reference edge p modulo CLKI_DIV aligns the phase detector, with p from the
plusarg ``+pll_phase=p`` (default 0). For PLL UR this selects one of the four
phases of the core clock to the bunch clock. A testbench can also set the
variable ``lock_phase`` of one PLL instance before its input starts.

The SRAM model is a 512K x 36 pipelined synchronous SRAM with late write. A
command sampled at a rising edge takes its write data two edges later, and
drives its read data from 3.0 ns after the next edge until 1.3 ns after the
one after it (X in between), so a read and a write use the same bus cycle, as
the timing budget of the interface datasheet assumes. ADV/LD high continues a
burst at the next address with a 2-bit wrap, CKE high freezes the pipeline and
byte write enables are taken with the command. The model counts unknown
control inputs and bus contention, and the testbench fails when the count is
not zero. The model is clocked by ``sram_clk`` delayed by 4 ns, which stands
for the clock-to-pad and trace delay. The read capture at edge i + 3 then
falls 0.31 ns before the end of the read data.

At width 36 the DP16KD model has the form of specification section 13.1,
with bits [17:0] on DIA and DOA. Each read half is registered on CLKB with
its own port's register mode and output enable, as nextpnr configures the
block, so a block with unequal modes gives its DOA half a cycle early. The
PDPW16KD model returns a 36-bit read with its halves exchanged, which is what
nextpnr's lowering gives in that form, so a case that reads such a block
fails. ``selftest_ebr`` checks the DIA half on DOA, both register modes,
the early DOA half with unequal modes and the exchanged PDPW16KD read. The
half order on the device is an assumption of these models.

The following details could not be checked against the vendor text and are
assumptions of the models: the IDDRX2F output latency of one SCLK cycle, the
ODDRX1F latency, the MOVE edge and DIRECTION polarity of DELAYF, and the
lock time of the PLL.

5. Cases
========

The cases come from the generator (``model/README.md``). The CI set runs in
both variants, the cases marked long run with ``make tb-long``, and the
case marked rate runs only in the rate runs (section 9.1). The design review
findings (``doc/design_review.rst``) that each case covers are
given in the following table.

====================  =====  ===================================================  ==============
Case                  Set    Checks                                               Findings
====================  =====  ===================================================  ==============
``smoke``             CI     tracks, noise and one wrong CRC                      R10
``single_track``      CI     one track a slot through every link                  R9, R10
``back_to_back``      CI     tracks in the first positions, repeated bins         R10
``radius_limits``     CI     stubs at 23 and 108 cm, pT = 3 GeV, range drops      R1
``full_uniform``      CI     34 stubs on every link                               R7, R8
``full_zordered``     CI     one layer a link in z order, no capacity drop        R8, R16
``over_32``           CI     more than 32 candidates, overflow count              R15, R18
``full_list``         CI     full bin lists, list drops and ``trunc``             R17
``full_record``       CI     record at the highest engine, column and row         R2
``crc_error``         CI     wrong CRC on link 2, stub count 40 on link 4         R19
``late_frame``        CI     late, stale and idle links                           R4
``dead_link``         CI     link 4 without clock for three slots, retraining     R7
``core_reset``        CI     core soft reset in mid-traffic                       R4, R6, R12
``link_reset``        long   receiver soft reset and eye scan at full occupancy   R4, R7
``reference_loss``    long   bunch clock and marker stopped for three slots       R6
``engine_overload``   long   capacity drops in one engine                         R8, R13
``engine_boundary``   long   track across an engine boundary                      R11
core phases           long   ``single_track`` with ``+pll_phase`` 0 to 3          R5
Icarus                long   ``smoke`` in four states, no unknown output          none
``transmit_reset``    CI     transmit soft reset over seven slots, idle output    none
``sram_reset``        CI     SRAM soft reset with a read pending, exact frames    none
``core_reset_first``  CI     core soft reset, slot after the release exact,       R4, R6, R12
                             registers kept
``crc_every_link``    CI     wrong CRC on all six links in one slot               R19
``spi_first_cycle``   CI     ``reset_n`` pulses, SPI write in the first cycles    none
``link5_ahead_72``    CI     link 5 stream 72 ticks ahead, FIFO overflow          none
``link5_ahead_36``    CI     link 5 stream 36 ticks ahead, no overflow            none
``core_outage``       long   core soft reset over 260 slots, no stale page sent   R6
``dead_link_5``       long   link 5 without clock for three slots                 R7
``link0_ahead_72``    long   link 0 stream 72 ticks ahead, no overflow            none
``link4_gap_2``       CI     link 4 sends idle words for two slots, taps kept     none
``link1_gap_3``       long   link 1 sends idle words for three slots, taps kept   none
``link_reset_0`` to   long   receiver soft reset of each link alone, rejoin       R4, R7
``link_reset_5``
``transmit_release``  CI     transmit reset released at ``tx_cycle`` 78 to 82 in   R28
                             mid-traffic, core phase 0
release phases        long   ``transmit_release`` in core phases 0 to 3, every    R28
                             cycle from 78 to 82 reached
``manual_tap``        long   link 2 with a manual tap inside, then outside the    none
                             eye, then back to the scan
marker early          CI     ``full_uniform`` with the marker 3.0 ns before the   R30
                             bunch clock edge
marker late           long   ``full_uniform`` with the marker 3.0 ns after it     R30
schedule faults       CI     ``smoke`` with ``+schedule_fault_check``             none
``spy_light``         CI     ``+spy_check``, seven events of one track each       R14
SRAM reset            CI     ``spy_light`` in A with ``+sram_reset_check``        R14
``counters``          CI     ``+counter_check``, every drop cause, CRC errors,    R19
                             type 5 header, clear swept across a pass
registers             CI     ``single_track`` with ``+register_check``            none
``spy_full``          long   ``+spy_check``, full occupancy and 32 records in     R3, R14
                             slots 24 and 56
``slot_status``       long   ``CLOCK_STATUS`` read across the slot number update  none
``spy_disable``       long   spy disabled in mid-capture, event whole, counted    none
``spy_enable_sweep``  long   enable write swept across the capture decision       none
``spy_freeze_sweep``  long   freeze clear swept across the capture decision       none
``counter_sweep``     long   counter reads swept across their pass                none
``bend_windows``      CI     windows of both edges, one column, empty, lo > hi,   none
                             hi clipped, a stub one column outside its window
``bend_ring``         CI     ring boundaries of layers 0 and NL - 1, stubs one    none
                             below, at and above each
``bend_sample``       CI     filter on at ``c`` = 58, off at ``c`` = 59, engine   none
                             0 full around each
``bend_refused``      CI     write refused into the bank in use in mid-traffic,   none
                             accepted into the free bank
``bend_core_reset``   CI     table write into the free bank during a core reset   none
``bend_first_cycle``  CI     ``BEND_TABLE`` write in the first cycle after        none
                             ``reset_n``
``bend_full``         CI     34 stubs on every link with the filter on            none
``bend_tracks_full``  rate   four tracks a slot in full-occupancy noise           none
filter off            CI     ``smoke`` with ``bend_enable 0``                     none
``bend_*_long``       long   the five cases above in full (section 5.4)           none
filter off, all       long   the CI cases of sections 5 and 5.1 with              none
                             ``bend_enable 0``
sweep writes          CI     ``THRESHOLD`` or ``ENGINE_ENABLE`` written during    none
                             the sweep, every frame whole (section 5.5)
``constant_track``    CI     the same track in every slot, core reset 15, 40      none
                             and 65 ns before a spy header write (3.11)
``power_up_table``    CI     random start values, every reachable table entry     none
                             (5.6)
``power_up_quiet``    CI     random start values, no marker and no traffic (5.6)  none
====================  =====  ===================================================  ==============

5.1 Resets and Limits
---------------------

Every domain of specification section 10.1 that can be reset alone from the
pins or the registers has its own case. A soft reset write takes effect
200 ns after the marker of its slot, before ``c`` = 0 of the next slot and
after ``c`` = 0 of its own, so the cases with exact edges can require the
first slot after a core reset to be processed in full. The frames of a
transmit reset are flagged from their header times: a frame that starts
inside the reset by more than 150 ns must be missing (flag 5), and one that
starts more than 150 ns after the release must be exact. The first cycle
after each reset is tested as the following table gives it.

=================  ===========================================================
Domain             Access after the release
=================  ===========================================================
core               the router starts at the next ``c`` = 0, so that slot is
                   exact (``core_reset_first``, ``core_outage``)
transmit           the frame that starts after the release is exact
receive link l     the first frame after ``status[1]`` rises holds the link
SRAM               a read window request made during the reset completes
registers, SPI     a write whose chip select falls 28.6, 35.7 or 42.8 ns after
                   ``reset_n`` rises is decoded; one that falls 20 ns before
                   or at the rising edge is ignored
=================  ===========================================================

The register file and the SPI port share their reset sources with other
domains (``reset_n`` and the core PLL lock), and the slot timing unit is
reset only by ``reset_n``, a transmit PLL loss or a reference loss. Neither
can be reset alone at the pins, so the first is tested with ``reset_n``
pulses and the second by ``reference_loss``, which also loses both PLLs.

The stream of a link ahead of its slots starts in mid-traffic, skipping
whole frames, and a single idle slot later gives a quiet time for the
``LINK_OVERFLOWS`` read. The frames of the link carry no stub, so the output
does not depend on which frames are cut, and the other five links must stay
exact. The limits of specification section 3.7 are tested at 36 and 72
ticks, on link 5 (64 entries) and at 72 ticks on link 0 (512 entries).

A header gap is tested on a link that has passed frames and then sends
idle words with its clock running, for two slots on link 4 and three on
link 1. The link must be incomplete in the gap and complete from its third
returning header on (specification section 10.3). The test gives the slots
of the first two returning headers flag 4 with the link in the mask, and the
case sends the link without stubs there, so every other frame must be exact.
The lane taps are not read, because the pin action script compares a read
only with a fixed value.

The spy, counter and register runs are in ``tests/test_spy_registers.py``.
The latency check of section 3.3 covers R10 and R18 in every case.

Every check was seen to fail on a bad input. ``tests/test_top.py`` keeps
five such runs in the CI set: a changed word 33 in ``expect_words.hex``, a
latency of 99 ticks in ``expect_latency.txt``, a case folder without
``case.txt``, ``SCHEDULE_STATUS`` expected as 4 at the end of ``smoke``
(``+schedule_status_expected=4``) and the marker driven 9.0 ns after the
bunch clock edge, one word cycle late. ``tests/test_resets_limits.py`` keeps
twelve more, each on a spoiled copy of one case folder, with a wrong tap or
with a wrong limit, as the following table gives them. The last three run
in the long set.

==========================================  ==============================================
Test                                        Bad input
==========================================  ==============================================
``test_frame_during_transmit_reset_fails``  an exact slot after a transmit reset flagged 5
``test_register_read_check_fails``          ``THRESHOLD`` expected as 5 after a core reset
``test_first_slot_after_core_reset_fails``  the core reset released one slot later than
                                            the model assumes
``test_not_ready_check_fails``              an exact slot flagged not ready
``test_rejoin_check_fails``                 link 4 of ``dead_link`` left idle after its
                                            clock returns, so it never retrains
``test_overflow_check_fails``               an overflow required of ``link5_ahead_36``
``test_release_outcome_check_fails``        no frame expected after every release of
                                            ``transmit_release``
``test_gap_return_check_fails``             link 4 of ``link4_gap_2`` expected complete
                                            from its second returning header
``test_tap_outside_eye_check_fails``        ``manual_tap`` with tap 41, inside the eye,
                                            for the tap outside it (``+tap_outside=41``)
``test_tap_retrain_check_fails``            tap 1, outside the eye, for the tap inside it
                                            (``+tap_inside=1``), its frames unchecked
``test_tap_fall_check_fails``               ``status[1]`` expected to fall within 20 ns
                                            (``+tap_fall_limit_ns=20``)
``test_tap_counter_check_fails``            every link counter of the slot eight before
                                            the inside tap one higher in
                                            ``expect_counts.hex``
==========================================  ==============================================

``tests/test_spy_registers.py`` adds four: one bit flipped in the first
stub word of ``expect_spy.txt``, one range drop added in
``expect_counts.hex``, a ``THRESHOLD`` reset value of 6 given by
``+threshold_reset=6``, and a folder without ``expect_spy.txt``.

5.2 Tap Mover and Eye Scan
--------------------------

The unit testbench ``tb/unit/tap_control_tb.v`` drives ``rx_tap_control.v``
alone with Icarus Verilog, from ``tests/test_tap_control.py`` in the CI set.
It models the DELAYF from ``load_n``, ``move`` and ``direction`` (tap 0
while LOADN is low, one tap on each MOVE fall) and checks in every idle
cycle that the unit's ``tap`` equals the model's, that the tap stays within
0 to 127, that DIRECTION does not change at a MOVE fall, and that
``trained`` is high only at a settled tap. The lane's ``hit`` is modelled
as in ``rx_lane.v``: at one position of each 108-cycle slot it pulses when
the eye passes at the present tap and at the tap of the same position in
the previous slot. A scan case checks the chosen tap against the centre
given by the scan rule of specification section 3.5, the lower of two equal
runs, and training within 2,060 cycles of the release. The cases are listed
in the following table.

==========================  ===================================================
Case                        Checks
==========================  ===================================================
eye in the middle           taps 40 to 72, reset released at three slot phases
eye at tap 0, at tap 120    runs that start at step 0 or end at step 15
two eyes                    the longer run wins, either order; of two equal
                            runs the lower one
no passing step             three scans without ``trained``; a closed eye and
                            eyes narrower than one step
early sync                  sync at slot position 2 trains inside the eye
reset during scan           DELAYF back at tap 0, scan and centre again
manual tap                  taps 0, 77, 127 from reset; changes up and down,
                            one reached through a load to tap 0; back to scan
sweep                       sync position and eye drift swept, each run from
                            its own reset, against the centring bound
noise before frames         one noise hit trains the lane outside the eye, and
                            frames begin one slot later or at step 12 of a
                            later scan. The lane must train at the eye centre
                            within four slots and two scans of the first frame
quiet slots                 no hit for eight slots after training on a still
                            eye keeps the tap when ``frame_passed`` pulsed
                            after training, and scans again from tap 0
                            without it
bad expectation             a wrong centre, a bound of half a tap, the two
                            quiet slot outcomes exchanged and an unknown case
                            must fail
==========================  ===================================================

The sweep case resets the unit before every run and moves the eye by a
given drift, in taps over the 16 slots of a scan, from the release on. When
``trained`` rises, the tap must lie within 4 taps of the centre of the
widest run of passing taps as the eye then lies, plus the taps D that the
eye moved from the first slot boundary after the release, where the scan
starts (specification section 3.5). Training must end within 2,060 cycles.
The sweeps are listed in the following table.

====================  =====================  ===========  ===================
Eye (taps)            Sync positions         Drift        Set
====================  =====================  ===========  ===================
40 to 72              0 to 107               0            CI
0 to 27, 92 to 127    every seventh from 0   0            CI
40 to 72              every 13th from 0      -4, +4       CI
40 to 72, 0 to 27,    0 to 107               -4 to +4 in  long (20 runs of
92 to 127, 20 to 90                          steps of 2   108 resets)
====================  =====================  ===========  ===================

A drift of 4 taps a scan moves the eye by 4 or 5 taps before training, so
the bound of those runs is 8 or 9 taps. ``python3 -m pytest -n 3
tests/test_tap_control.py`` at commit 09b6085 (RTL of commit b5296b1, whose
scan takes the tap at the hit and adds the tail at tap 120) passed all 48
tests, the CI part in 28 s of CPU time and the long sweep in about two
minutes with three workers on a loaded machine. A move takes three cycles,
and training ends 17.41 to 18.93 slots after the release (at most 2,024
cycles in the sweeps). The worst errors before and after that scan change
are given in the following table, in taps, with the number of runs of 108
that missed the bound in parentheses. Before the change the bound was
8 taps for every run, the centring error of the input link budget (section
7.1 of the interface datasheet).

==================  =======  ==========  ==========  ==========  ==========  ==========
Eye (taps)          RTL      Drift -4    Drift -2    Drift 0     Drift +2    Drift +4
==================  =======  ==========  ==========  ==========  ==========  ==========
40 to 72            e8c9707  13.0 (18)   10.0 (21)   12.0 (3)    14.0 (9)    11.0 (6)
20 to 90            e8c9707  14.0 (24)   15.0 (9)    13.0 (12)   11.0 (15)   8.0 (0)
0 to 27             e8c9707  5.0 (0)     3.5 (0)     2.5 (0)     11.5 (3)    9.5 (3)
92 to 127           e8c9707  7.5 (0)     8.5 (6)     6.5 (0)     5.5 (0)     4.0 (0)
40 to 72            b5296b1  6.0 (0)     4.0 (0)     3.0 (0)     4.0 (0)     5.0 (0)
20 to 90            b5296b1  5.0 (0)     3.0 (0)     3.0 (0)     4.0 (0)     6.0 (0)
0 to 27             b5296b1  2.5 (0)     3.5 (0)     3.5 (0)     5.5 (0)     4.5 (0)
92 to 127           b5296b1  2.5 (0)     2.5 (0)     3.5 (0)     3.5 (0)     3.5 (0)
==================  =======  ==========  ==========  ==========  ==========  ==========

Before the change every run that missed the bound had its sync in the
first 24 cycles of the slot, where the tap still moves. After it the worst
error of a still eye is 3.5 taps, and no run misses its bound. The hit of
the unit testbench has no latency, so the 6 taps that the specification
gives for the device are not tested here.

5.3 Interface Outcomes
----------------------

``tests/test_interface_outcomes.py`` checks request outcomes of the
interface datasheet that the cases above do not reach. A check is chosen
with ``+outcome=<name>`` and starts from the slot index of
``+outcome_slot``. It runs while the case runs, so each case is long
enough for its SPI transactions (about six slots each), and a check still
running one slot before the end fails. Times are those of the pins: the
last address bit of a read, or the 48th clock edge of a write, in core
cycles after the marker of the slot. The checks are listed in the
following table.

=======================  ============================================================  ==========
Check                    Outcome required                                              Source
=======================  ============================================================  ==========
``slot_status``          ``CLOCK_STATUS`` read 16 times from 3 cycles before to 12     interface
                         after the core slot change, one cycle apart: the old number   2.1, 6
                         up to 0 cycles, the new one from 9, either one in between
                         and never the old after the new
``spy_disable``          enable cleared 3 us into the capture of slot N, set again     interface
                         20 slots later, then freeze set: the newest three blocks      4.1, 6
                         hold whole events of N + 24, N and N - 8, so N + 8 and
                         N + 16 are not captured, and ``SPY_EVENTS`` rises by 3
``spy_enable_sweep``     enable set at 7.8 to 13.4 cycles in steps of 0.7 and          interface
                         cleared about 5 us later: the event of the slot written up    4.1
                         to 9.2 cycles, none from 12.7, either in between
``spy_freeze_sweep``     freeze cleared at the same points and set again about 5 us    interface
                         later, ``frozen`` within 7.2 us: the same rules               4.1, 4.3
``counter_sweep``        ``SLOTS_PROCESSED`` (pass position k = 0), then               interface
                         ``LINK_FRAMES`` of link 5 (k = 27), read 16 times from        2.1, 3.3,
                         193 + k to 208 + k cycles, one cycle apart: the old value     spec 7
                         up to 196 + k, the new one from 205 + k, either in between,
                         never another value
``phase_missing``        no marker in one slot: ``PHASE_ERRORS`` 1                     spec 2.2
``phase_early``,         marker one transmit word cycle early or late:                 spec 2.2
``phase_late``           ``PHASE_ERRORS`` 2
``phase_extra``          one more marker 12 ticks into one slot: ``PHASE_ERRORS`` 1    spec 2.2
``phase_double``         two more markers 12 and 24 ticks into one slot (counts 36     spec 2.2
                         and 72): ``PHASE_ERRORS`` 2
``marker_absent_late``   no marker in three slots from slot s, then every marker 5     spec 2.2,
                         ticks late: restart at R = s + 4, ``PHASE_ERRORS`` 7          2.4
``marker_absent_early``  no marker in two slots from slot s, then every marker one     spec 2.2,
                         tick early: restart at R = s + 3, ``PHASE_ERRORS`` 5          2.4
``marker_move_early``    every marker one tick early from slot s: restart at           spec 2.2,
                         R = s + 2, ``PHASE_ERRORS`` 5, header of R - 2 in place of    2.4
                         word 35 of R - 3
``marker_move_late``     every marker 12 ticks late from slot s, core phase            spec 2.4,
                         restarted near 21 during a walk: restart at R = s + 1,        6.6
                         ``PHASE_ERRORS`` 4
``record_eight``         B records of eight indices, two to six of them flagged        spec 6.5,
                         entries of list R - 1, ranks 0 and 1, compared with the       6.6
                         model
=======================  ============================================================  ==========

Every phase case compares every frame with the model and reads
``CLOCK_STATUS`` ten slots after the fault, where the core slot number must
be in step with the input frames. Like every case it ends with both
schedule registers read as zero.

The marker cases move the marker alone, by whole ticks from slot s on, and
leave the input links in place, so a move must keep every input header
inside the acceptance window (section 2.1). Each case runs from s = 54
and from s = 58, so that the restart cuts slots of different contents. The
test derives R and the count from the rules of specification section 2.2
and passes R to the testbench with ``+marker_restart_slot``. The case then
requires the following:

* The frames of R - 2 to R + 1 are well-formed not-ready frames, and
  ``NOT_READY_0`` and ``NOT_READY_1`` count 4 each.
* Every other frame equals the model's, and from R - 2 on its latency is
  moved by the marker's ticks.
* ``CLOCK_STATUS`` one slot after R shows ``core_slot_valid`` set,
  ``tx_slot_valid`` clear and the core slot number in step. Both bits are
  set 26 slots after R.
* ``PHASE_ERRORS`` eight slots after R holds the figure of the table.

A restart one slot later than R would show in the count and in the latency
of the frame of R - 2. Slot R + 2 is the first framed slot after a restart
without a reset, so these cases cover review finding R32.

``record_eight`` is built by
``tests/cases/outcome_cases.py``, which checks with the model that every
slot holds such a record before it writes the folder. It runs in the CI set.
The others run with ``-m long`` in both variants.

Each point of a spy sweep writes ``SPY_CONTROL`` once across the decision
of a capture slot, and the next write undoes it after the decision, in
mid-capture. A point therefore writes the event of its slot or none, and
the points lie three capture slots apart. The write pointer must advance
by one or by none, the last event captured must hold the model's header,
the block that the first slot not captured would have taken must hold no
event of it, and ``SPY_EVENTS`` must rise by the number of events written.
An event is taken as whole when its header is valid and equal to the
model's, because the writer writes the header last. In ``spy_disable`` the
first ``SPY_EVENTS`` read is sampled 1.5 us after the marker of N - 8. The
event of N - 16 has then been counted, and the header of N - 8 cannot have
been written, because its record request is raised only at the end of
``c`` = 254.

The counter bounds follow from the write of the end entry at ``c`` = 190.
The pass that takes it starts at ``c`` = 191, so counter k of the pass
order is written at ``c`` = 194 + k and holds the new value from
``c`` = 195 + k. A read is acted on two to three core cycles after its pin
edge and returns a counter as it was up to five cycles before that, which
is the value of a cycle that starts from three cycles before to three after
the pin edge. With ``c`` = 0 at 4.2 to 6.7 cycles after the marker, a read
up to 196.2 + k cycles after the marker returns the old value, and one from
204.7 + k the new value. Each counter is cleared 50 cycles after a marker,
between two passes, so its old value is the sum of the model's increments
(``expect_counts.hex``) from two slots before the clear up to the slot
before the one read. The spy is disabled for the sweep to avoid a pass of
spy event counts holding back the pass of an end entry.

Each check was seen to fail on a bad input, as the following table gives
it.

========================================  ==================================================
Test                                      Bad input
========================================  ==================================================
``test_record_eight_bad_index_fails``     one index bit of the first record changed
``test_slot_status_bound_fails``          the change expected six cycles earlier
``test_phase_error_count_fails``          3 phase errors expected of the double marker
``test_phase_frame_after_fault_fails``    word 33 of the frame after a late marker changed
``test_marker_restart_slot_fails``        the restart expected one slot later
``test_marker_error_count_fails``         one phase error more expected
``test_marker_not_ready_count_fails``     three not-ready frames expected on each link
``test_marker_valid_bit_fails``           ``tx_slot_valid`` read three slots early
``test_marker_cut_slots_fail``            the four cut slots expected as the model's
``test_marker_cut_word_fails``            idle word 35 expected before an early restart
``test_spy_header_check_fails``           bit 0 of every predicted event header flipped
``test_spy_disable_outcome_fails``        enable set again 8 slots early, so that N + 16
                                          is captured as well
``test_spy_sweep_bound_fails``            freeze cleared at 12.7 and 13.4 cycles with both
                                          bounds 4.5 cycles later (``apply``), enable set
                                          at 7.8 and 8.5 cycles with both 6 cycles earlier
                                          (``not_apply``)
``test_counter_sweep_check_fails``        both bounds 10 cycles earlier (``new``) or later
                                          (``old``), or the model's ``SLOTS_PROCESSED``
                                          increments doubled (``neither``)
========================================  ==================================================

The spy, slot status and counter checks and their bad inputs ran with
``python3 -m pytest -q -n 3 -m long -k "spy or slot_status or counter"
tests/test_interface_outcomes.py`` on commit edc60ab (RTL of f88d5f6) and
passed all 18 tests in 6 min 22 s. The ``record_eight`` row comes from
``python3 -m pytest -n 3 tests/test_interface_outcomes.py`` at commit
d99815c (RTL of e8c9707). The results are given in the following
table, A and B alike.

======================  ======  ======  ================================================
Check                   Passed  Failed  Note
======================  ======  ======  ================================================
``slot_status``         414     0       new number from 6 cycles after the marker
``spy_disable``         514     0       event of N whole and counted, no capture until
                                        enable was set again
``spy_enable_sweep``    1218    0       captured up to 10.6 cycles, not from 11.3
``spy_freeze_sweep``    1227    0       captured up to 10.6 cycles, not from 11.3
``counter_sweep``       911     0       new value from 204 cycles (k = 0) and 230
                                        cycles (k = 27), never another value
``record_eight`` (B)    26      0       every record equal to the model's
======================  ======  ======  ================================================

``spy_enable_sweep`` and ``counter_sweep`` of A were also run once by hand
in core phases 1 to 3 (``+pll_phase``), outside the test set, with the same
plusargs. All six runs passed. The enable write was captured up to 10.6
cycles in phases 1 and 3 and up to 9.9 cycles in phase 2, and the counters
changed to the new value between 203 + k and 205 + k cycles.

The phase and marker cases were run with ``python3 -m pytest -q -n 3 -m
long -k "phase or marker" tests/test_interface_outcomes.py`` at commit
918c9c5 (slot timing of edfc618, engine of 36d7bf9), which passed all 34
tests in 6 min 48 s. The counts of each run (passed / failed checks) are
given in the following table. The eight spoiled runs failed as the table
of bad inputs above requires.

=======================  =====  ============  ============
Case                     s      A             B
=======================  =====  ============  ============
``phase_missing``        44     176 / 0       176 / 0
``phase_early``          44     176 / 0       176 / 0
``phase_late``           44     176 / 0       176 / 0
``phase_extra``          44     176 / 0       176 / 0
``phase_double``         44     176 / 0       176 / 0
``marker_absent_late``   54     323 / 0       323 / 0
``marker_absent_late``   58     323 / 0       323 / 0
``marker_absent_early``  54     323 / 0       323 / 0
``marker_absent_early``  58     323 / 0       323 / 0
``marker_move_early``    54     323 / 0       323 / 0
``marker_move_early``    58     323 / 0       323 / 0
``marker_move_late``     54     323 / 0       323 / 0
``marker_move_late``     58     323 / 0       323 / 0
=======================  =====  ============  ============

On the engine before commit 36d7bf9 (commit 4607d99, slot timing of
edfc618) three runs failed on the schedule flag check alone:
``marker_absent_late`` from s = 54 (R = 58) in A and B and
``marker_move_early`` from s = 58 (R = 60) in A. ``SCHEDULE_STATUS`` read
0x00000004 (``readout_late``) and ``SCHEDULE_FAULTS`` 1, where
specification section 2.4 raises no flag, and every frame, counter and
status read passed. Since ``readout_late`` is passed on only in slots that
began at a wrap from phase 62 (specification section 10.6), they pass.

At commit f88d5f6, before the spy cases were rewritten,
``python3 -m pytest -q -n 2 tests/test_spy_registers.py
tests/test_interface_outcomes.py -k spy`` passed all 21 tests of both
marks in 18 min 36 s. Every inner point of the sweeps of that time (11.4
to 12.6 and 11.2 to 13.2 cycles) gave no event. Finer
sweeps of 0.2 cycles in both variants (enable from 10.4 cycles, 4 points,
and freeze from 10.0 cycles, 7 points, in cases of 290 slots) captured up
to 10.8 cycles and not from 11.0.

5.4 Bend Filter
---------------

The bend cases come from ``model/bend_cases.py`` and run from
``tests/test_bend_filter.py``. Each writes its own window table entries and
ring boundaries into the free bank and then selects it, because the
configured contents are not used by the checks. Every planted stub sits in
one engine at the engine's z centre, and the threshold is 1, so every bin a
stub's line touches in its window is a candidate. For each slot of planted
stubs alone the case requires, from the window rule and the clip of the
specification, the bend drops, the candidate count and a bin of the windows
for every record, and it checks these against the model before the folder
is written. The cases are given in the following table.

========================  ====================================================================
Case                      Writes and stubs
========================  ====================================================================
``bend_windows``          boundary of layer 1 in bank 1 below every ``r_T``, entries
                          0 to NC - 1, one middle column, empty flag, lo 9 and hi 4, hi 31
                          clipped to NC - 1, then bank 1 selected; stubs at ``r_T`` = 0, one
                          an engine, and three stubs of one track whose third has the next
                          column as its window, which no record of the track's column may hold
``bend_windows_long``     adds single columns 0 and NC - 1, lo = NC, lo = hi = 31, and hi
                          NC + 2 clipped to the last column
``bend_ring``             boundary, class 0 entry (column 2) and class 1 entry (NC - 3) of
                          layers 0 and NL - 1; stubs at the boundary minus 1, at it and plus
                          1, each in its own engine
``bend_ring_long``        every layer of the variant
``bend_sample``           filter off from configuration; bank 1 with an empty window
                          selected and enabled at ``c`` = 58, disabled at ``c`` = 59; engine
                          0 takes 63 stubs in the slots before, of and after each write
``bend_sample_long``      adds bank 0 with the full window selected at ``c`` = 58 and bank 1
                          at ``c`` = 59
``bend_refused``          window of bank 1 selected, then a write into bank 1 refused
                          (``BEND_STATUS`` read as 0x101), then bank 0 written and selected,
                          traffic in every slot without planted stubs
``bend_refused_long``     adds a write into bank 0 refused before the swap, read as 0x001,
                          and the status cleared
``bend_core_reset``       core reset with exact edges over 14 slots; a table write into bank
                          1 during it, bank 1 selected by the first write after the release
``bend_core_reset_long``  reset over 27 slots; a table write into bank 1, bank 1 selected and
                          a write into bank 0 refused, because the sample is held and bank 0
                          stays in use; ``BEND_STATUS`` read as 0x101 after the release
``bend_first_cycle``      three ``reset_n`` pulses, each followed by a write into bank 0
                          whose chip select falls 20 ns before, 28.6 ns or 42.8 ns after the
                          rising edge; the write is refused when decoded, so ``refused`` must
                          read 0, 1 and 1, and each read is followed by a clear
``bend_full``             bank 1 with an empty window for layer 0, bend -8; the first two
                          stubs of every link have it, so the slot drops at least one stub
                          for each engine that takes them
``bend_tracks_full``      no writes, the configured contents; four tracks a slot among noise
                          stubs of narrow bends, 34 stubs on every link (specification
                          section 14.8), run only by the rate runs
========================  ====================================================================

Two outcomes of the specification cannot be reached through the one SPI
port. Two writes land at least 48 SPI clocks (336 core cycles) apart, so no
write can land in the first cycle after the ``CONTROL`` write that releases
a core reset. ``bend_core_reset`` makes the first write the port allows
after the release, and ``bend_first_cycle`` tests the first cycle after a
register domain reset, where the datasheet defines it by the chip select.
For the same reason the selected bank and the bank in use differ only for
the 58 cycles up to the next sample, or during a core reset. A refusal for
the bank in use alone is therefore tested during a core reset
(``bend_core_reset_long``), and a refusal in mid-traffic names the bank that
is both.

The filter-off runs take a case folder, set ``bend_enable 0`` in
``case.txt`` and run ``model/run_model.py`` again. Every frame must equal the
model's, and ``BEND_STATUS`` and ``DROP_BEND`` must read zero. ``smoke``
runs in the CI set. The other CI cases of the top level and of section 5.1
run in the long set, except ``spi_first_cycle``, which carries no stub,
and ``manual_tap``, whose retrain slots only its own test masks.

The checks of this section were seen to fail on a bad input, and
``tests/test_bend_filter.py`` keeps them in the CI set, in variant A, on
``smoke`` with 30 data slots. ``test_aimed_writes`` writes ``THRESHOLD``
and ``BEND_CONTROL`` with their configured values at ``c`` = 0, 58, 59 and
62 and must pass. The others are given in the following table.

======================================  =============================================
Test                                    Bad input
======================================  =============================================
``test_write_one_cycle_late_fails``     every aimed write one core cycle late
                                        (``+register_write_skew_ps=14257``)
``test_missing_register_writes_fails``  a case folder without ``register_writes.txt``
``test_bad_drop_bend_fails``            ``drop_bend`` of ``expect_bend.txt`` one higher
======================================  =============================================

5.5 Register Writes During the Sweep
------------------------------------

``tests/test_register_timing.py`` writes ``THRESHOLD`` (3 and 6) or
``ENGINE_ENABLE`` (every engine, then all but engine 0) three times, seven
slots apart, into a ``full_uniform`` case with threshold 3 and the bend
filter off. Each write is aimed at core cycle 2, 7 or 12 of its slot, so it
takes effect while the sweep of the slot two before reads row band 3, 8 or
13 (specification section 6.4). The model makes the frames of the whole case
with the old value and with the new one. The slots before the first write
are checked by the testbench. From there on the testbench ignores the frames
and the driver compares them. A slot whose sweep a write lands in must equal
the frame of either value, and every other slot the frame of the value
written before its sweep. The driver fails when the two values give the same
frame in a slot that a write lands in, because the write would then go
unseen. ``test_mixed_frame_fails`` feeds the comparison a frame with words
of both values and a slot with the value from before the last write.

5.6 Random Start Values
-----------------------

``tests/test_power_up.py`` builds the testbench a second time for each
variant, in ``build/tb/random_A`` and ``build/tb/random_B``, with
``--x-initial unique`` and ``--x-assign unique``. The runs add
``+verilator+rand+reset+2`` and ``+verilator+seed+N``, so every flop and
memory without a start value begins from an arbitrary value of seed N.
Memories loaded by ``$readmemh`` or an initial block keep their contents.
Each case runs with seeds 1 to 8 and ``+power_up_check`` (section 3.12), and
a test passes only when every seed passes and the eight seeds print eight
different witness values, which shows that the start values were random.
The cases are given in the following table.

==================  ==================================================================
Case                Stimulus and checks
==================  ==================================================================
``power_up_table``  one stub an engine a slot through every reachable {layer, class,
                    bend} of the configured table (class 1 only where a layer has a
                    boundary), threshold 1, no table write; every frame equal to the
                    model's with the configured table and boundaries
``power_up_quiet``  every link idle and disabled and no slot marker
                    (``+marker_move_slot=-2``, ``+marker_absent=100000``); no frame
                    checked, schedule flags zero after the setup and at the end
==================  ==================================================================

6. Running
==========

The pytest driver ``tests/test_top.py`` generates each case, runs the model,
builds the testbench once per variant in ``build/tb/A`` and ``build/tb/B``
and runs the case. A build is reused while the hash of its sources and
command is unchanged. The commands are listed in the following table.

=====================================================  ==========================================
Command                                                Runs
=====================================================  ==========================================
``make tb-test``                                       CI cases, negative checks, self-tests,
                                                       reset and limit cases, tap mover unit
                                                       testbench
``python3 -m pytest tests/test_tap_control.py``        tap mover and eye scan alone (Icarus)
``python3 -m pytest tests/test_slot_timing.py``        transmit slot counter alone (Icarus), CI set
``make tb-long``                                       long cases, core phases, Icarus run
``python3 -m pytest tests/test_top.py -k smoke``       one case in both variants
``python3 -m pytest tests/test_resets_limits.py``      reset and limit cases, checks seen to fail
``python3 -m pytest tests/test_spy_registers.py``      spy, counter and register runs, CI set
``python3 -m pytest tests/test_bend_filter.py``        bend cases, filter-off runs and aimed
                                                       writes, CI set
``python3 -m pytest tests/test_register_timing.py``    register writes during the sweep, CI set
``python3 -m pytest tests/test_power_up.py``           random start value runs (section 5.6)
``build/tb/A/sim +case=<folder> [+pll_phase=p]``       a case folder by hand, from the repository
``build/tb/A/sim +case=<folder> +marker_offset_ps=N``  the same with the marker moved (2.1)
=====================================================  ==========================================

The environment variable ``VERILATOR_JOBS`` sets the jobs of a Verilator
build (default half the cores). The simulation must run from the repository
root, because the RTL loads ``rtl/eta_reciprocal.hex`` by a relative path.
``python3 model/compare.py <folder>`` prints a word-level diff of the
captured frames.

7. Results
==========

The following table gives the runs against the RTL of commit 975a44b.
``make tb-test`` (10 workers, both Verilator builds included) passed all 44
tests in 6 min 17 s, and ``make tb-long`` (3 workers, builds reused) passed
all 17 in 3 min 21 s. The RTL of commit c8030d7 gave the same counts. A Verilator build of one variant takes about
2.5 minutes (``-O1``, 14 threads), and a case of 30 slots simulates in
about 8 s.

The counts are the checks of variant A. Column B gives the checks of
variant B where they differ, and ``pass`` where they are the same.

=======================  ======  ======  =====  ======================================
Case                     Passed  Failed  B      Note
=======================  ======  ======  =====  ======================================
``smoke``                22      0       pass
``single_track``         26      0       pass
``back_to_back``         22      0       pass
``radius_limits``        22      0       pass
``full_uniform``         22      0       pass
``full_zordered``        22      0       pass
``over_32``              18      0       pass
``full_list``            18      0       pass
``full_record``          18      0       pass
``crc_error``            22      0       pass
``late_frame``           26      0       pass
``dead_link``            142     0       pass
``core_reset``           70      0       pass
``engine_overload``      18      0       pass   long set
``engine_boundary``      22      0       pass   long set
``link_reset``           158     0       pass   long set
``reference_loss``       46      0       pass   long set
core phases 0 to 3       26      0       pass   long set, each phase
``smoke``, Icarus        22      0       n/a    long set, no unknown control output
``bad_expectation``      21      1       n/a    must fail, and does
``bad_latency``          12      10      n/a    must fail, and does
=======================  ======  ======  =====  ======================================

The reset and limit cases were run against the RTL of commit 89f881d with
``python3 -m pytest -q -n 3 tests/test_resets_limits.py`` (``-m "not long"``
and ``-m long``), on four cores. The CI part took 3 min 14 s with both
Verilator builds, and the long part 2 min 34 s. The counts are given in the
following table, with the same columns as above.

=======================  ======  ======  =====  ======================================
Case                     Passed  Failed  B      Note
=======================  ======  ======  =====  ======================================
``transmit_reset``       64      0       pass
``sram_reset``           140     0       pass
``core_reset_first``     88      0       pass
``crc_every_link``       22      0       pass
``spi_first_cycle``      6       0       pass   five register reads and ``ID``
``link5_ahead_36``       100     0       pass
``link5_ahead_72``       99      1       same   listed miss: no ``LINK_OVERFLOWS``
``link0_ahead_72``       100     0       pass   long set
``core_outage``          1090    8       same   listed miss: stale pages sent ready
``dead_link_5``          145     0       pass   long set
``link_reset_0`` to _5   161     0       pass   long set, each link
checks seen to fail      n/a     n/a     n/a    six tests, each fails as it must
=======================  ======  ======  =====  ======================================

With the testbench of commit 89f881d, the CI part of ``tests/test_top.py``
passed all 44 tests again (3 min 4 s, 3 workers, builds reused). The link
watch adds three checks to every case with a link outage (``dead_link``:
145 passed).
The long part of ``tests/test_top.py`` was not rerun. Commit 3e612ad changes
only the string method and the declaration order that Icarus needs.

The two misses are the stale frame page after a core outage of 256 slots or
more and the missing overflow handling of the crossing FIFO. In
``core_outage`` the frames of slot indices 280 to 283 (slot numbers 24 to
27) are sent ready from the pages of slots 24 to 27 before the outage. In
``link5_ahead_72`` two frames that went out arrive incomplete while
``LINK_OVERFLOWS`` of link 5 reads zero, because the register does not
exist in this RTL. Both cases were also run, in variant A only, against this
RTL merged with the page write toggles and the FIFO overflow rule of the
specification (specification sections 8.3 and 3.7, commit ca481bc), where
they pass: ``core_outage`` with 1098 checks and ``link5_ahead_72`` with 100,
in which link 5 loses two frames in every three and the register equals the
count. The other reset and limit cases of variant A pass there as well, run
with the testbench of commit c83e737. Variant B and the long set were not
run on the merged RTL.

The spy, counter and register runs of ``tests/test_spy_registers.py`` are
given in the following table, from commit 32ee2bf with the RTL of commit
e8237dd. ``VERILATOR_JOBS=3 make tb-test JOBS=3`` passed all 55 tests of the
CI set in 9 min 49 s (3 workers, both Verilator builds included), and
``make tb-long JOBS=3`` passed all 19 in 8 min 53 s (builds reused). The short
spy run simulates 2 ms in about 95 s, and the full one 11 ms in about 6
minutes, most of it the SPI readout of 1,024 words in two transactions each.

=======================  ======  ======  =====  ======================================
Run                      Passed  Failed  B      Note
=======================  ======  ======  =====  ======================================
``spy_light``            220     0       pass   seven events compared
SRAM reset               222     0       n/a    three events lost, as stated
``counters``             106     0       pass   clear split in one pass at 196 to 220
registers                124     0       pass
``spy_full``             155     0       pass   long set, read valid at the second poll
``bad_spy_word``         219     1       n/a    must fail, and does
``bad_counter``          105     1       n/a    must fail, and does
``bad_reset_value``      122     2       n/a    must fail, and does
``missing_spy``          n/a     n/a     n/a    stops on the missing file, as it must
=======================  ======  ======  =====  ======================================

The following outcomes of the interface datasheet are not checked at the
pins. The order of an SPI read against a register update is swept for
``CLOCK_STATUS`` and two counters only (section 5.3), and ``PHASE_ERRORS``
beyond one marker in mid-slot is not checked. The ``SPY_STATUS`` write pointer and the ``LINK_STATUS`` and
``CLOCK_STATUS`` flags have no stated reset value, so only their unused bits
are checked after reset.

The four-state run passes since the core slot phase starts at its
configuration value (commit 9378dbb). Before that fix an unknown phase at the
first core clock edge made the unreset bin generations unknown for good, and
from them the start entry of the merger and two lanes of each output link.

The marker, schedule flag, transmit release and manual tap cases were run
against the RTL of commit 7a3c155 with ``VERILATOR_JOBS=3 python3 -m pytest
-q -n 3`` on ``tests/test_top.py``, ``tests/test_resets_limits.py`` and
``tests/test_spy_registers.py``. With ``-m "not long"`` 85 of 87 tests passed
in 6 min 23 s, both Verilator builds included, and with ``-m long`` 40 of 41
in 8 min 7 s.
The new CI tests take 106 s of test time, about 40 s of wall time on three
workers, and the read at the end adds 10 us of simulated time and one check
to every case (``smoke`` A: 52 us against 42 us, 6.6 s against 6.0 s of wall
time on a loaded machine). The counts are given in the following table, with
the same columns as above.

=======================  ======  ======  =====  ======================================
Case                     Passed  Failed  B      Note
=======================  ======  ======  =====  ======================================
marker early             23      0       pass   failed 10 latency checks (8.7 ns short)
                                                on the RTL of commit 7c72abd
marker late              23      0       pass   long set
schedule faults          37      0       pass   failed 9 on the RTL of commit 7c72abd
``manual_tap``           271     7       same   listed miss: link 2 lost for three
                                                slots after the tap write inside the eye
``transmit_release``     225     0       pass   core phase 0, cycles 77, 80 and 82
release phases           900     0       pass   long set, cycles 77 to 83 reached
registers                129     0       pass   ``ID`` revision 0x03
``smoke``, Icarus        22      2       n/a    listed miss: ``SCHEDULE_STATUS`` bit 1
                                                unknown, ``spi_miso`` unknown
``bad_schedule``         22      1       n/a    must fail, and does
``bad_marker``           13      10      n/a    must fail, and does
``bad_release_outcome``  217     8       n/a    must fail, and does
``bad_manual_tap``       269     9       n/a    must fail, and does
=======================  ======  ======  =====  ======================================

The outcomes of the releases in the four core phases are given in the
following table, as the release probe saw them in variant A on the RTL of
commit 5357628, before the transmit reset rework, and on that of commit
7a3c155. Variant B gave the same. The expected outcome is that of
specification section 8.5 for a valid page.

=========  =======  ===================  ===================  ==========
tx_cycle   Phases   Commit 5357628       Commit 7a3c155       Expected
=========  =======  ===================  ===================  ==========
77         0, 3     frame                frame                frame
78         1, 2     frame                frame                frame
79         2, 3     frame                frame                frame
80         0, 1     not-ready frame      frame                frame
81         1, 2, 3  not-ready frame      frame                frame
82         0, 3     no frame             no frame             no frame
83         1, 2     no frame             no frame             no frame
=========  =======  ===================  ===================  ==========

In the four-state run the merger's ``record_late`` was unknown for one core
cycle at the second set-up of the record stores after reset (merger phase
20), because ``stores_left`` read ``queue_ready`` of engines 1 to 5. The
engines' candidate counts of the first slot are unknown in Icarus, and the
merger's rank offsets carried them into the head and tail of those stores
at the first set-up. ``SCHEDULE_STATUS`` kept the unknown bit, so the read
at the end of the case returned 0x0000000X and drove ``spi_miso`` unknown.
Before the flag became a one-cycle pulse (commit 7a3c155) the unknown
condition left the sticky flop at 0 in Icarus, and nothing read it. Since
the fix after release 1.5 the check of waiting records starts at the third
set-up after a core reset (specification section 7), and the four-state
run passes: ``smoke`` in Icarus, 23 passed and 0 failed,
``SCHEDULE_STATUS`` 0x00000000 and no unknown control output.

In ``manual_tap`` the scan trains the lanes of link 2 at taps 104 to 108,
in the second eye, and the tap write moves them to tap 41 in the first eye.
The move passes a bit edge, so the data of every lane arrives one bit
earlier and each lane loses its sync pattern at its lock position. Word
alignment of link 2 stops, ``status[1]`` falls and slot indices 30 to 32
lose the link. Each lane also clears ``trained`` while the tap moves. The
specification says only that the lane holds the tap set by hand, and gives
no such loss.

Since the interface datasheet gives this retrain (section 3.2), the case
checks it as section 3.9 describes. ``python3 -m pytest -q -n 2 -m long -k
manual_tap tests/test_resets_limits.py --runxfail`` on commit 1b4df06 (RTL
of f88d5f6) passed both variants with 710 checks each, link 2 incomplete in
slot indices 88 to 90 of the layout of that commit. The three bad-input
tests of the retrain failed as they must, and ``python3 -m pytest -q -n 3 -m
"not long" tests/test_resets_limits.py`` passed all 24 tests.

The rate runs (``make rate-runs RATE_SLOTS=1000 RATE_JOBS=3``, commit
b5e50f0 on the RTL of commit 5357628) passed in all six runs with 4,011
checks each, which include the read of the schedule flags at the end of
every run (7 min 29 s).

The bend filter tests were first run at commit dfbd200, against the RTL
and model of commit f8f0ed4, which have no filter. ``model/run_model.py``
of that commit writes neither ``register_writes.txt`` nor
``expect_bend.txt``, so for these runs a local copy, not committed, added an
empty write list and zero bend registers to every folder. ``VERILATOR_JOBS=3
python3 -m pytest -q -n 3 -m "not long"`` on the five files of ``make
tb-test`` and ``tests/test_bend_filter.py`` gave 117 passed, 18 failed and 2
expected failures in 8 min 9 s, both Verilator builds included, and at
commit a583ae5 the same counts in 6 min 40 s. Every test
of the earlier files passed except ``registers``, and the four checks of the
aimed writes passed. By hand, three writes at ``c`` = 0, 58 and 59 of
``smoke`` with 20 data slots also landed in their cycles in the core phases
1 to 3 (``+pll_phase``) and when moved by 6 ns either way, and every one
missed by one cycle when moved by a whole core cycle either way. The failures wait for the filter, as the
following table gives them.

=====================================  =====  ==========================================
Test                                   Waits  Stops on
=====================================  =====  ==========================================
the six CI bend cases, A and B         model  the model gives no bend drops
filter off, ``smoke``, A and B         model  ``run_model.py`` cannot read
                                              ``bend_enable 0``
``bend_first_cycle``, A and B          RTL    ``refused`` reads 0 after the two decoded
                                              writes
``registers``, A and B                 RTL    ``ID`` revision 0x03, ``BEND_CONTROL``
                                              reads 0
=====================================  =====  ==========================================

With the same stand-in, ``python3 -m pytest -q -n 3 -m long`` on the five
files gave 73 passed and 9 expected failures in 13 min 10 s. One of these
hid a fault of the testbench, because the Icarus build of that commit did not
elaborate (the register write process used ``actions_started`` before its
declaration), and the expected failure of the four-state run (then a listed miss) took
the build error for the known one. The process moved after the declaration at commit
6cd4aca, the Icarus run again failed only as that listed miss (24 passed, 2
failed: ``SCHEDULE_STATUS`` unknown, ``spi_miso`` unknown), and
``test_icarus_build`` now builds it outside the expected failure.

The CI and long bend cases were also simulated on that RTL in both
variants, with the planted-stub checks taken for the filter off. These runs
check the timing of the writes and reads against the traffic, the soft
resets and the warm-up, not the filter. Every write landed in its aimed
cycle, and every check passed except the ``BEND_STATUS`` reads, whose
register that RTL lacks, and the end of ``bend_core_reset`` and
``bend_core_reset_long``. There ``SCHEDULE_STATUS`` reads 0x4
(``readout_late``) with ``SCHEDULE_FAULTS`` 1 in A and 2 in B. The same
stimulus without the core reset, or with threshold 5, raises no flag, so a
walker reports a late readout after a core reset in mid-traffic when the
threshold is 1. The cause was the readout of buffers filled before the
reset. The first sweep after the release lost its first shift and kept the
old nonempty bits, and the walkers of that slot ran on across the restart
at the first marker into the next slot. Since the sweeps after a core reset
or a restart find no candidates (specification section 6.4), both cases,
and ``core_reset`` at threshold 1, end with ``SCHEDULE_STATUS`` 0 in both
variants and the frames of the model. A case simulates in 7 to 10 s in the CI set and up to 19 s in
the long set.

The release checks of commit d34075b ran the filter in its final form. The
CI part of ``make test`` gave 139 passed and 2 expected failures (the
manual tap case in A and B) in 6 min 21 s on five workers, with every bend
case, the filter-off ``smoke`` runs, the aimed-write checks and the bend
window unit testbench in both variants. ``make tb-long`` gave 113 passed
and 16 expected failures in 15 min 15 s: the eight marker phase cases
(then listed misses) and the filter-off runs of ``core_reset``,
``transmit_reset``, ``sram_reset`` and ``core_reset_first`` in both
variants, which fail with "links not up at the end of the warm-up" and are
listed misses. Every long bend case passed in A and B.

Those eight runs failed because the testbench's fifth setup transaction,
the ``BEND_CONTROL`` write, ended at 32.75 us, so the warm-up read and the
reset writes queued behind it and the transmit reset of ``transmit_reset``
took effect 3,527 ns late (run record Filter-off Reset Runs and Manual
Tap). With the setup and warm-up read of section 2.3, at commit 27e2e0c on
three workers, the testbench files of ``make tb-test`` gave 141 passed and
2 expected failures (``manual_tap`` in A and B) in 8 min 10 s, and those of
``make tb-long`` 121 passed and 8 expected failures (the marker phase
cases) in 20 min 32 s, with the filter-off reset runs as normal tests.

8. Planted Bugs
===============

CI plants faults in copies of the repository and fails unless its own checks
see each one. The faults are drawn by ``tests/mutants/draw.py`` and kept in
``tests/mutants/faults.json``, and ``tests/mutants/run.py`` plants and checks
them. ``make mutants`` runs the self-tests of the runner and then the runner,
and ``.ci/run`` calls it after ``make test``.

8.1 Draw
--------

A draw takes a seed and the sources of one commit. It picks lines uniformly
from a pool, then an operator among those that apply to the line, then one
place on the line. The design pool holds every code line of ``rtl/*.v`` and
``rtl/*.vh`` that an operator applies to, except the EHXPLLL parameter lists.
Declared ranges (``wire [7:0]``) and loop steps are left out, because a fault
there only resizes a net or never ends a loop. The settings pool holds the
LOCATE, IOBUF and FREQUENCY statements of the LPF, the rows of the region
table and the EHXPLLL dividers of ``board_clocks.v`` and ``rx_capture.v``.
The settings of ``flow/flow.mk`` and the EHXPLLL phase parameters are in
neither pool. The operators are listed in the following table.

=======================  ===================================================
Operator                 Change
=======================  ===================================================
``invert_condition``     ``if (c)`` becomes ``if (!(c))``
``swap_operands``        ``a - b`` becomes ``b - a``, ``{a, b}`` becomes
                         ``{b, a}`` (also for < <= > >= << >> / %)
``constant_by_one``      a literal up or down by one unit of its last digit
``replace_operator``     && and \|\|, & and \|, + and -, == and !=, < and <=,
                         > and >=, << and >>
``drop_term``            ``a & b`` becomes ``a`` or ``b`` (also for && \|\|
                         \| ^ + -), operands taken by precedence
``change_pin_location``  LOCATE to a free bonded ball of the same bank
``change_io_standard``   IO_TYPE to another of LVCMOS33, LVCMOS25 and LVDS
``change_pll_divider``   an EHXPLLL divider up or down by one
``move_region_corner``   one corner of a region by up to two tiles
=======================  ===================================================

A later draw only adds rows. A row leaves the table only when its fault does
not build or the logic of its line has been deleted. A fault that leaves
every pin unchanged stays in the table, marked equivalent with the argument,
and another fault is drawn. Only the checks, status and note of a row are
edited by hand. ``python3 tests/mutants/draw.py --verify`` repeats every
recorded draw from its seed and commit and fails on any difference, so it
needs the history back to the first draw.

8.2 Placement
-------------

A row keeps the file, the line number at the draw, the text of the line, the
nearest code lines above and below, and the changed fragment before and
after. The runner looks for the text first. Among equal lines it takes the
one with the most matching neighbours, then the one in the original file,
then the one nearest the old line number, and it also searches the other
files of the same folder in case the line has moved. When the text is gone
because the line was rewritten, the candidate line must hold the fragment
exactly once, compared without white space, and score at least 0.5 on
similarity with the old line and neighbours, 0.1 ahead of the next
candidate. Otherwise the run stops before any check and names the row.

8.3 Checks
----------

Each row lists the CI checks that should see its fault, cheapest first. The
draw fills them in by file as given in the following table, and they may be
edited later as the CI set changes.

=====================================  ==========================================
Fault in                               Checks
=====================================  ==========================================
LPF                                    ``make check-pins``
dividers of ``board_clocks.v``         ``make check-plls``
region table                           none, because no CI check reads it
other lines of ``board_clocks.v``      ``make lint-clocking``, then as other RTL
``clock_monitor.v``, ``reset_sync.v``  ``make lint-clocking``, then as other RTL
other RTL                              ``make lint``, then the testbench cases
                                       ``smoke`` and up to three cases of the
                                       unit in variant A, and in B as well when
                                       the line names ``VARIANT``
=====================================  ==========================================

For each fault the runner copies the tree without ``build/`` and ``.git``
into ``build/mutants/fault-N``, changes the one line, checks that nothing
else changed, and runs the checks in the copy until one fails. Every check
that a fault uses must also pass on the unchanged tree, or no verdict
stands. A failure counts as a catch only when the check reached a verdict.
A testbench build that fails or a Verilator error in lint means that the
fault does not build, and a trace-back from a check script means that the
check crashed. Both fail the run, as do a time-out (30 minutes a check) and
a fault that is not caught. The faults run side by side (``MUTANT_JOBS``,
default 4), and so do the checks of the unchanged tree.

The self-tests (``tests/mutants/test_run.py``) show that a fault in a
comment line of the LPF is missed and fails the run, that a lost line stops
it, that a check failing on the unchanged tree voids the verdicts, that a
stopped simulation is a catch and not a build failure, and that an edited
row fails the draw check.

8.4 Faults
----------

Draw 1 used seed 2718 on commit 0cc6d82 for three design faults and one
settings fault. Draw 2 used seed 2719 on commit 3a26da5 for one design
fault, after fault 1 was found equivalent. The rows are given in the
following table.

==  ===============================  ====================  ===================================  ==========
ID  Line                             Operator              Change                               State
==  ===============================  ====================  ===================================  ==========
1   ``ht_engine.v`` 157              constant_by_one       ``remaining_next != 6'd0`` to        active
                                                           ``6'd1``
2   ``ht_walker.v`` 127              constant_by_one       ``core_phase[3:0]`` to ``[4:0]``     active
3   ``async_fifo.v`` 59              replace_operator      ``carry & value[index]`` to ``|``    active
4   ``avarua_ht.lpf`` 174            change_io_standard    ``sram_addr[0]`` LVCMOS33 to LVDS    active
5   ``spy_sram.v`` 284               drop_term             ``stub_write ||`` dropped from the   active
                                                           spy write enable
==  ===============================  ====================  ===================================  ==========

Fault 1 was equivalent up to commit d74dbc1. The engine flag
``queue_overrun`` fed only ``schedule_fault`` in ``avarua_ht.v``, which
drove no pin, register or memory, so the pins behaved the same and
synthesis removed the logic. Since that commit the three schedule flags
reach ``SCHEDULE_STATUS`` and ``SCHEDULE_FAULTS`` (interface document,
sections 3.2 and 3.3), and the fault is active. ``remaining_next`` never
equals 1, because the lowest stub of a row is always the one taken, so the
mutated compare raises ``queue_overrun`` at every window switch. A case
catches it only when it reads one of the two registers.

8.5 Results
-----------

The results of ``make mutants`` on commit 133a75f, with the log names of the
runner made safe for a check that names a test file, are given in the
following table. The run shared the machine with eight place-and-route runs
and reused the testbench build of the unchanged tree, as it does after
``make test`` in CI.

=====  ==================================================  ===================
Fault  Checks run, with seconds                            Verdict
=====  ==================================================  ===================
2      ``lint`` fails (33), WIDTHTRUNC at line 160         caught by lint
3      ``lint`` passes (31), ``smoke`` A passes (232,      caught by
       build included), ``crc_error`` A fails (9), 6       ``crc_error`` A
       frames wrong
4      ``check-pins`` fails (1), IO_TYPE of                caught by
       ``sram_addr[0]`` LVDS, LVCMOS33 expected            ``check-pins``
5      ``lint`` passes (34), ``smoke`` A passes (232),     caught by
       ``spy_light`` A fails (97), 7 spy words wrong       ``spy_light`` A
=====  ==================================================  ===================

The ten checks passed on the unchanged tree, and the runner took 366 s. The
lines of faults 2 and 4 had moved and were found by their text. On commit
269ec94, before the spy readout case existed, fault 5 was missed and the run
failed.

On the RTL of commit d74dbc1, ``make mutants MUTANT_JOBS=1`` planted all
five faults and caught faults 2 to 5 by the same checks as above. Fault 1
was missed: ``lint`` (13 s) and the cases ``smoke`` (94 s, build
included), ``full_list``, ``full_record`` and ``back_to_back`` of A (4 to
5 s each) passed, because no case read the schedule registers. The run
therefore failed. The unchanged tree passed its ten checks, and the runner
took 405 s.

Draws 3 and 4 were taken over the bend filter's lines (``draw.py --since
b637147 --match 'bend|window'``), and a line that names the bend or its
window is also checked by four bend cases. Fault 9, the reset value of an
engine's bend count, is equivalent: the count starts the slot that
overlapped the reset, which gets no frame, and is cleared at the next
``DROP_PHASE`` before any framed slot, so draw 4 added fault 10. Fault 7 is
also checked by the register check, which reads ``BEND_CONTROL`` back.
``make mutants MUTANT_JOBS=2`` at commit d34075b planted nine faults and
caught all nine in 470 s, as the following table gives.

=====  ==================================================  ===========================
Fault  Line                                                Caught by
=====  ==================================================  ===========================
1      ``rtl/ht_engine.v`` 171                              ``smoke`` A
2      ``rtl/ht_walker.v`` 165                              lint
3      ``rtl/async_fifo.v`` 59                              ``crc_error`` A
4      ``constraints/avarua_ht.lpf`` 179                    ``check-pins``
5      ``rtl/spy_sram.v`` 326                               ``spy_light`` A
6      ``rtl/ht_column.v`` 112, high bound of the gate      lint
7      ``rtl/register_file.v`` 722, ``BEND_CONTROL`` read   ``registers`` A
8      ``rtl/link_transmitter.v`` 275, trailer bend field   lint
10     ``rtl/register_file.v`` 275, table write accept      ``bend_refused`` A
=====  ==================================================  ===========================

9. Release Checks
=================

The release checks are make targets in ``tests/verification.mk`` and run
outside CI. Each one writes a summary under ``build/`` and fails when its bar
is not met or a part of it cannot run. Every target first runs
``tests/test_release_checks.py``, in which each checker is shown to fail on
bad input (a failed run, a missing report line, a missed line without a
waiver, a stale waiver, a cell without a model). The targets are listed in
the following table.

========================  ===============================  ====================================================
Command                   Summary                          Bar
========================  ===============================  ====================================================
``make rate-runs``        ``build/rate_runs.txt``          every frame of the full-occupancy runs equals the
                                                           model's, one a slot at 100 bunch ticks, and no
                                                           track is lost with the filter on and found with
                                                           it off
``make coverage``         ``build/coverage.txt``           90 % of the RTL lines, a waiver for every missed
                                                           line group
``make netlist-smoke``    ``build/netlist_smoke.txt``      ``smoke`` passes on the synthesized netlist of
                                                           both variants, every block form has a model and
                                                           is written and read back, and the half order
                                                           probe agrees with specification section 13.1
``make check-copies``     printed                          no kept copy of a unit carries the name of another
                                                           unit's register (``flow/check_copies.py``)
========================  ===============================  ====================================================

``make release`` (``flow/release.py``) runs these targets with the CI set,
the long set and the sign-off, and writes one line a part to
``build/release_summary.txt``. The detail of a passing part carries the
figures given in the following table, read from the part's output or
summary. A part that passed but whose figures cannot be read is listed as
failed.

=================  ===================================================================
Part               Detail
=================  ===================================================================
test               number of pytest sessions and their total passed and xfailed counts
tb-long            passed and xfailed counts of its one session
rate-runs          runs with every frame equal to the model's, track efficiency of A
                   and B with the filter on and off, and the path of the table
coverage           covered and total RTL lines and their percentage
netlist-smoke      passed checks of every case on each netlist, and the bad
                   expectation seen to fail on each
=================  ===================================================================

9.1 Rate Runs
-------------

``tests/rate_runs.py`` runs ``full_uniform``, ``full_zordered``,
``engine_overload`` and ``bend_tracks_full`` in both variants, with the
filter on and off, over 2,000 consecutive data slots (``RATE_SLOTS``) after
the warm-up, with 34 stubs on every link in every slot. The link clocks
drift as described in section 2.2. The testbench is built once per variant
in ``build/rate/tb`` with its parameter ``MAX_SLOTS`` (96 in the regression)
raised to fit the run, and the sixteen runs go ``RATE_JOBS`` at a time
(default 6).

A 20-slot ``full_uniform`` run of each variant measures the simulation speed
first, and each run gets a time-out of four times the estimate from it plus
10 minutes. Note that the generator and the model take
about 35 ms a slot each, which is more than the simulation.

A run passes when the generator and the model accept the case, every slot
after the warm-up has flag 0, the testbench ends with no failure and at
least four passed checks a slot, and ``model/compare.py`` finds no
difference. The testbench fails a slot index that has no frame, a second
frame or a latency other than 100 bunch ticks, so a pass shows exactly one
frame a slot on each output link, equal to the model's.

The drop and truncation figures are counted from the model's slot summaries,
which the frames matched word for word. The drop fields of word 33 saturate
at 255, so the totals below are the model's unsaturated counts. A record is
taken as single-track when the stubs touching its bin are one a layer of its
layer map. These stubs are the entries of the engine's router list whose rows
in the record's column (``geometry.column_rows``) include the record's row.
A single-track record is short when it carries fewer indices than these
stubs.

The following table gives the results of ``make rate-runs RATE_JOBS=4`` at
commit b8a6e8d (seed 1), with the RTL of commit e8237dd. ``make rate-runs
RATE_JOBS=3`` at commit 9983e74, whose receive FIFO holds its head in flops
and whose link readers make the header check, gave the same figures in every
cell of the table, so the FIFO and reader change costs no record index.
The release run at commit 9576558 (``make rate-runs RATE_JOBS=6``, RTL of
commit ec64f4a with the per-unit control copies, the engine rework and the
slot data held in core flops) gave the same figures again, and so did the
release checks of commit 86af447, whose links 1 and 3 take their bit groups
on the word clock, and of commit 672bc31, whose walker takes its stop
decision from three copies of its flags.
Every run passed with 8,010 checks, which are the
ID read, the link check and four checks in each of the 2,002 slots after the
warm-up. The target took 20 minutes, and a run took 250 to 275 CPU seconds
of simulation against an estimate of 312 from the probes (5.9 us per CPU
second). Every run took in 408,000 stubs. No run had a range or eta drop,
because these cases draw every stub inside the field ranges, and no slot had
more than 32 candidates, so the overflow count stayed at zero.

===================  =======  ==========  ========  ==========  =================  ===================
Case                 Variant  Candidates  Capacity  List drops  ``trunc`` records  Short single-track
                                          drops                                    records
===================  =======  ==========  ========  ==========  =================  ===================
``full_uniform``     A        3,852       3         0           287 (7.5 %)        132 of 2,580 (5.1 %)
``full_zordered``    A        5,889       0         0           201 (3.4 %)        95 of 3,900 (2.4 %)
``engine_overload``  A        5,293       243,342   0           2,150 (40.6 %)     939 of 2,798 (33.6 %)
``full_uniform``     B        18,511      3,624     43          4,630 (25.0 %)     2,615 of 12,825 (20.4 %)
``full_zordered``    B        12,810      0         49          1,860 (14.5 %)     802 of 7,720 (10.4 %)
``engine_overload``  B        9,496       246,909   43          5,246 (55.2 %)     3,145 of 6,363 (49.4 %)
===================  =======  ==========  ========  ==========  =================  ===================

Every candidate was sent as a record. In A a single-track bin holds at most
six entries, fewer than the list depth and the eight indices of a record, so
every short single-track record of A was cut by the walker's read deadline.
In B the lists hold seven entries, so the list depth can cut a record as
well. The runs use one seed and the three stub assignments of the generator,
so the figures describe these distributions and not physics events.

``bend_tracks_full`` places four tracks a slot among noise stubs of narrow
bends (specification section 14.8). The generator writes the truth of every
track to ``stim_tracks.txt`` in the case folder (slot index, track, rho,
phi_T, z_T and the indices of its stubs), and the on and off runs of a
variant take the same stimulus. The figures of a track run are counted from
the model's maps, which the frames matched word for word, by the following
rules.

- The bin of a track is in its own column (the column of its rho) and in
  every engine and row that all of its stubs reach with the filter off
  (``geometry.eta_engines`` and ``geometry.column_rows``). A track whose
  stubs share no such bin is counted as lost in both states.
- A track is found when its bin is a candidate and the track's own stubs,
  as taken by the engine and entered through their windows, give the bin
  the track's full layer map. A noise stub cannot stand in for a track stub
  that the engine dropped at its capacity.
- A candidate matches a track when the track's own stubs in its bin reach
  the threshold, so the neighbouring bins of a track are not fakes. Every
  other candidate is a fake.
- A track found with the filter off and lost with it on fails the run.
  Its stubs are listed in ``build/rate_runs.txt`` with link, word, layer,
  ``r_T``, bend, class and window, and the own column of the track.

The candidate count from the maps must equal the model's slot summary, or
the run fails. ``tests/test_release_checks.py`` shows that a window emptied
for one stub of a track loses the track, that the trace names that stub, and
that a run with the filter on and no run with it off fails.

The following table gives the track runs of ``make rate-runs RATE_JOBS=3``
at commit f17e17e (seed 1, 2,000 data slots a run, 8,000 tracks a run).
All sixteen runs passed with every frame equal to the model's, and the
twelve runs of the other cases gave the figures of the table above in every
cell. The drops are totals over the 2,000 slots.

=======  ======  ==========  ==========  ======  ===========  =====  ========  =======
Variant  Filter  Tracks      Candidates  Fakes   ``trunc``    List   Capacity  Bend
                 found       a slot      a slot  records      drops  drops     drops
=======  ======  ==========  ==========  ======  ===========  =====  ========  =======
A        on      99.74 %     9.25        0.70    12.66 %      0      75        37,422
A        off     99.74 %     12.44       3.88    24.14 %      0      75        0
B        on      86.97 %     14.04       2.16    48.82 %      3,451  7,081     27,528
B        off     86.97 %     26.45       14.42   58.10 %      6,529  7,081     0
=======  ======  ==========  ==========  ======  ===========  =====  ========  =======

No track was lost with the filter on and found with it off, so the
configured table kept the own column of every track stub of the runs. The
filter removed 82 % of the fakes in A and 85 % in B and halved the share of
records with ``trunc`` in A. The tracks that were not found are the same in
both states. In A they are 13 tracks short of a stub at the engine capacity
and 8 whose stubs share no bin. In B 1,027 of the 8,000 tracks (12.8 %) lost
a stub at the capacity of 63 stubs an engine, because four engines take the
204 stubs of a full slot and the stubs that reach two engines, and 15 shared
no bin. With the filter off 2,094 candidates of B were not sent, against
none with it on. The figures hold for the assumed stimulus of specification
section 14.8 only.

9.2 Line Coverage
-----------------

``make coverage`` runs ``tests/test_top.py``, ``tests/test_resets_limits.py``,
``tests/test_spy_registers.py``, ``tests/test_bend_filter.py`` and
``tests/test_interface_outcomes.py`` with the pytest plugin
``tests/coverage_build.py``. The plugin adds ``--coverage-line`` and the
control file ``tests/coverage.vlt`` to the test module's own Verilator
command, moves the builds and case folders to ``build/coverage`` and gives
every run its own ``coverage.dat``. All testbench tests of ``make tb-test``
and ``make tb-long`` run, except the Icarus run and the primitive self-tests,
which do not use the Verilator build of the design. The control file turns
coverage off in ``tb/``, because counting the testbench made the runs seven
times slower. The three runs that must fail end in ``$fatal`` and write no
coverage file.

``tests/coverage_report.py`` merges the files with ``verilator_coverage``,
reads the merged lcov file and counts a line of ``rtl/`` as covered when any
of its coverage points was hit. A missed line group is a run of missed lines
with no hit line between them. Every group must lie inside an entry of
``tests/coverage_waivers.txt`` (file, line range, reason), and an entry that
matches no missed line fails as well. The entries follow RTL line numbers,
so every edit of a listed file needs the list checked.

The following table gives the files with missed lines in ``make coverage``
of the release run at commit 9576558, where 97 tests passed in 11 min 51 s
and 83 coverage files were merged (the same lines as in the release run at
commit 74ba02b and in the release checks of commit 86af447). ``make
coverage`` at commit e7b3dd7, after the walker's stop copies and the
two-level register read, missed the same groups (30 lines), with ``ht_walker.v`` at
266 of 268 and ``register_file.v`` at 222 of 222, in total 2,005 of 2,035
lines (98.5 %); at commit 672bc31 it failed only because two walker
waivers still named the old line numbers. In the release checks of commit
ea33700, after the tap mover's registered compares, 97 tests passed in
11 min 50 s and ``rx_tap_control.v`` had 100 of 108 lines, with the same
missed groups (8 lines), in total 2,018 of 2,049 lines (98.5 %). The other files are covered completely, except
``avarua_ht.v``, ``board_clocks.v`` and ``ht_bin_ram.v``, which hold only
instances and continuous assignments and carry no line points.

========================  =====  =======  =======  ==============================================
File                      Lines  Covered  Percent  Missed lines
========================  =====  =======  =======  ==============================================
``candidate_merger.v``    146    144      98.6     odd engine count, ``record_late``
``crc16.v``               17     0        0.0      constant functions of the parity masks
``ht_engine.v``           127    125      98.4     ``queue_overrun``
``ht_walker.v``           225    223      99.1     ``readout_late``
``rx_tap_control.v``      94     87       92.6     manual tap, eye scan without a passing step
Total                     1984   1954     98.5
========================  =====  =======  =======  ==============================================

At commit 3cc0af2, with the interface outcome cases added, 241 tests
passed in 22 min 42 s and 2,199 of 2,221 RTL lines were covered (99.0 %).
The manual tap lines and the walker's ``readout_late`` at the first fetch
are now reached (by ``manual_tap`` and by the marker restarts), so their
waivers were removed. The report of that run failed only on the stale
walker waiver and passes with it removed.

The bar is met, and every missed group has its entry. The lines that real
cases would reach but no case does are a manual tap setting at a link and
the return to automatic taps, and an eye scan that finds no passing step.
The other missed lines are elaboration-only functions, a branch for an odd
engine count and the setting of three fault flags (``queue_overrun``,
``readout_late``, ``record_late``). The first two are never raised by a
correct design. The line that sets ``record_late`` was hit in a run of
commit 4ee04f5 whose case was not traced, and is hit by no case at commit
3db4f4e and later; the testbench does not read the flag.

Line coverage does not measure conditions, toggles or state transitions, and
the two variants are merged, so a line counts as covered when either variant
reaches it.

9.3 Netlist Smoke Test
----------------------

``make netlist-smoke`` synthesizes both variants with the flow's
``make synth`` (``synth_ecp5 -nowidelut``). ``tests/netlist_smoke.py`` then
writes each JSON netlist as Verilog with Yosys (``read_json``, ``rename
avarua_ht avarua_ht_netlist``, ``write_verilog -noattr``) and builds it with
the testbench in Verilator. Synthesis drops the ``VARIANT`` parameter, so the
shell ``tests/netlist_top.v`` restores the ports and parameter of
``avarua_ht`` around the netlist, and the ID register read checks the
variant. The ``smoke`` case must pass with the same checks as on the RTL, and
a copy of it with a wrong expected word 33 must fail.

Every cell type of the netlist must have exactly one model, or the check
fails. The models are taken as given in the following table.

================================================  ==================================================
Cells                                             Model
================================================  ==================================================
``LUT4``, ``CCU2C``, ``TRELLIS_FF``,              Yosys ``ecp5/common_sim.vh`` and
``TRELLIS_DPR16X4``                               ``ecp5/ccu2c_sim.vh``, included by
                                                  ``tests/netlist_cells.v``
``$_TBUF_`` (SRAM data bus)                       Yosys ``simcells.v``
``DP16KD``, ``PDPW16KD``, ``MULT18X18D``          ``tb/primitives``
``EHXPLLL``, ``OSCG``, ``DCCA``, ``DELAYF``,      ``tb/primitives``
``IDDRX1F``, ``IDDRX2F``, ``ODDRX1F``,
``ECLKSYNCB``, ``ECLKBRIDGECS``, ``CLKDIVF``
``$scopeinfo``                                    none, not written to the Verilog netlist
================================================  ==================================================

The Yosys library has only blackboxes for the block RAMs and the multiplier.
``ecp5/cells_sim.v`` itself is not read, because it declares an empty
``DP16KD`` that would clash with the testbench model. The Yosys models carry
specify blocks, which Verilator ignores, so the run has zero delay and checks
the mapped logic, not its timing. The block RAMs, the multipliers and the I/O
and clock primitives run on the same models as in the RTL runs, so the
assumptions of section 4 apply here as well.

Each DP16KD, PDPW16KD, TRELLIS_DPR16X4 and MULT18X18D of a netlist is given a
form by its widths, register modes and written ports, or for the multiplier
by its register stages and operand signs. A form fails the check when its
model does not cover it. That is the case for a DP16KD width outside 1 to 18
and 36, unequal register modes at width 36, port B written at width 36, an
asynchronous read reset in use, any PDPW16KD read of 36 bits, and a
multiplier with bypass, cascade inputs or a high-speed clock. A monitor bound
into every such cell (``tests/netlist_cells.v``) reports at the end of the
``smoke`` run how often the cell was written, read, and read at a word that
had been written. A form fails unless at least one of its cells was written
and read back, or read for a form without a write port, and unless every
cell of it reported. In every run the check is also given a planted
PDPW16KD 36/36 cell and the reports of one form removed, and must reject
both. ``tests/netlist_smoke.py --forms`` lists the forms of given netlists
without simulating them.

Before the netlists, a half order probe runs one memory of each 36-bit form
through the installed Yosys and nextpnr on an LFE5U-25F: an inferred
512 x 36 memory, a PDPW16KD and a DP16KD instance in the form of the
design. The probe fails unless Yosys puts the low half of the inferred
memory on DIA and DOA, the DP16KD instance keeps its pins through routing,
nextpnr lowers PDPW16KD with DO[17:0] on DOB, and all three blocks get
``MODE PDPW16KD`` with ``DATA_WIDTH_R 36``. The probe must also reject the
inferred memory with its read halves exchanged.

The following table gives the result of ``make netlist-smoke`` at commit
b8a6e8d (RTL of commit e8237dd) and at commit 764f1be (the RTL of the
sign-off runs). At b8a6e8d the target took 1.5 minutes with the syntheses and
the netlist builds reused. Each Verilator build of a netlist (about 66 MB of Verilog)
took 25 to 34 minutes with two threads on a loaded machine and 4.2 GB of
memory, and each run took about 16 s.

=======  ======  ======  ======  ===========  =====================  =========================
Variant  LUT4    FF      CCU2C   ``smoke``    Wrong word 33          Run
=======  ======  ======  ======  ===========  =====================  =========================
A        48,715  28,603  3,265   22 passed    21 passed, 1 failed    same counts as on the RTL
B        52,144  27,435  3,094   22 passed    21 passed, 1 failed    same counts as on the RTL
A        49,108  29,564  3,400   22 passed    21 passed, 1 failed    commit 764f1be
B        52,496  28,396  3,119   22 passed    21 passed, 1 failed    commit 764f1be
=======  ======  ======  ======  ===========  =====================  =========================

The block forms of the netlists of commit 7fd41e6 and their use in the
``smoke`` run of commit 1a1dcab are given in the following table, as cells
in the netlist and cells written and read back (read, for the ROM). The run
reused the syntheses and netlist builds of the same RTL, and the half order
probe passed on every point. The same check run with ``--forms`` on the
netlists of commit 7c72abd fails in both variants on their 11 PDPW16KD
cells with a 36-bit read.

==========================================  ===============  ===============
Form                                        A                B
==========================================  ===============  ===============
DP16KD 18/18 NOREG/NOREG, read only         6 / 6            6 / 6
DP16KD 36/36 NOREG/NOREG, written on A      74 / 62          56 / 50
DP16KD 36/36 OUTREG/OUTREG, written on A    11 / 11          11 / 11
PDPW16KD 36/18 NOREG                        96 / 29          96 / 43
TRELLIS_DPR16X4 WCK/WRE                     2,664 / 2,420    2,640 / 2,426
MULT18X18D, no registers, signed operands   108 / 108        108 / 108
==========================================  ===============  ===============

The check asks for one used cell a form, not for every cell, so a cell that
the ``smoke`` case leaves unwritten (some spy banks, counter memories and
bin lists) is not exercised on the netlist.

Only the ``smoke`` case runs on the netlist. Icarus was not tried, because
the Verilator build worked. The netlist is the synthesis output, before
placement and routing, so the routed netlist and its SDF delays are not
simulated.
