======================================
avarua-ht Control Interface Datasheet
======================================

1. Design
=========

The board controller reaches avarua-ht over a four-wire SPI port. The port,
the register file and the read window of the spy SRAM all run in the core
clock domain (70.14 MHz), and the SPI pins are oversampled there, so the
interface adds no clock. The registers configure the track finder, hold the
soft resets of every domain, report link and clock status and count the
results of every processed slot. The spy unit copies one slot in eight into
the external 512K x 36 synchronous SRAM, where the controller reads it
through the SRAM read window.

The register file and the SPI port are reset by ``reset_n`` and by a loss of
core PLL lock only, so a soft reset written over SPI never affects the port
that wrote it. The pin assignment is given in the document avarua-ht
pinout and clocking (``doc/pinout.rst``). The signals of the port are
listed in the following table.

==============  =====  ==========================================
Signal          Dir    Function
==============  =====  ==========================================
``spi_sclk``    in     serial clock, mode 0, at most 10 MHz
``spi_cs_n``    in     chip select, active low (pull-up on chip)
``spi_mosi``    in     data from the controller
``spi_miso``    out    data to the controller, driven at all times
==============  =====  ==========================================

2. SPI Protocol
===============

2.1 Transaction
---------------

The port is an SPI slave in mode 0 (CPOL = 0, CPHA = 0). A transaction
starts when ``spi_cs_n`` falls and carries exactly 48 bits, most significant
bit first, each sampled by the port on a rising edge of ``spi_sclk``. The
bits are arranged as the following table shows.

===========  =========  ==================================================
Bit times    Field      Content
===========  =========  ==================================================
1            R/W        1 = read, 0 = write
2 to 16      address    register address [14:0]
17 to 48     data       write: data [31:0] on ``spi_mosi``
                        read: data [31:0] on ``spi_miso``
===========  =========  ==================================================

A write takes effect at the 48th rising edge. A read returns the register
table as it was two core cycles before the port acts on the last address bit
(section 2.2), except that status from other units (``LINK_STATUS``, the
slot fields of ``CLOCK_STATUS``, ``SPY_STATUS``, the SRAM data registers and
the tap readback of each link) is read from a copy one core cycle older, and
a counter (section 3.3) is returned as it was up to five core cycles
earlier. The port drives
``spi_miso`` low outside the data bits of a read and while ``spi_cs_n`` is
high. The port is the only slave on its bus, so ``spi_miso`` needs no
tristate.

A transaction that ends before its 48th rising edge is ignored: no register
is written and no read side effect takes place. Rising edges after the 48th
are ignored until ``spi_cs_n`` has been high. Edges of ``spi_sclk`` while
``spi_cs_n`` is high are ignored.

2.2 Oversampling and MISO Timing
--------------------------------

``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` each pass through a two-flop
synchronizer in the core domain. A rising edge of ``spi_sclk`` is acted on
between two and three core cycles after it reaches the pin, and the value of
``spi_mosi`` taken for that bit is the one seen by the first synchronizer
flop in the same core cycle as the clock.

The register file fetches both words of a pair as soon as address bits
[14:1] are complete. It updates the data of a register pair three core
cycles after the rising edge of the 15th address bit is acted on (the
register select has two registered levels), and the data of a counter pair
four core cycles after it. The port takes the data at the next rising edge,
which at 10 MHz is acted on at least seven core cycles later. This leaves
two spare core cycles for counters and three for the other registers.

Because of the synchronizer, ``spi_miso`` does not change on the falling
edge of ``spi_sclk``. The next bit is driven shortly after the rising edge
that sampled the previous bit (for data bit 31, the rising edge of the last
address bit). The MISO output register is updated at most three core
cycles (42.8 ns) after that rising edge reaches the pin, and the output path
to the pin adds at most 14 ns (assumed figure), which gives the bound of
four core cycles (57 ns). The controller must sample ``spi_miso`` on the
rising edge of ``spi_sclk``. At 10 MHz, 43 ns remain for the board delay and
the controller's own setup time. The bit just sampled stays on the pin for
at least two core cycles (28.5 ns) after the rising edge, which is the hold
time the controller sees.

The following table gives the timing at the pins. Every minimum is at least
two core cycles, so that each level is seen by the synchronizer.

===============================================  =======  =======  ====
Parameter                                        Min      Max      Unit
===============================================  =======  =======  ====
``spi_sclk`` frequency                                    10       MHz
``spi_sclk`` high time                           30                ns
``spi_sclk`` low time                            30                ns
``spi_cs_n`` fall to first ``spi_sclk`` rise     30                ns
last ``spi_sclk`` rise to ``spi_cs_n`` rise      30                ns
``spi_cs_n`` high time between transactions      60                ns
``spi_mosi`` setup to ``spi_sclk`` rise          5                 ns
``spi_mosi`` hold after ``spi_sclk`` rise        20                ns
``spi_miso`` valid after ``spi_sclk`` rise                57       ns
``spi_miso`` hold after ``spi_sclk`` rise        28                ns
===============================================  =======  =======  ====

A transaction at 10 MHz takes 4.8 us plus the chip select times.

3. Register Map
===============

3.1 Summary
-----------

Registers are 32 bits wide and addressed by word. Every address not listed
reads as zero and ignores writes, and the address is decoded in full, so no
register appears at a second address. Unused bits read as zero. The access
types are R (read only), RW (read and write), RC (counter: read, and any
write clears it to zero whatever the data), RS (sticky status: read, and
any write clears every sticky bit whatever the data) and W (write only,
reads as zero).

The registers are listed in the following table. Link l (0 to 5) has a block
of six registers at 0x20 + 8l.

============  ====================  ======  ============  ================================
Address       Name                  Access  Reset         Content
============  ====================  ======  ============  ================================
0x0000        ``ID``                R       see 3.2       design and variant
0x0001        ``CONTROL``           RW      0x00000000    soft resets, counter clear
0x0002        ``THRESHOLD``         RW      0x00000005    layer threshold
0x0003        ``ENGINE_ENABLE``     RW      see 3.2       one bit an eta engine
0x0004        ``LINK_ENABLE``       RW      0x0000003F    one bit an input link
0x0005        ``LINK_STATUS``       R       n/a           link state flags
0x0006        ``CLOCK_STATUS``      R       n/a           PLL, reference and slot state
0x0007        ``SCHEDULE_STATUS``   RS      0x00000000    schedule faults seen
0x0008        ``SPY_CONTROL``       RW      0x00000001    spy enable and freeze
0x0009        ``SPY_STATUS``        R       n/a           frozen, busy, write pointer
0x000A        ``SRAM_ADDRESS``      RW      0x00000000    SRAM read address
0x000B        ``SRAM_DATA_LOW``     R       0x00000000    SRAM word [31:0]
0x000C        ``SRAM_DATA_HIGH``    R       0x00000000    SRAM word [35:32], valid
0x000D        ``BEND_CONTROL``      RW      0x00000001    bend filter enable, bank select
0x000E        ``BEND_STATUS``       RS      0x00000000    refused table writes, bank in use
0x000F        ``BEND_TABLE``        W       n/a           window table entry write
0x0010        ``SLOTS_PROCESSED``   RC      0x00000000    slots with an end entry
0x0011        ``CANDIDATES``        RC      0x00000000    candidates found
0x0012        ``RECORDS``           RC      0x00000000    records sent
0x0013        ``OVERFLOW``          RC      0x00000000    candidates beyond the first 32
0x0014        ``DROP_RANGE``        RC      0x00000000    stubs dropped, cause range
0x0015        ``DROP_ETA``          RC      0x00000000    stubs dropped, cause eta
0x0016        ``DROP_CAPACITY``     RC      0x00000000    stubs dropped, cause capacity
0x0017        ``DROP_LIST``         RC      0x00000000    stubs dropped, cause list
0x0018        ``NOT_READY_0``       RC      0x00000000    not-ready frames, output link 0
0x0019        ``NOT_READY_1``       RC      0x00000000    not-ready frames, output link 1
0x001A        ``PHASE_ERRORS``      RC      0x00000000    markers out of phase or missing
0x001B        ``SPY_EVENTS``        RC      0x00000000    spy events written
0x001C        ``SCHEDULE_FAULTS``   RC      0x00000000    core cycles with a schedule fault
0x001D        ``DROP_BEND``         RC      0x00000000    stubs dropped, cause bend
0x0020 + 8l   ``LINK_TAP_CONTROL``  RW      0x00000000    manual tap of link l
0x0021 + 8l   ``LINK_LANE_TAPS``    R       see 3.2       current tap of each lane
0x0022 + 8l   ``LINK_FRAMES``       RC      0x00000000    complete frames of link l
0x0023 + 8l   ``LINK_CRC_ERRORS``   RC      0x00000000    CRC errors of link l
0x0024 + 8l   ``LINK_INCOMPLETE``   RC      0x00000000    incomplete slots of link l
0x0025 + 8l   ``LINK_OVERFLOWS``    RC      0x00000000    frames lost to a full FIFO, link l
0x0060 + 8b   ``BEND_BOUNDARY``     RW      see 3.4       ring boundary of layer l, bank b
+ l
============  ====================  ======  ============  ================================

3.2 Configuration and Status Registers
--------------------------------------

``ID`` is a constant. Its fields are given in the following table.

=======  ==========  ===============================================
Bits     Field       Value
=======  ==========  ===============================================
[31:16]  design      0x4854
[15:8]   revision    0x04, the revision of this register map
[7:0]    variant     0x00 for variant A, 0x01 for variant B
=======  ==========  ===============================================

``CONTROL`` holds one soft reset bit for each domain of specification
section 10.1. A bit written 1 asserts the reset of its domain and holds it
until the bit is written 0. The fields are as follows.

=======  ==================  ======  ===========================================
Bits     Field               Access  Function
=======  ==================  ======  ===========================================
[0]      ``CORE``            RW      core domain reset
[1]      ``TRANSMIT``        RW      transmit domain reset
[2]      ``SRAM``            RW      SRAM domain reset
[13:8]   ``LINK[5:0]``       RW      receive domain reset of link l in bit 8 + l
[31]     ``CLEAR_COUNTERS``  W       1 clears every RC and RS register; reads 0
=======  ==================  ======  ===========================================

A write with ``CLEAR_COUNTERS`` set also writes the reset bits, so it must
repeat the bit of every reset that is to stay asserted.

After ``CORE`` is written 0 the engines find no candidates until the first
slot that starts at or after the next marker is swept (specification
sections 6.4 and 10.2). The slots before it are sent as not-ready frames, so
no frame depends on this.

The configuration registers are listed in the following table. A change
takes effect in the core cycle after the write. ``THRESHOLD`` and
``ENGINE_ENABLE`` are sampled by the engines once a slot, at the end of
``c`` = 124 of the slot to be swept, one cycle before its sweep
(specification section 6.4). Every candidate of a slot therefore follows
one value of each, and a change applies from the next sweep on.

=================  ==========  ======================================================
Register           Bits        Function
=================  ==========  ======================================================
``THRESHOLD``      [3:0]       fewest layers for a candidate; 0 acts as 1
``ENGINE_ENABLE``  [NE-1:0]    engine e enabled in bit e; reset 0x3F (A), 0x0F (B)
``LINK_ENABLE``    [5:0]       input link l enabled in bit l
=================  ==========  ======================================================

``LINK_STATUS`` gives four flags for each input link, link l in the lowest
bit of each field plus l. Every source flop in a receive or monitor domain
has its own two-flop synchronizer in the core domain. ``trained`` is the AND
of the four lane flags, taken after their synchronizers.

=======  ===============  =====================================================
Bits     Field            Meaning
=======  ===============  =====================================================
[5:0]    ``link_up``      aligned, and both FIFO sides out of reset
[13:8]   ``trained``      eye centring finished (section 3.5 of the spec)
[21:16]  ``aligned``      word alignment reached
[29:24]  ``clock_lost``   forwarded clock missing (links 0, 2, 4 and 5)
=======  ===============  =====================================================

``CLOCK_STATUS`` reports the clocks and the slot timing. Bits [3:0] come from
other domains through two-flop synchronizers.

=======  ====================  =================================================
Bits     Field                 Meaning
=======  ====================  =================================================
[0]      ``core_pll_locked``   PLL UR locked
[1]      ``tx_pll_locked``     PLL LR locked
[2]      ``reference_lost``    no edge of ``bunch_clk`` or ``bunch_clk_tx`` for 1 us
[3]      ``tx_slot_valid``     transmit slot number valid, low for four slots
                               after a confirmed phase restart (spec 2.4)
[4]      ``core_slot_valid``   core phase and slot number valid
[15:8]   ``core_slot``         slot number whose phase is counting
=======  ====================  =================================================

The four ``status`` pins show part of this state without a register access.
They carry no output register and are asynchronous to every board clock. They
are listed in the following table.

=============  ==============================================================
Pin            Level high while
=============  ==============================================================
``status[0]``  both PLL UR and PLL LR are locked
``status[1]``  every input link is up (the AND of ``link_up``)
``status[2]``  ``tx_slot_valid``
``status[3]``  ``core_slot_valid``
=============  ==============================================================

``SCHEDULE_STATUS`` reports the schedule checks of specification section
10.6, one bit a flag. A bit is set when any engine, or the merger, raises
its flag, two core cycles after the flag, and it stays set until the
register is written with any data or ``CLEAR_COUNTERS`` is written. A flag
raised in the core cycle of the clear leaves its bit set. The register file
is not reset by the soft resets, so the bits survive a core reset. A correct
design never sets them. The bits are listed in the following table.

=======  ==================  ==========================================================
Bits     Field               Set when
=======  ==================  ==========================================================
[0]      ``queue_overrun``   an engine discarded a stub of a closing slot, or its row
                             queue was written while full
[1]      ``record_late``     the merger wrote a record after the deadline of its entry,
                             or a record was still waiting when the next slot set up
                             the record stores (checked from the third set-up after a
                             core reset, specification section 7)
[2]      ``readout_late``    a walker found no candidate in its queue while it wanted
                             one
=======  ==================  ==========================================================

``LINK_TAP_CONTROL`` of link l stops the eye scan of that link and sets the
DELAYF tap of all four lanes by hand. ``LINK_LANE_TAPS`` reads back the tap
each lane uses, in scan or manual mode.

``LINK_LANE_TAPS`` has no reset value. It is a copy of the lane taps, taken
in the core domain when two samples after the synchronizer agree, and
neither a core reset nor a reset of the register file clears it. It shows a
tap within five core cycles of the lane taking it, once the tap has held
for two core cycles. A receiver reset sets every lane of its link to tap 0
while the word clock of the link runs, and the register follows until the
eye scan or the manual tap moves the lanes again.

=====================  =======  ==============  ======================================
Register               Bits     Field           Function
=====================  =======  ==============  ======================================
``LINK_TAP_CONTROL``   [6:0]    ``tap_value``   tap for every lane in manual mode
``LINK_TAP_CONTROL``   [16]     ``tap_manual``  1 = no scan, use ``tap_value``
``LINK_LANE_TAPS``     [6:0]    lane 0          current tap
``LINK_LANE_TAPS``     [14:8]   lane 1          current tap
``LINK_LANE_TAPS``     [22:16]  lane 2          current tap
``LINK_LANE_TAPS``     [30:24]  lane 3          current tap
=====================  =======  ==============  ======================================

A ``LINK_TAP_CONTROL`` write that changes the tap of any lane retrains the
link, whether or not the sample crosses a bit edge. A lane drops its
``trained`` flag and its lock while its tap moves, so ``trained``,
``aligned`` and ``link_up`` of the link fall, and ``status[1]`` with them.
The tap moves one step every three receive word cycles, so the full range
of 127 taps takes 3.2 us. The lanes lock again on the first header after
the tap has settled if the header before it was sampled in the same eye,
and otherwise on the second, and the receiver frames again from the next
header. A lane whose tap the write leaves unchanged keeps its lock, but the
link still retrains when another lane moves. A tap outside the eye keeps
the link down until the next write.

The link is marked incomplete from the slot that the router is reading when
``link_up`` falls, about 0.1 us after the write takes effect (specification
section 5.1), up to and including the slot whose header completes the lock,
at most seven slots. Each of these slots is counted in ``LINK_INCOMPLETE``
of the link and in neither ``LINK_FRAMES`` nor ``LINK_CRC_ERRORS``, because
the receiver stops writing words two cycles before the first moved sample
can reach a word. The slot being read when ``link_up`` falls keeps the
stubs read before the fall, and the later slots are processed without the
stubs of that link.
The other links, their counters and the slot schedule are not affected. The
bound holds for a link whose headers arrive at their marker edge within the
acceptance window (specification section 5.4). A link that runs ahead of
its slots can lose one slot more for each slot of lead or part of one,
because its waiting frames are read while the link is down.

The bound is derived in the following table, in receive word cycles (108 a
slot), from the header of the slot that the router is reading when
``link_up`` falls. The terms after the first two are counted from the fall,
although the tap value reaches the lane controls before it.

===========================================================  ======
Term                                                         Cycles
===========================================================  ======
header at the receiver to the router's check at ``c`` = 8    18
``link_up`` falling during the read of that slot, at most    108
tap value into the lane controls (two flops, equal samples)  5
tap move over 127 taps, with two cycles to start and settle  385
sync pattern through the receive pipeline                    5
tap settled for the next sync pattern, at most               521
===========================================================  ======

The first term is the check at most 14.7 core cycles after the marker edge
less the on-time header at the receiver 4.67 core cycles after it
(specification sections 2.2 and 5.1). Five slots are 540 cycles, so at most
four further headers arrive before the settled tap can be used, and two
more are needed for the lock. The link is therefore incomplete in at most
1 + 4 + 2 = 7 slots.

The spy registers are listed in the following table. Section 4 describes
the capture they control.

===================  =======  ====================  ===========================================
Register             Bits     Field                 Function
===================  =======  ====================  ===========================================
``SPY_CONTROL``      [0]      ``enable``            capture one slot in eight
``SPY_CONTROL``      [1]      ``freeze``            stop capture at the next event boundary
``SPY_STATUS``       [0]      ``frozen``            no event in progress and none will start
``SPY_STATUS``       [1]      ``busy``              an event is being captured or written
``SPY_STATUS``       [25:16]  ``write_pointer``     block of the next event (0 to 1023)
``SRAM_ADDRESS``     [18:0]   ``address``           SRAM word to read
``SRAM_ADDRESS``     [31]     ``auto_increment``    advance after each ``SRAM_DATA_LOW`` read
``SRAM_DATA_LOW``    [31:0]   ``data``              SRAM word bits [31:0]
``SRAM_DATA_HIGH``   [3:0]    ``data``              SRAM word bits [35:32]
``SRAM_DATA_HIGH``   [31]     ``valid``             the data registers hold the addressed word
===================  =======  ====================  ===========================================

3.3 Counters
------------

Every RC register is a 32-bit counter that wraps from 0xFFFFFFFF to zero, so
the controller takes rates as differences modulo 2^32. The counters are held
in block RAM at their register addresses and are updated by passes. A pass
starts when counts are waiting and no pass is running, and it reads, adds to
and writes back all 38 counters, one counter a core cycle. Each counter
goes through four stages of one core cycle each (read, hold, add, write),
so a pass ends 41 core cycles after its start. The first 30 go in address
order, from ``SLOTS_PROCESSED`` to ``LINK_INCOMPLETE`` of link 5, the six
``LINK_OVERFLOWS`` follow for links 0 to 5, and ``SCHEDULE_FAULTS`` and
``DROP_BEND`` are the last. Counts wait for a pass as follows:

* the counts of an end entry are taken by the next pass. A second end entry
  written before that pass starts replaces the first, which the merger never
  does while the slot phase runs (end entries are 63 core cycles apart).
* each transmit, spy, FIFO overflow and schedule fault event is held in a
  count of up to 15 a source, which the next pass takes and clears.

A write to a counter, or ``CLEAR_COUNTERS``, requests a clear, and the counter
reads as zero from the core cycle after the write. The next pass that reads
the counter writes it as zero plus the counts that pass adds, so counts still
waiting at the time of the clear are kept.

Most counters add the counts of each processed slot as the merger writes
them into the end entry of output link 0 (specification section 12.5), so
they agree with what was sent downstream. The per-slot counts saturate before
they are added (at 255 for each drop cause and 1023 for the overflow), so a
total is a lower bound when a slot saturated. The sources are given in the
following table.

=========================  ======================================================
Counter                    Increment
=========================  ======================================================
``SLOTS_PROCESSED``        1 for every end entry written
``CANDIDATES``             records in total plus overflow count of the slot
``RECORDS``                records in total of the slot
``OVERFLOW``               overflow count of the slot
``DROP_RANGE``             drop range of the slot
``DROP_ETA``               drop eta of the slot
``DROP_CAPACITY``          drop capacity of the slot
``DROP_LIST``              drop list of the slot
``DROP_BEND``              drop bend of the slot (trailer bits [26:19])
``NOT_READY_0``, ``_1``    1 for every not-ready frame started on the output link
``PHASE_ERRORS``           1 for every marker out of phase and 1 for every slot
                           start without a marker (spec 2.2)
``SPY_EVENTS``             1 for every spy event whose header is written
``LINK_FRAMES``            1 for every end entry with link l not incomplete
``LINK_CRC_ERRORS``        1 for every end entry with link l in the CRC error mask
``LINK_INCOMPLETE``        1 for every end entry with link l incomplete
``LINK_OVERFLOWS``         1 for every frame of link l that lost a word at a
                           full crossing FIFO (specification section 3.7)
``SCHEDULE_FAULTS``        1 for every core cycle in which any engine or the
                           merger raises a schedule flag (``SCHEDULE_STATUS``)
=========================  ======================================================

``NOT_READY_0``, ``NOT_READY_1`` and ``PHASE_ERRORS`` count events of the
transmit domain. Each event crosses as a toggle, so two events closer than
three core cycles count once. The slot timing unit keeps its phase errors at
least six transmit word cycles apart, so every one of them is counted.
``LINK_OVERFLOWS`` counts events of the receive word domain of its link,
which cross the same way and are at least one bunch tick apart. It adds one at the first word dropped after a written
word and one at every further header dropped. The slots of those frames are
counted in ``LINK_INCOMPLETE`` as well, once their end entries are written.
``SCHEDULE_FAULTS`` counts core cycles, and its source count saturates at 15
between two passes, which start 39 core cycles apart while counts keep
arriving, so it is a lower bound when faults are flagged in many
consecutive cycles.

3.4 Bend Filter Registers
-------------------------

The bend filter of specification section 14 is configured by the registers
below. ``BEND_CONTROL`` is reset by the register domain's reset like the other
configuration registers. The engines sample it, and the boundaries of the
selected bank, once a slot at the end of ``c`` = 58 (specification section
14.3).

===================  =======  ==============  ===================================================
Register             Bits     Field           Function
===================  =======  ==============  ===================================================
``BEND_CONTROL``     [0]      ``enable``      1 = filter on (reset 1)
``BEND_CONTROL``     [1]      ``bank``        bank used from the next sample (reset 0)
``BEND_STATUS``      [0]      ``refused``     sticky: a table or boundary write was refused
``BEND_STATUS``      [8]      ``in_use``      bank of the latest sample, read only, not cleared
``BEND_TABLE``       [10:0]   ``entry``       {empty, hi [4:0], lo [4:0]} (spec 14.1)
``BEND_TABLE``       [23:16]  ``address``     {layer [2:0], class, bend [3:0]}
``BEND_TABLE``       [24]     ``bank``        bank written
``BEND_BOUNDARY``    [10:0]   ``boundary``    ``r_T`` of the ring boundary, signed, 1/16 cm
===================  =======  ==============  ===================================================

A write to ``BEND_TABLE`` or to a ``BEND_BOUNDARY`` register of bank b is
accepted only when b differs from both ``BEND_CONTROL.bank`` and the bank in
use. An accepted table write reaches every engine's copy three core cycles
after it takes effect. A refused write changes nothing and sets ``refused``,
and the ``BEND_STATUS`` write that clears it clears no other state.
``BEND_BOUNDARY`` registers and the table have no reset. They start from the
configured values of specification section 14.6 and keep their contents
through every reset, so a controller that rewrote them after a ``reset_n``
finds its own contents, while ``BEND_CONTROL`` has returned to bank 0 with
the filter on.

4. Spy Capture
==============

4.1 Capture
-----------

While ``SPY_CONTROL.enable`` is set and no freeze is requested, the spy unit
captures every slot whose number is a multiple of eight, provided that the
previous event has been written. It takes the stub words of the accepted
frames from the router's spy stream (specification section 12.3) and the
records, start entry and end entry of the slot from the merger's frame
buffer writes. An event is therefore one slot as the track finder saw it and
as it was sent. No slot is captured while ``core_slot_valid`` is low, so
after a reset capture starts with the first long marker.

The capture of a slot is decided once, at the end of core cycle ``c`` = 10
of the slot, from the value that ``SPY_CONTROL`` held in ``c`` = 9. In that
cycle the router presents position 0 of the slot on its spy stream, and the
spy's input stage delays the stream and both control bits by one cycle
alike. The slot is captured when ``enable`` was 1 and ``freeze`` was 0 in
``c`` = 9. Both bits come from one register write, so the decision never
takes one bit of a write without the other.

``SPY_CONTROL`` holds a written value from three to four core cycles after
the 48th rising edge of ``spi_sclk`` reaches the pin. The port acts on the
edge two to three core cycles after it reaches the pin (section 2.2), and
the register changes in the core cycle after the write (section 3.2). The
decision of slot N therefore sees a write as the following table gives it.

=========================================  ===============================
48th rising edge at the pin                Decision of slot N
=========================================  ===============================
at or before the start of ``c`` = 5        takes the written value
after the start of ``c`` = 5 and before    takes the written value or the
the start of ``c`` = 6                     previous one
at or after the start of ``c`` = 6         takes the previous value
=========================================  ===============================

Core cycle ``c`` = 0 starts 4.2 to 6.7 core cycles after the slot marker
reaches the pins (specification section 2.2). Measured from the marker of
slot N, a write whose 48th edge reaches the pin at most 9.2 core cycles
after it always applies to slot N, and one that reaches the pin 12.7 core
cycles or more after it never does, in every core phase.

Once decided, an event is captured and written in full, whatever is written
to ``SPY_CONTROL`` afterwards. A disable or a freeze that the decision did
not take does not shorten the event: its header is written, ``SPY_EVENTS``
counts it and ``write_pointer`` advances past it. The write applies from the
decision of the next slot whose number is a multiple of eight. Only a core
reset or an SRAM reset abandons an event in progress, and never one whose
header has been written (section 6).

The capture buffer is two block RAMs of 144 bits (eight DP16KD in all), so a
whole position of six 48-bit words is written in one core cycle. Row p holds
position p, and the records and the start and end entries of both output
links are written into rows above 64. The buffer is written in the core
domain and read in the SRAM domain on a fixed schedule. The following table
gives it in core cycles ``c`` of the captured slot N. A step "at the end of
``c``" is a flop loaded by the edge that ends that cycle.

==================  =========================================================
``c``               Step
==================  =========================================================
11 to 71            stub words of positions 1 to 35 written into the buffer,
                    each two cycles after the router reads it (specification
                    section 5.1)
end of 128          stub request raised; the SRAM writer starts two to three
                    SRAM cycles later: header word cleared, stubs written
148 to 191          records, start and end entries written into the buffer,
                    each one cycle after the merger writes its frame buffer
end of 254          record request raised; the SRAM writer may start on the
                    records, and the event is committed (section 6)
by 495              event complete in the SRAM at full occupancy, 520 SRAM
                    cycles after the writer starts (513 of them writes)
==================  =========================================================

The stub request follows the last stub write by 57 core cycles and the
record request the last record write by 63, and the next event cannot be
captured before the SRAM writer has reported the previous one done, so the
buffer never needs a second page.

4.2 SRAM Layout
---------------

The SRAM holds 1024 events, one in each block of 512 words. The word address
of offset k in the block of event e is e x 512 + k. Within a block, the
words are placed as the following table shows.

=============  =============================================================
Offset         Content
=============  =============================================================
0              event header (written last)
1 to 7         slot summary
8 to 103       records: rank r in offsets 8 + 3r to 10 + 3r
104 to 511     stub words: stub s in offsets 104 + 2s and 105 + 2s
=============  =============================================================

The writer clears the event header first and writes it again last, after the
rest of the event. A block whose header holds the valid marker is therefore
complete, and an event cut short by a reset never looks valid. The event
header has the following fields.

=========  ================  ==============================================
Bits       Field             Content
=========  ================  ==============================================
[35:28]    marker            0xA5 when valid, zero while being written
[27:20]    slot              slot number (a multiple of eight)
[19:12]    stubs             stub words stored (0 to 204)
[11:6]     records           records stored (0 to 32)
[2]        variant           0 for variant A, 1 for variant B
[1]        start seen        the start entry of the slot was written
[0]        end seen          the end entry of the slot was written
=========  ================  ==============================================

The slot summary words are listed in the following table. The counts and
masks are those of the end entry of output link 0, that is, of word 33 and
the trailer of the output frame.

======  ===========  ==================================================
Offset  Bits         Content
======  ===========  ==================================================
1       [35:30]      accepted links (header of slot N read at ``c`` = 8)
1       [29:24]      incomplete mask
1       [23:18]      CRC error mask
2       [23:0]       word 33 bits [47:24]
3       [23:0]       word 33 bits [23:0]
4       [35:0]       stub count n of the header of each link, link l
                     in bits [35 - 6l:30 - 6l]
5       [35:0]       stub words stored of each link, same arrangement
6, 7                 zero
======  ===========  ==================================================

A stub word of an accepted frame is stored when its position p lies between
1 and the header's stub count n and the router read it. Stubs are stored in
router order (position first, then link), each 48-bit word as two SRAM
words. The two halves have the following fields.

=========  =================  ======================================
Bits       First word         Second word
=========  =================  ======================================
[35]       1                  0
[34:32]    link l             link l
[31:26]    position p         position p
[25:24]    zero               zero
[23:0]     stub word [47:24]  stub word [23:0]
=========  =================  ======================================

A record takes three SRAM words. Word k (0 to 2) of rank r holds record bits
[95 - 32k:64 - 32k] in bits [31:0] and k in bits [35:34]. A rank that the
merger did not write in the slot is not written, so the header's record
count must be used to tell valid ranks from stale ones. Ranks are written in
order and are contiguous from 0.

4.3 Freeze and Readout
----------------------

The SRAM wraps after 1024 events, 7.4 ms of beam at one event in eight
slots, while reading one event over SPI takes about 5 ms. The controller
must therefore set ``SPY_CONTROL.freeze``, wait for ``SPY_STATUS.frozen``,
and read only while frozen.

A freeze request stops capture at the next event boundary. An event already
being captured or written is completed first, and ``frozen`` is set once the
SRAM writer has written its header, at most 8 slots (7.2 us) after the
request. ``write_pointer`` then names the block the next event will use, so
the newest event is in block ``write_pointer`` - 1 (modulo 1024).
``frozen`` follows ``freeze`` with the one-cycle delay of the capture
decision, so it is never set in the cycle in which a capture is decided.
Clearing ``freeze`` clears ``frozen`` one core cycle after the register
changes, and capture resumes at the next slot whose number is a multiple of
eight and whose decision takes the cleared bit (section 4.1).

The read window reads one SRAM word at a time. A write of ``SRAM_ADDRESS``
starts a read of that address and clears ``valid``. When the word arrives,
``SRAM_DATA_LOW`` and ``SRAM_DATA_HIGH`` are updated and ``valid`` is set.
When ``auto_increment`` is set, a completed read of ``SRAM_DATA_LOW``
increments the address (wrapping at 2^19) and starts the next read. The
intended sequence is to read ``SRAM_DATA_HIGH`` first, check ``valid``, and
then read ``SRAM_DATA_LOW``.

While the SRAM is otherwise idle, a read completes within 16 SRAM cycles and
4 core cycles (0.22 us) of the request, well within one SPI transaction, so
``valid`` is always set by the next access when the spy is frozen.

5. SRAM Interface
=================

5.1 Pins and Commands
---------------------

The SRAM is a 512K x 36 pipelined synchronous SRAM with late write (no bus
turnaround cycles of its own), run at 100.2 MHz from PLL UR CLKOS. The pins
are listed in the following table.

==================  =====  =====  ===========================================
Signal              Dir    Width  Use
==================  =====  =====  ===========================================
``sram_clk``        out    1      SRAM clock, inverted copy of the SRAM domain
``sram_addr``       out    19     word address
``sram_dq``         inout  36     data, four 9-bit byte lanes
``sram_ce_n``       out    1      low for a read or write command
``sram_we_n``       out    1      low for a write command
``sram_oe_n``       out    1      low while read data are expected
``sram_adv_ld_n``   out    1      held low (every command loads an address)
``sram_cke_n``      out    1      held low (clock always enabled)
``sram_bw_n``       out    4      held low (every write writes all bytes)
==================  =====  =====  ===========================================

``sram_clk`` is driven by an ODDRX1F with D0 = 0 and D1 = 1, so its rising
edge lies in the middle of the SRAM domain cycle and centres the SRAM's
sampling point in the valid window of the address, control and write data.
A command launched on SRAM domain edge i is sampled by the SRAM at the next
rising edge of ``sram_clk``. Write data of that command are driven from edge
i + 2 for one cycle, and read data are captured on edge i + 3. One idle cycle
(``sram_ce_n`` high) is inserted between a read and a write in either order,
to avoid bus contention. ``sram_oe_n`` is low from edge i + 1 to edge i + 3 of
a read.

The spy writer has priority over the read window. A read request is served
in the first free SRAM cycle. While an event is being written, the writer
can hold the SRAM for 514 consecutive cycles, so a read completes within
530 SRAM cycles and 3 core cycles (5.33 us) of the request.

During reset of the SRAM domain every command is a deselect and reads stay
pending. A write issued just before the reset still drives its data cycle,
so ``sram_dq`` is released at most three cycles after the reset is
asserted.

The controller samples read data on edge i + 3, which in a simulation
without pad delays lies half a cycle after the ``sram_clk`` edge that ends
the SRAM's data cycle. A simulation model of the SRAM must therefore see
``sram_clk`` delayed by the clock-to-pad and trace figures of section 5.2
(4 ns is suitable), or hold its read data for at least 5 ns after that
edge.

5.2 Timing Budget
-----------------

The budget uses the figures of the following table. Figures marked assumed
are not taken from a data sheet or from a timing report, because nextpnr
does not analyse pin timing, and must be checked against the SRAM part and
the board.

==================================================  =======  =======  =======
Figure                                              Min      Max      Source
==================================================  =======  =======  =======
SRAM domain period T                                9.98     9.98     PLL
``sram_clk`` clock-to-pad (ODDRX1F)                 3.0      4.5      assumed
address, control, data clock-to-pad (fabric flop)   3.0      6.0      assumed
board trace, each way                               0.5      1.0      assumed
SRAM input setup (address, control, data)           1.5               assumed
SRAM input hold (address, control, data)            0.5               assumed
SRAM clock to output (tCO)                                   4.2      assumed
SRAM output hold (tDOH)                             1.5               assumed
FPGA input pad to capture flop, with setup          0.0      2.5      assumed
==================================================  =======  =======  =======

All times are in ns, from the SRAM domain edge i at which the command is
launched. The SRAM samples the command at 0.5T + 3.0 to 0.5T + 4.5 (trace
delay cancels, because clock and address travel together). The margins are
derived in the following table.

==============================================  =================================  ======
Check                                           Derivation                         Margin
==============================================  =================================  ======
address setup at the SRAM                       (0.5T + 3.0) - 6.0 - 1.5           0.49
address hold at the SRAM                        (T + 3.0) - (0.5T + 4.5) - 0.5     2.99
write data setup (driven from i + 2)            same as address                    0.49
read data at the capture flop, setup            3T - (1.5T + 4.5 + 4.2 + 2 x 1.0   1.77
                                                + 2.5)
read data hold at edge i + 3                    (2.5T + 3.0 + 1.5 + 2 x 0.5)       0.51
                                                - 3T
==============================================  =================================  ======

The address setup margin is the smallest, and only the period in it comes
from the design. It is 0.5T plus the minimum ``sram_clk`` clock-to-pad, less
the maximum address clock-to-pad and the SRAM setup, so it rests on three
assumed figures:

* the ``sram_clk`` clock-to-pad minimum of 3.0 ns through the ODDRX1F,
* the address clock-to-pad maximum of 6.0 ns, which includes the route from
  the fabric flop to its bank 0 pad and therefore depends on placement,
* the SRAM input setup of 1.5 ns, which belongs to a part not yet chosen.

The trace delays cancel only if the ``sram_clk`` trace matches the address
and control traces. Every nanosecond by which the address path is slower,
or the clock path faster, than assumed comes straight off the margin.
nextpnr reports the route from each address flop to its pad as a path to
``<async>`` but checks none of them, and no routed figure has been taken
into this budget. Packing the output registers into the I/O cells would
remove the fabric route and add up to 3 ns.

6. Concurrent Access and Resets
===============================

Where two requests meet on one register or resource, the outcome is fixed as
the following table gives it.

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
clear of a counter during a pass, before the      the clear is applied by that pass, and the counts
pass reads that counter                           of the pass are added to zero
clear of a counter during a pass, after the       the clear wins: the pass writes its sum, the next
pass read that counter                            pass clears it, and the counts of the first pass
                                                  are lost
SPI read and a register update                    the register table as it was two core cycles
                                                  before the port acts on the last address bit,
                                                  the status copies one core cycle older (2.1)
clear of ``SCHEDULE_STATUS`` (write or            the bit of a flag raised in the cycle of the
``CLEAR_COUNTERS``) and a schedule flag           clear stays set, and ``SCHEDULE_FAULTS`` counts
                                                  that cycle
write of ``SCHEDULE_STATUS`` with faults          only the status bits are cleared;
counted                                           ``SCHEDULE_FAULTS`` keeps its value until it is
                                                  written or ``CLEAR_COUNTERS`` is written
SPI read of the SRAM and a spy write              the spy write goes first; the read is served in
                                                  the next free SRAM cycle (bound in 5.1)
freeze request during an event                    the event completes, then ``frozen`` is set
disable during an event                           the event completes and is counted, and no slot
                                                  is captured until enable is set again (4.1)
SPI access during a spy capture                   served as usual; the capture is not disturbed
write of ``SRAM_ADDRESS`` with a read pending     the pending read completes but its data are
                                                  discarded; only the new address sets ``valid``
soft reset of a domain                            the domain's ports accept no transfer until the
                                                  bit is written 0 and its reset is released
SRAM domain in reset                              reads stay pending (``valid`` = 0) until release.
                                                  The event being written is lost, and so is
                                                  every event whose capture starts before the
                                                  release. An event whose header command reached
                                                  the SRAM pins before the reset is kept, counted
                                                  in ``SPY_EVENTS`` after the release and passed
                                                  by the write pointer. Otherwise the write
                                                  pointer is kept
core domain in reset                              no capture. An event is abandoned without its
                                                  header, and the write pointer kept, when the
                                                  reset takes hold in ``c`` = 254 or earlier,
                                                  before its record request (section 4.1). An
                                                  event whose request was raised at the end of
                                                  ``c`` = 254 is written in full during the reset,
                                                  counted in ``SPY_EVENTS`` and passed by the
                                                  write pointer. The schedule flags stay low, and
                                                  ``SCHEDULE_STATUS`` and the other counters keep
                                                  their values
transmit domain in reset                          the first frame after the release is the one
                                                  whose header load is the first at or after the
                                                  release (specification section 8.5)
first cycle after any reset                       every port is idle and accepts a transfer; the
                                                  SPI port decodes a transaction whose
                                                  ``spi_cs_n`` falls in that cycle
``spi_cs_n`` low when the port leaves reset       the transaction is ignored; the next fall of
                                                  ``spi_cs_n`` starts one
bend table or boundary write and a sample of the  the write is judged against the selected bank and
bend settings in the same cycle                   the bank in use before the sample; it is refused
                                                  when either is its bank
bend table write during a core reset              accepted when the bank rule allows it, and
                                                  written (specification section 14.7)
================================================  ==================================================

7. I/O Timing Budgets
=====================

Every external interface has a budget below, except the SRAM, whose budget
is in section 5.2. Figures marked assumed are taken neither from a data
sheet nor from a timing report, because nextpnr does not analyse pin timing
and no board exists yet. Each must be checked against the device data
sheet, the parts and the board before release. All times are in ns.

7.1 Input Links
---------------

A lane carries one bit every 2.079 ns (480.96 Mb/s), edge aligned with its
forwarded clock. The eye centring of specification section 3.5 removes every
static skew between a lane and its clock, sender and board included, because
its scan of 120 taps (3.0 ns) spans more than one bit. What remains is what
varies after training and the error of the centring itself. The budget
uses the figures of the following table.

=====================================================  =====  ==========
Figure                                                 Value  Source
=====================================================  =====  ==========
bit period (UI)                                        2.079  link rate
data jitter at the ball, peak to peak                  0.35   assumed
clock jitter against data, links 0, 2, 4, 5 (ECLK)     0.10   assumed
clock jitter against data, links 1, 3 (PLL UL, LL)     0.20   assumed
IDDR capture window, setup plus hold                   0.40   assumed
centring error allowed, 8 taps                         0.20   allocated
tap drift with voltage and temperature after training  0.10   assumed
=====================================================  =====  ==========

The margin on each side of the sampling point is half of what the jitter
and the capture window leave of the bit, less the centring error and the
drift. The following table derives it.

==================  ======================================  ======
Links               Derivation                              Margin
==================  ======================================  ======
0, 2, 4, 5          (2.079 - 0.35 - 0.10 - 0.40) / 2        0.31
                    - 0.20 - 0.10
1, 3                (2.079 - 0.35 - 0.20 - 0.40) / 2        0.26
                    - 0.20 - 0.10
==================  ======================================  ======

The eye scan keeps its error within 6 taps (0.15 ns) in the device
(specification section 3.5), inside the 8 taps allowed here. The worst margin
is 0.26 ns on links 1 and 3, whose capture clock passes a PLL. The
lane-to-lane limit of one bit in specification section 3.4 is a separate
rule for word alignment and is not part of this budget.

7.2 Output Links
----------------

Each output lane and its forwarded clock come from ODDRX1F cells on
``tx_bit_clk`` in bank 3, so data and clock change on the same edges, as on
the input links. The downstream receiver is assumed to centre its sampling
point as specification section 3.5 does. The budget uses the figures of the
following table.

=====================================================  =====  ==========
Figure                                                 Value  Source
=====================================================  =====  ==========
bit period (UI)                                        2.079  link rate
PLL LR output jitter, peak to peak                     0.10   assumed
duty cycle distortion of ``tx_bit_clk`` and ODDRX1F    0.10   assumed
lane to clock skew at the balls, each way              0.15   assumed
lane to clock board skew, each way                     0.10   assumed
eye needed by the downstream receiver                  1.00   assumed
=====================================================  =====  ==========

The eye at the far end is 2.079 - 0.10 - 0.10 - 2 x 0.15 - 2 x 0.10 =
1.38 ns against the 1.00 ns needed, a margin of 0.19 ns on each side of the
sampling point. The eye needed is that of section 7.1: a capture window of
0.40 ns, one scan step either way and the drift either way.

7.3 SPI Port
------------

The pin timing of the port is given in section 2.2. Because the pins are
oversampled in the core domain, the budget compares each pin figure with
the core period (14.26 ns) and the skew between two SPI inputs. It uses the
figures of the following table.

=====================================================  ==========  ==========
Figure                                                 Value       Source
=====================================================  ==========  ==========
core period                                            14.26       PLL UR
SPI input ball to first synchronizer flop              1.0 to 3.0  assumed
synchronizer flop setup, hold                          0.2 each    assumed
MISO output register to ball                           14.0        assumed
board delay, each way                                  1.0         assumed
controller MISO setup                                  5.0         assumed
controller MISO hold                                   2.0         assumed
=====================================================  ==========  ==========

The checks are derived in the following table.

=============================================  ==============================  ======
Check                                          Derivation                      Margin
=============================================  ==============================  ======
``spi_mosi`` setup, taken with the clock       5.0 - (3.0 - 1.0) - 0.2          2.80
``spi_mosi`` hold, clock seen one cycle late   20.0 - 14.26 - (3.0 - 1.0)       3.54
                                               - 0.2
``spi_sclk`` high or low level sampled         30.0 - 14.26 - 0.2 - 0.2        15.34
``spi_cs_n`` low seen before the first rise    30.0 - 14.26 - (3.0 - 1.0)      13.34
                                               - 0.4
``spi_miso`` setup at the controller, 10 MHz   100 - 3 x 14.26 - 14.0 - 2 x    36.22
                                               1.0 - 5.0
``spi_miso`` hold at the controller            2 x 14.26 - 2.0                 26.52
=============================================  ==============================  ======

The worst margin is 2.80 ns, the ``spi_mosi`` setup. It rests on the
assumed 2 ns spread of the input paths, because ``spi_mosi`` is taken by its
first synchronizer flop in the same core cycle as ``spi_sclk``.

7.4 Slot Marker
---------------

``slot_marker`` is sampled in its I/O cell (IDDRX1F ``u_marker_capture`` on
AB25) by the falling edge of the transmit word clock, and the cell presents
the sample on Q1 at the next rising edge, where the slot timing retimes it.
Three rising word clock edges fall in each bunch tick, one of them at the
bunch clock edge that launches the marker. The falling edge half a word
period after that edge takes the marker, and the falling edge half a period
before it must miss it. The sample then reaches the fabric at the first rising edge
after the launch, which is the cycle that the frame timing of specification
section 8.1 assumes. A capture one edge earlier or later would move every
output frame by 8.3 ns. A capture that changes between slots gives
out-of-phase markers, which are counted in ``PHASE_ERRORS`` and ignored
until two in consecutive slots confirm the new phase (specification section
2.2). Every slot start without a marker is counted in ``PHASE_ERRORS``
too.

The budget uses the figures of the following table, with times from the
bunch clock edge at the ``bunch_clk_tx`` ball (W25). The marker is assumed
to come from a board register clocked by the bunch clock.

=====================================================  ==========  ==========
Figure                                                 Value       Source
=====================================================  ==========  ==========
transmit word period                                   8.317       PLL LR
half word period, rising to falling edge               4.158       PLL LR
word clock edge at the I/O cell                        1.5 to 4.0  assumed
marker at its ball (AB25), register clock-to-out       0.5 to 3.0  assumed
marker ball to I/O cell                                0.5 to 1.5  assumed
I/O cell setup, hold, clock jitter                     0.2 each    assumed
pulse width distortion of the marker                   1.0         assumed
=====================================================  ==========  ==========

The word clock edge at the cell is late by the pad path to PLL LR, the PLL
phase error and the global network, which the internal CLKOP feedback does
not compensate. The marker reaches the cell 1.0 to 4.5 ns after the bunch
clock edge, which is from 3.0 ns before to 3.0 ns after the rising word
clock edge at the launch. The checks are derived in the following table.

=========================================  ==================================  ======
Check                                      Derivation                          Margin
=========================================  ==================================  ======
marker taken by the falling edge after     (1.5 + 4.158) - (3.0 + 1.5) - 0.2   0.76
the launch (setup)                         - 0.2
marker missed by the falling edge before   (0.5 + 0.5) - (4.0 - 4.158) - 0.2   0.76
the launch (hold)                          - 0.2
short marker low at ``tx_cycle`` = 4       4 x 8.317 - 24.95 - 1.0             7.32
long marker high at ``tx_cycle`` = 4       2 x 24.95 - 5 x 8.317 - 1.0         7.32
=========================================  ==================================  ======

Both capture checks are met with 0.76 ns, and the marker needs no board
delay beyond an ordinary register. On the same figures a rising-edge
capture would miss the launch edge's setup by 3.40 ns. An error in the
assumed insertion delay of the word clock adds to one margin and takes the
same from the other. The width checks depend only on the spacing of the
samples.

The transfer from the falling-edge sample to Q1 lies inside the I/O cell and
is not analysed by nextpnr. The path from Q1 to the retiming flop is timed by
nextpnr as a rising-edge path of one word period. The fabric cycle of the
capture rests on Q1 being presented at the first rising edge after the
falling-edge sample. This is the behaviour of the testbench model of
IDDRX1F and has not been checked against vendor text. A cell that
presented Q1 one rising edge later would delay every output frame by 8.3 ns.

The testbench has no insertion delay in its PLL model and no pad or board
delay, so its word clock rises at its bunch clock edge, and it drives the
marker 0.5 ns after that edge. The two ends of the assumed window are
reproduced in the testbench by the marker offsets of the following table,
measured at the ball from the bunch clock edge of the tick in which the
marker starts. Only the marker moves, not the input links. At either offset
the nearest falling edge is 1.16 ns away, against the 0.15 ns sampling
window of the model, and the latency stays 100 ticks.

===============================  =====================  ==================
Window end                       Derivation             Testbench offset
===============================  =====================  ==================
earliest marker, latest clock    (0.5 + 0.5) - 4.0      -3.0 (21.95 after
                                                        the previous edge)
latest marker, earliest clock    (3.0 + 1.5) - 1.5      +3.0
===============================  =====================  ==================

7.5 Reset
---------

``reset_n`` is asserted asynchronously in every domain and released through
a two-flop synchronizer in each, so its release needs no setup or hold time
at the ball, and the domains leave reset in an order that specification
section 10 allows for. The pulse must reach every synchronizer. The budget
uses the figures of the following table.

=====================================================  ==========  ==========
Figure                                                 Value       Source
=====================================================  ==========  ==========
``reset_n`` low time at the ball                       100         required
ball to the farthest reset synchronizer                1.0 to 8.0  assumed
asynchronous clear pulse width of a flop               0.5         assumed
=====================================================  ==========  ==========

The margin is 100 - (8.0 - 1.0) - 0.5 = 92.5 ns. ``reset_n`` has no glitch
filter, so a low pulse shorter than about 7.5 ns can reset some domains and
not others.
