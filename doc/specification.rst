=====================================
avarua-ht Track Finder Specification
=====================================

1. Design
=========

avarua-ht is a Level-1 track-finder image for one LFE5U-85F-7BG554 (ECP5-85,
speed grade 7, 554 balls). It receives the stubs of one tracker sector (one
octant in phi) for every 36th bunch crossing on six source-synchronous LVDS
links, finds track candidates with a Hough transform in r-phi, and sends up to
32 candidate records per event slot on two LVDS output links. A synchronous
SRAM keeps one slot in eight for the board controller, which reads it and the
registers over SPI.

Two variants are built from one Verilog source with the top-level parameter
``VARIANT`` (0 for A, 1 for B). The shell (link receivers, router ports,
transmitters, SRAM controller, registers, clocks and resets) is the same in
both, with identical pins, clocks and placement regions. The variants differ
as the following table shows.

============================================  ===========  ===========
Parameter                                     Variant A    Variant B
============================================  ===========  ===========
Use                                           barrel       overlap
Eta engines ``NE``                            6            4
q/pT columns per engine ``NC``                16           24
Rows per column                               64           64
Layer map width (layers accepted)             6 (0 to 5)   8 (0 to 7)
Engine slice width in z at T (cm)             32           64
Engine z range at T (cm)                      -96 to 96    -128 to 128
Default threshold (layers)                    5            5
============================================  ===========  ===========

The units and their clocks are listed below. Resource figures of a placed
design are kept with the run records, not here.

==============================================  =====  ====================
Unit                                            Count  Clock
==============================================  =====  ====================
Link receiver                                   6      receive word, core
Stub router                                     1      core
HT engine                                       NE     core
Candidate merger and frame buffer               1      core, transmit
Output transmitter                              2      transmit
Slot timing                                     1      transmit, core
Spy capture and SRAM controller                 1      core, SRAM
Registers and SPI port                          1      core
Clock, reset and link monitor                   1      OSCG, all
==============================================  =====  ====================

2. Slot Timing and Clocks
=========================

2.1 Clocks
----------

An event slot is 36 bunch crossings of the 40.08 MHz bunch clock, 898.2 ns.
Every clock is locked to the bunch clock, so every slot is a whole number of
cycles in each domain. The following table gives the clocks.

=====================  ==========  ======  ==========================================
Clock                  MHz         Cycles  Source
                                   /slot
=====================  ==========  ======  ==========================================
Bunch reference        40.08       36      pin ``bunch_clk``, PLL UR dedicated input
Bunch reference copy   40.08       36      pin ``bunch_clk_tx``, PLL LR dedicated input
Core                   70.14       63      PLL UR CLKOP
SRAM                   100.20      90      PLL UR CLKOS
Transmit word          120.24      108     PLL LR CLKOS
Transmit bit           240.48      216     PLL LR CLKOP
Receive word (x6)      120.24      108     forwarded link clock / 2
Receive bit, links     240.48      216     PLL UL (link 1), PLL LL (link 3)
1 and 3
Monitor                OSCG        n/a     internal oscillator
=====================  ==========  ======  ==========================================

The PLL settings follow from the ECP5 limits (VCO 400 to 800 MHz, phase
detector at least 10 MHz).

=========  ========  =======  =======  ==========  ===========  ===================
PLL        Input     CLKI     CLKFB    Feedback    VCO (MHz)    Outputs
                     divide   divide
=========  ========  =======  =======  ==========  ===========  ===================
UR         40.08     4        7        CLKOP       701.40       OP /10 = 70.14,
                                                                OS /7 = 100.20
LR         40.08     1        6        CLKOP       721.44       OP /3 = 240.48,
                                                                OS /6 = 120.24
UL, LL     240.48    2        2        CLKOP       721.44       OP /3 = 240.48,
                                                                OS /6 = 120.24
=========  ========  =======  =======  ==========  ===========  ===================

PLL UR compares phases at 40.08 / 4 = 10.02 MHz, so the core can lock in any of
four phases to the bunch clock (steps of 1/70.14 MHz / 4 = 3.56 ns). PLL LR
compares at 40.08 MHz, so the transmit clocks have one phase to the bunch clock
after every lock. The transmit domain therefore owns the slot timing
(section 2.2), and every core-side schedule keeps two core cycles of margin for
the four phases and the synchronizer.

Links 0, 2, 4 and 5 drive an ECLKSYNCB edge clock from their forwarded clock and
divide it by two with a CLKDIVF, and capture with IDDRX2F. The device has only
four CLKDIVF, so links 1 and 3 feed their forwarded clock to PLL UL and PLL LL
and capture with IDDRX1F on CLKOP, gearing to CLKOS in the fabric. A CLKOS
flop takes each lane's newest bit pair and the pair before it straight from
the CLKOP flops, and the lane logic runs on CLKOS behind it. The two outputs
of one PLL are related, and nextpnr reports the delay of that transfer
without checking it. The flow therefore checks the routed delay, with an
assumed skew between the two outputs and the clock uncertainty, against one
bit clock period (4.16 ns, section 11).

2.2 Slot Marker and Slot Number
-------------------------------

The board receives a slot marker on pin ``slot_marker``, launched on a bunch
clock edge. It is high for one bunch tick at the start of every slot, and for
two ticks at the start of slot number 0. Slot numbers count modulo 256.

The marker is sampled in its I/O cell on the falling edge of the transmit
word clock and reaches the slot timing unit at the next rising edge
(interface datasheet, section 7.4). The transmit slot cycle ``tx_cycle`` (0
to 107) is 0 in the first cycle that samples the marker high and counts up
from there. A marker still high at ``tx_cycle`` = 4 is a long marker. The
count that the running ``tx_cycle`` would have in that first cycle is the
marker's count k. A marker is in phase when k = 0 and out of phase
otherwise.

Until ``tx_slot_valid`` is set, every marker restarts the count at 0 and
increments the transmit slot number. After the first marker the count also
wraps from 107 to 0 with an increment when no marker comes. A long marker sets the number to 0
and sets ``tx_slot_valid``. A reset of the slot timing unit or a relock
(section 10.4) clears the valid bit and sets the number to 0, so the first
marker after either sets the phase.

Once ``tx_slot_valid`` is set, the count runs free. Every slot is 108
cycles, and the number is incremented at every slot start (the wrap from 107
to 0) with or without a marker. A marker in phase changes nothing, except
that a long one sets the number to 0. A slot start without a marker (a
missing marker) changes nothing else. An out-of-phase marker is counted and
otherwise ignored, and an out-of-phase long marker does not set the number.
One early, late, missing or extra marker therefore costs no slot. Every
frame is the same as without it, and no schedule flag is raised.

A marker that has really moved is taken once it is confirmed. An
out-of-phase marker at count k confirms when the out-of-phase marker before
it came at the same count k exactly one slot (108 cycles) earlier, and
neither the slot of the first nor the slot of the second started with an
in-phase marker. Any other out-of-phase marker between the two takes the
place of the first, so a burst of markers at several counts never
confirms. The count restarts at 0 at the confirming marker, and the slot
that the restart starts counts as started with an in-phase marker. The
number takes the nearest slot boundary, so that it stays in step with the
slot numbers of the input frame headers. For k from 54 to 107 the restart is an early
start of the next slot and the number is incremented. For k from 1 to 53 it
is a late start of the slot already counted and the number is kept. A
confirming long marker sets the number to 0. A persistent extra marker
beside the in-phase one never moves the phase, because every slot it falls
in starts with an in-phase marker. A marker that is missing for some slots
and returns out of phase confirms at its second return.

The phase error counter (``PHASE_ERRORS``) is incremented once for every
out-of-phase marker, confirming or not, and once for every slot start
without a marker after the first marker since a reset of the slot timing
unit. The following table gives the count for single faults, with
every other marker in phase.

============================================  ==============  =============
Marker fault                                  Out of phase    Slot starts
                                              markers         without one
============================================  ==============  =============
missing                                       0               1
one to 53 word cycles late (k = 1 to 53)      1               1
one to 54 word cycles early (k = 54 to 107)   1               1
one extra marker in a slot                    1               0
============================================  ==============  =============

The counter therefore reads 1 after a missing or an extra marker and 2
after an early or a late one. The slot timing unit spaces its count events
at least six transmit word cycles apart (more than three core cycles), so
that every event crosses to the counter, which counts them in the core
domain. Up to three events can wait for their turn. A marker rises at most
once in six transmit word cycles, so more can only build up when it rises
every second bunch tick for several slots without an in-phase marker, and
an event that finds three waiting is not counted.

The core takes its slot phase and number from the transmit domain in every
slot. At ``tx_cycle`` = 0 the slot timing unit toggles ``slot_toggle`` and
updates ``slot_number`` and ``tx_slot_valid`` in the same cycle. The core
synchronizes the toggle with two flops; the cycle after the synchronized
toggle changes is core slot cycle ``c`` = 0, and the core copies the number and
valid bit in that cycle. The data are stable for a whole slot around the
toggle, so they cross safely. A core reset therefore recovers phase and number
at the next slot start, within one slot.

The core side of the slot timing has two copies, one for each half of the
die, as listed in the following table. Both take the toggle from one shared
first synchronizer flop, and each has its own second flop and everything
after it, so both resolve the same toggle in the same cycle and stay equal
in every cycle.

========================  =========================================================
Copy                      Loads
========================  =========================================================
``u_timing.g_side[0].``   slot copies and readers of links 0 to 3, router, engines,
                          spy, register file and ``status[3]``
``u_timing.g_side[1].``   slot copies and readers of links 4 and 5, merger
========================  =========================================================

The link readers of links 4 and 5 take their read schedule (``step_next``,
``check_next``, ``last_next``) from the router, which computes it from the
next values of side 0, so their schedule copies are loaded from the left
half.

Core slot cycle 0 of slot N starts between 4.2 and 6.7 core cycles after the
marker edge of slot N at the pins (four transmit cycles of capture,
retiming and toggle, two to three core cycles of synchronizer, up to one core
cycle of phase).
Throughout this document core times are given as ``c``, counted from core
slot cycle 0 of the slot being processed, and may exceed 62. A stage working on
slot N at ``c`` >= 63 runs while the phase counter already counts slot N+1.

2.3 Resets
----------

Every domain has its own reset, asserted asynchronously and released
synchronously with two flops in its own clock. Each unit takes it through one
more flop of its own, placed next to its loads, so every unit of a domain
leaves reset in the same clock. The sources and the effect of each reset
alone are given in section 10.

That flop powers up asserted, so the synchronous resets act from the first
clock edge. The flops that enable writes into the bins, the bend tables, the
ring boundaries and the page toggles, and those that raise a schedule flag or
a not-ready or phase error pulse, power up at their reset values (idle where
they have no reset). The first edges after power-up therefore change none of
these memories and raise no flag.

2.4 Phase Restart
-----------------

A confirmed restart (section 2.2) starts slot R. For a marker count k from 1
to 53, R is the slot already counted, whose count restarts. For k from 54 to
107, R is the next slot, which starts early. The core's slot toggle then
comes at an arbitrary core phase and cuts the slots in flight (sections 6.4
and 6.6). The transmitters therefore take the slot number as not valid from
the confirming marker up to the start of slot R + 4. The core keeps its
number and valid bit, so the input frames are read as before. Note that
``tx_slot_valid`` in ``CLOCK_STATUS`` and on ``status[2]`` reads low for
these four slots.

The output frames around a restart are given in the following table. No
schedule flag is raised.

================  ==========================================================
Slot              Output frame
================  ==========================================================
R - 3             k from 1 to 53: as in normal operation, and the header of
                  R - 2 follows k word cycles later than usual
R - 3             k from 82 to 107: cut by the header of R - 2, which
                  replaces its last 108 - k word cycles (for k >= 105 only
                  the idle word 35)
R - 3             k from 54 to 81: not sent
R - 2 to R + 1    not-ready frames, counted in ``NOT_READY_0`` and
                  ``NOT_READY_1``
R + 2 and later   as in normal operation
================  ==========================================================

The end entries of slots R - 2 to R + 1 are written from processing that
the restart cut, so the counters that they update (``SLOTS_PROCESSED`` to
``DROP_LIST``, ``DROP_BEND`` and the link counters) take undefined
increments for these four slots. Output frames are timed from the marker.
After a move of m ticks with input frames that did not move, the latency
from the first stub therefore changes by m ticks.

The marker counts of the common cases follow from section 2.2 and are given
in the following table. In each, the marker of slot s is the first one that
is moved, and every marker from it on keeps the new count.

=============================================  =========  ================
Marker                                         R          ``PHASE_ERRORS``
=============================================  =========  ================
later by 1 to 53 word cycles                   s + 1      4
earlier by 1 to 54 word cycles                 s + 2      5
missing for a slots, then later                s + a + 1  a + 4
missing for a slots, then earlier              s + a + 1  a + 3
=============================================  =========  ================

3. Input Links
==============

3.1 Electrical Format
---------------------

Each input link has four LVDS data lanes and one LVDS forwarded clock at
240.48 MHz. Data are sent DDR, 480.96 Mb/s a lane, edge aligned with the
forwarded clock (data change on both clock edges). The receiver centres each
lane's sampling point with a DELAYF (section 3.5).

A link carries 48-bit words. Lane k carries word bits [12k+11:12k], most
significant bit first in time, so a word takes six forwarded-clock cycles
(three receive word cycles, 16 bits a cycle over the four lanes). One slot is
exactly 36 words a link.

3.2 Frame
---------

Every slot, each sender sends one frame of exactly 36 words: a header, n stub
words (n from 0 to 34), a trailer, and 34 - n idle words. The header of slot N
starts at the pins at the marker edge of slot N (section 2.2), within the
acceptance window of section 5.4. A sender with no frame sends idle words.

The header word is built from the 16-bit field ``info`` and the 8-bit sync
pattern ``SYNC`` = 0xBC, so that every lane carries one copy of the pattern.

=========  ======================================
Bits       Header content
=========  ======================================
[47:40]    SYNC
[39:36]    info[15:12]
[35:28]    SYNC
[27:24]    info[11:8]
[23:16]    SYNC
[15:12]    info[7:4]
[11:4]     SYNC
[3:0]      info[3:0]
=========  ======================================

``info`` = {slot number [7:0], stub count n [5:0], 2'b00}.

A stub word has the following fields.

=========  =======  ======  =================================================
Bits       Field    Type    Meaning
=========  =======  ======  =================================================
[47:36]    r        s12     r - T, T = 58 cm, in 1/16 cm
[35:20]    phi      s16     phi - S (sector centre), in b_phi (section 6.1)
[19:8]     z        s12     z in 1/8 cm
[7:5]      layer    u3      detector layer
[4:1]      bend     s4      bend in strip units (kept for the bend filter)
[0]        ps       u1      module type flag, not used by the track finder
=========  =======  ======  =================================================

The trailer word is ``{8'hE1, n[7:0] (zero extended), 16'h0000, crc[15:0]}``.
The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection
and no final XOR, computed most significant bit first over the header, the n
stub words and bits [47:16] of the trailer. The idle word is
0xAAAA_AAAA_AAAA.

3.3 Stub Index
--------------

A stub is identified in records by its 8-bit index, link x 34 + word position,
where the word position is 0 for the first stub word of the frame. Indices run
from 0 to 203, so the index depends on the event content alone. The value 255
marks an unused index field.

3.4 Word Alignment
------------------

Each lane aligns on its own copy of ``SYNC``. A lane is locked when the pattern
appears at the same bit offset in two consecutive slots (432 lane bits apart);
the link is aligned when all four lanes are locked and their header chunks end
in the same receive word cycle (after the per-lane delay of at most one word
cycle that the receiver adds to equalize lanes). A locked lane that misses its
pattern in two consecutive slots unlocks, and the link returns to alignment
search. Once its link has passed a frame the lane keeps its tap (section
3.5, rule 6), so a link whose headers return after a gap is aligned within
two slots of them. The sync pattern is part of every header, so a link aligns
and stays aligned at full occupancy. Lane-to-lane skew at the pins must stay
within one bit (2.08 ns) after the eye centring of section 3.5.

3.5 Eye Centring
----------------

Each lane's DELAYF has 128 taps of about 25 ps. After a receiver reset or a
link clock loss (links 0, 2, 4 and 5), each lane scans its tap from 0 to 120
in steps of 8, one slot a step, and then sets the tap to the centre of the
taps that passed. The scan starts at the first slot boundary at which the
tap is at 0. A lane with no passing step repeats the scan. A register (section 9) can stop the scan and
set each tap by hand, and the lane then holds that tap.

The scan is driven by the lane's hit, which is asserted when the sync pattern
is found at the same position and offset as in the previous slot (section
3.4). The rules of the scan are the following.

1. A step passes when at least one hit arrives in its slot, from the slot
   tick that starts the step to the cycle before the next tick. The tap at
   the first hit of the step is recorded as x.
2. A passing step has passed tap x and tap max(x - 8, 0). The second is the
   tap that the same position held one slot earlier.
3. After step 15 the tap stays at 120 for a tail of 33 cycles. A hit in the
   tail is a further passing step with x = 120, but only if step 15 passed.
4. The longest run of consecutive passing steps is taken, the lower one of
   two equal runs. Its lowest tap L is max(x - 8, 0) of its first step, and
   its highest tap H is x of its last step.
5. The tap is set to (L + H) / 2, rounded down.
6. A trained lane that receives no hit in four consecutive slots (four slot
   ticks with no hit between them) scans again from tap 0, as after a
   receiver reset, starting at the first slot boundary at which the tap is
   at 0, unless its link has passed a frame since the lane was trained. A
   frame has passed when its trailer arrives with a good CRC (section 3.2).
   The ticks are counted from the cycle in which the lane is trained, and
   the count restarts at every hit. A hit in the cycle of a tick belongs to
   the slot that the tick starts. A lane under manual tap control does not
   scan again.

Rule 6 retrains a lane that has centred on something other than the eye of
the frames. Noise near a bit edge can form the sync pattern at one position
in two consecutive slots while the sender sends idle words (section 3.2),
and rules 1 and 4 take such a pair for an eye of one step. A frame with a
good CRC needs every lane of the link inside the eye of the frames, so after
the first one the lanes keep their taps until a receiver reset or a link
clock loss. A link that then sends no header in two or more consecutive
slots unlocks, and its lanes lock again on the second returning header
(section 3.4). The taps do not follow an eye that moves after that frame.

The tap moves one step in three word clock cycles, because the mover decides
from registered compares of tap and target. A scan step of 8 taps therefore
takes the first 24 of the 108 cycles of its slot, and a sync pattern in those
cycles is seen at a tap between two steps. Rule 1 records that tap, so the
pair of rule 2 still holds, and the tail of rule 3 lets such a pattern reach
tap 120.

The error of the chosen tap is derived for the eye that contains the longest
run, with good taps E0 to E1, held still during the scan. Every tap from L to H is inside the eye. The step
before the run failed although its own tap L was good, so the tap 8 below L
was bad, and L - E0 is 0 to 7 taps (0 when L is 0). In the same way the step
or tail after the run failed at the tap 8 above H, so E1 - H is 0 to 7 taps,
and a run that ends in the tail has E1 - H of at most 127 - 120 = 7. The
chosen tap therefore lies within 3.5 taps of (E0 + E1) / 2 before rounding
and within 4 taps after it. The unit testbench models the hit without
latency, so the first row of the following table applies to it.

=================================================  ==========
Condition                                          Bound
=================================================  ==========
eye still during the scan, any sync position       4 taps
eye moving by D taps from scan start to training   4 + D taps
eye still, with the hit latency of the device      6 taps
=================================================  ==========

In the device the hit reaches the scan about four word cycles after the
DELAYF output in which the pattern was found (capture, match and repeat
registers), so a hit that arrives while the tap moves can be recorded up to
two taps above the tap that sampled it. This affects only a sync pattern in
the first 30 cycles of the slot, and it moves L and H up together. The 6 taps (150 ps) of
the device are within the 8 taps (0.20 ns) allowed for the centring in the
input link budget (interface document, section 7.1).

Training ends at most 2,060 word cycles (19.07 slots) after the reset is
released or manual mode is left. This is made up of up to 113 cycles to the
first slot boundary at tap 0, 16 scan slots (1,728 cycles), the tail of 33
cycles, 2 cycles to register and load the centre, and up to 184 cycles to
reach it. The move to the centre is at most 60 taps, because a centre below
half the current tap is reached through a load to tap 0. Word alignment takes
two more slots.

A link whose sender sends idle words before its first frames can have a
lane trained away from the eye, or a scan under way, when the frames begin.
A lane trained away from the eye scans again after four slots by rule 6. A
scan that is already running can see only part of the eye or none of it, so
a second scan is needed in the worst case. Training therefore ends at most
four slots plus two scans (2 x 2,060 word cycles) after the first frame,
4,552 word cycles (42.15 slots) in all, and alignment two slots later, at
most 44.15 slots (39.7 us) after the first frame.

3.6 Receive Pipeline and Crossing FIFO
--------------------------------------

From the aligned link, the receiver writes every word of every frame, from the
header on, into its crossing FIFO, 36 entries a slot. Each entry carries the
48-bit word and a 3-bit type.

=====  =========================================================
Type   Meaning
=====  =========================================================
0      idle word of a frame
1      header (stub count field > 34 also sets type 5)
2      stub word
3      trailer, CRC correct
4      trailer, CRC wrong
5      header with a stub count above 34
=====  =========================================================

A header with a stub count above 34 is written as type 5, and the rest of that
frame is written as type 0, so the router treats the frame as corrupt
(section 5.2). A header found while a frame is still being written ends that
frame, and the new frame is written from its header on, so a late frame that
the sender cut short leaves a partial frame that the router discards.

The FIFO is one 512 x 72 memory (two DP16KD) with Gray-coded pointers and
two-flop synchronizers on both sides. Link 5 holds a 64-entry FIFO and its
match history in distributed RAM instead, so that its word clock drives no
block RAM (pinout, global clock networks). Its write side is in the receive word
domain and its read side in the core domain. The two sides are reset together
(section 10.2). A word is readable in the core domain at most 3 core cycles
after its FIFO write. The receiver writes a word at most 5 receive word cycles
(41.6 ns) after its last bit reaches the pins.

3.7 FIFO Overflow
-----------------

The write side never waits for the router. A word that arrives while the
FIFO is full is dropped, and so is every following word up to the next
header (type 1 or 5). That header is written if the FIFO has room for it,
and the words after it are written as usual. Otherwise the header is dropped
as well and the drop goes on to the header after it. A frame is therefore
written whole, cut short after its header and its first words, or not
written at all, and a dropped word is never replaced by a word of another
frame. The write side needs no reset or register access to resume.

The router reads a frame that was cut short until it meets the next header
or an empty FIFO at a scheduled read, and a frame that was not written leaves
no header of slot N at ``c`` = 8. In both cases the link is marked
incomplete for that slot (section 5.4). Its bit is set in the incomplete
mask of both output frames of the slot, and its ``LINK_INCOMPLETE`` counter
counts the slot. Stubs read before the cut stay in the slot. Frames written
whole are read as usual, so a link that lost words in one slot is complete
again in the next slot whose frame is written whole. No other link is
affected, because the router reads every link on the fixed schedule of
section 5.1 and no FIFO holds the router back.

The counter ``LINK_OVERFLOWS`` of the link (interface document) adds one at
the first word dropped after a written word and one at every further header
dropped, which is one for every frame that lost at least one word.

A sender ahead of its slots fills the FIFO as follows. With the first bit
of every header L bunch ticks before the marker edge of its slot, the FIFO
holds at most L + 7 entries when the router reads the header at ``c`` = 8 in
the latest core phase, and the write side sees the read pointer up to two
words late. From ``c`` = 8 on the router reads one word a tick, as fast as
words arrive. The 64 entries of link 5 therefore never fill for L up to 52
ticks (1.44 slots), and they fill before the router reads the first header
of a stream with L of 60 ticks or more. The 512 entries of the other links
never fill for L up to 500 ticks (13.9 slots). A frame with L above 16
ticks lies outside the acceptance window of section 5.4, yet it is read like
an on-time frame as long as it is written whole.

4. Output Links
===============

Each output link has the electrical format of section 3.1 and carries one
frame of 36 words a slot. Link j (0 or 1) carries the records of rank 2i + j
in its record slot i. The frame of slot N is the same on both links except for
the link number and the records.

=======  ==================================================================
Word     Content
=======  ==================================================================
0        header: as section 3.2, with ``info`` = {slot number [7:0],
         records on this link [4:0], not ready, link number j, 1'b0}
1 to 32  record slot i = 0 to 15 in words 1 + 2i (record bits [95:48]) and
         2 + 2i (record bits [47:0]); an unused slot is two idle words
33       counts: {overflow [9:0], drop range [7:0], drop eta [7:0],
         drop capacity [7:0], drop list [7:0], records in total [5:0]}
34       trailer: {8'hE1, incomplete mask [5:0], CRC error mask [5:0],
         not ready, drop bend [7:0], 3'b000, crc [15:0]}
35       idle word
=======  ==================================================================

The CRC is that of section 3.2, over words 0 to 33 and bits [47:16] of word 34.
Counts saturate at their largest value. The overflow count is the number of
candidates of the slot beyond the first 32. The drop causes are defined in
section 5.6. The incomplete mask has bit l set when link l contributed no
complete frame to the slot (section 5.4), and the CRC error mask when its
trailer was read with a wrong CRC.

A frame that the transmitter cannot send from valid data (section 8.3) is a
not-ready frame: header with the slot number N, not-ready bit set and record
count 0, every record slot idle, word 33 zero, drop bend zero, incomplete
mask 6'h3F, CRC error mask 0 and the trailer's not-ready bit set. When the
header was sent as ready and the frame buffer is found overwritten or
unfinished by the time of the trailer, only the trailer's not-ready bit is
set, and the downstream receiver must discard the frame.

4.1 Candidate Record
--------------------

A record is 96 bits, sent as two words.

==========  ========  ====================================================
Bits        Field     Meaning
==========  ========  ====================================================
[95:93]     engine    eta engine, 0 to NE - 1
[92:88]     column    q/pT column, 0 to NC - 1
[87:82]     row       phi_T row, 0 to 63
[81:74]     map       layer map (bit l for layer l; A uses [5:0])
[73:70]     count     stub indices in this record, 0 to 8
[69]        trunc     the bin may hold stubs missing from this record
[68:64]     zero
[63:0]      index     stub index j in bits [63-8j:56-8j], 255 when unused
==========  ========  ====================================================

5. Stub Router
==============

5.1 Read Schedule
-----------------

The router reads the six link FIFOs in lockstep. Word position p (0 to 35) of
slot N is read from every link at ``c = 8 + floor(7p/4)``, so slot N is read
from ``c`` = 8 to 69 and never on arrival. The schedule guarantees that a word
whose header arrived within the acceptance window is readable when it is due,
by the following arithmetic (core cycles, t = 0 at the marker edge of slot N):

==============================================================  ==============
Term                                                            core cycles
==============================================================  ==============
last bit of word p at the pins                                  1.75 (p + 1)
receive pipeline (5 receive word cycles)                        2.92
late acceptance window (one bunch tick)                         1.75
FIFO crossing                                                   3.00
margin for the core phase                                       2.00
readable at latest                                              1.75 p + 11.42
read at earliest (core cycle 0 at 4.2, then 8 + 1.75p - 0.75)   1.75 p + 11.45
==============================================================  ==============

5.2 Header Check and Stale Frames
---------------------------------

At ``c`` = 8 the router reads each enabled link's FIFO head, which must be a
header. It compares the header's slot number with the core slot number of
slot N, modulo 256.

=======================  =================================================
Head                     Action
=======================  =================================================
header of slot N         frame accepted; positions 1 to 35 read on schedule
header of a later slot   left in the FIFO; link incomplete for slot N
                         (difference 1 to 127)
header of an older slot  stale: discarded; link incomplete for slot N
                         (difference 128 to 255)
type 5 header of slot N  frame discarded; link incomplete and CRC error
other word or empty      link incomplete for slot N
=======================  =================================================

A type 5 header of another slot is treated by its slot number like any
other header. While ``core_slot_valid`` is low every word is discarded.
A link that is not reading an accepted frame pops and discards stale words
(any word before the next header, and every frame whose header is older than
the current slot) in every cycle, so a link that was late rejoins at the next
slot whose header arrives in time. A link whose FIFO is empty at a scheduled
read of an accepted frame is marked incomplete for the slot; the stubs already
read stay in the slot.

5.3 Stub Checks
---------------

Stub words of an accepted frame (positions 1 to n) are checked in this order,
and a stub failing a check is dropped and counted under the cause given.

=====================================================  ===========
Check                                                   Cause
=====================================================  ===========
-560 <= r <= 800 (23 cm <= r <= 108 cm)                 range
-16384 <= phi <= 16383                                  range
layer < 6 (A) or layer < 8 (B)                          range
projected z interval overlaps an engine slice          eta
engine has accepted fewer than 63 stubs in this slot    capacity
=====================================================  ===========

A stub that passes the range check is reduced to ``r_T`` = r (11 bits
signed) and ``phi_S`` = phi (15 bits signed) for the engines.

5.4 Acceptance Window and Incomplete Links
------------------------------------------

A frame is on time when its header starts at the pins between 16 ticks before
and one tick after the marker edge of its slot. Its words are then read as
scheduled. The link is marked incomplete for slot N when the link is disabled
(register ``LINK_ENABLE``), not aligned, its header is not that of slot N at
``c`` = 8, or a scheduled read of its frame finds the FIFO empty. A CRC error
does not discard the frame, because its stubs have entered the engines before
the trailer is read; it sets the link's bit in the CRC error mask.

``LINK_ENABLE`` is taken at the header check (``c`` = 8). An accepted frame
is read whole, and a change applies from the next slot.

A sender keeps its header at one place in the window. A header less than 36
words after the one before cuts that frame, and the slots of both frames may
be marked incomplete.

5.5 Eta Assignment
------------------

Each stub is sent to every eta engine whose slice contains part of the stub's
projected z interval at T: the z at T = 58 cm of all straight lines in r-z
from the luminous region (z0 between -Z0 and Z0, Z0 = 8 cm) through the stub.
A track from the luminous region passes every one of its stubs' intervals at
its own z at T, so all its stubs reach the engine that holds that z. The
interval is at most 24.3 cm wide (at r = 23 cm), less than a slice, so a stub
goes to one or two adjacent engines.

The arithmetic is exact in integers, with z in 1/8 cm (Z0 = 64 units):

1. ``K = RECIP[(r >>> 1) + 280]``, a ROM of 681 entries with
   ``RECIP[i] = round(16384 * 58 / (58 + (2 * (i - 280) + 1) / 16))``,
   from 41,204 at r = 23 cm down to 8,794 at r = 108 cm (bin centres).
2. ``a = ((z + 64) * K) >>> 14``, ``b = ((z - 64) * K) >>> 14`` (arithmetic
   shift, that is floor).
3. ``za = a - 64``, ``zb = b + 64``; ``zlo = min(za, zb)``, ``zhi = max(za, zb)``.
4. ``elo = (zlo - ZLO) >>> WS``, ``ehi = (zhi - ZLO) >>> WS`` with
   ``ZLO`` = -768 and ``WS`` = 8 in A (slice 32 cm), ``ZLO`` = -1024 and
   ``WS`` = 9 in B (slice 64 cm).
5. If ``ehi < 0`` or ``elo >= NE`` the stub is dropped (cause eta).
   Otherwise the stub goes to engines ``max(elo, 0)`` to ``min(ehi, NE - 1)``.

The width ``za - zb`` is ``128 * (K / 16384 - 1)`` within one unit, at most 194
units, and the slice is 256 or 512 units, so ``ehi - elo`` is never above 1.
The model asserts this for every stub. Two MULT18X18D a link compute ``a``
and ``b``, twelve in all, and one DP16KD a link holds the ROM.

5.6 Engine Capacity and Drop Causes
-----------------------------------

Router order is word position first, then link number. Each engine accepts the
first 63 stubs of a slot in router order; later ones are dropped and counted
under cause capacity, once per engine. The decision depends on the event
content alone, never on the previous slot. A stub that goes to two engines
counts once in each.

=========  ================================================================
Cause      Counted when
=========  ================================================================
range      a stub fails a range check (section 5.3)
eta        a stub's projected z interval misses every engine
capacity   an engine refuses a stub beyond its 63rd in the slot
list       a column's bin list is full when the stub is written (6.5)
bend       an engine takes a stub whose bend window is empty (14.5)
=========  ================================================================

Stubs of incomplete links are not counted as drops; the incomplete mask
reports them.

5.7 Engine Queues
-----------------

Each engine has one queue per link, a 512 x 36 DP16KD FIFO written at most
once per 1.75 cycles. An entry is {slot parity, stub position [5:0],
r_T [10:0], phi_S [14:0], layer [2:0]} from bit 35 down, where the stub
position is the word position minus one (0 to 33) and the slot parity is bit
0 of the slot number. The stub index follows from the link and the stub
position. The last stub of slot N is written by ``c`` = 73 and can
be taken by the engine from ``c`` = 75.

Each engine processes the stubs of slot N in router order at one stub a cycle,
inside the window ``c`` = 58 to 120 (63 cycles, closing at D = 121). At each
cycle it takes, among the queue heads of slot N, the one with the lowest
position, and for equal positions the lowest link. A head is taken only after
its whole word position has been written, which the lockstep write guarantees,
so the engine may follow the order of the router's write cycles instead of
comparing heads.

The window is long enough for the worst arrival order. If the 63 accepted
stubs of an engine all arrive in the last positions of the slot, six a
position, the first of them arrives 17.5 cycles before the last one
(``c`` = 75), and the engine needs until 75 - 17.5 + 63 = 120.5. Any other
order finishes no later. A queue holds at most the remainder of the slot in
its window and 24 positions of the next slot, 58 entries. The six queues
of an engine advance one shared row pointer.

6. HT Engine
============

6.1 Hough Geometry
------------------

The parametrization and the bin-line arithmetic follow the CMS track-trigger
thesis (Entwicklung des CMS-Spurtriggers für den Hochluminositätsbetrieb des
Large Hadron Colliders, sections 5.3 and 7.1.1 to 7.1.3):

    phi_T = phi_S - r_T * rho,   rho = 1/(2R) = 0.3 B q / (2 pT)

with T = 58 cm, B = 3.8112 T, and ``|rho|`` up to rho_max = 1.9056e-3 per cm for
pT above 3 GeV. The rows cover one octant (pi/4) in 64 rows of
b_T = 12.272 mrad, row 0 starting at phi_T = -pi/8. The columns cover
-rho_max to rho_max in NC columns of width delta = 2 rho_max / NC
(2.382e-4 per cm in A, 1.588e-4 in B). The stub fields use
b_phi = b_T / 256 = 47.94 urad and b_r = 1/16 cm.

Column c spans the edges k = c - NC/2 and k + 1. The engine computes phi_T at
an edge in units of b_phi / 4096:

    F(k) = phi_S * 4096 - r_T * k * C1

with ``C1 = round(b_r * delta / b_phi * 4096)`` = 1272 in A and 848 in B. The
row at edge k is ``(F(k) >>> 20) + 32``. Each column's MULT18X18D computes
``r_T * (-k * C1)`` for its left edge, which is added to the stub's phi
term. The right edge of column c is the left edge of column c + 1, and the
last column computes one more edge, so every edge is computed once. The arithmetic may drop the power of two in ``C1``
(8 in A, 16 in B) from both terms, because the shift that forms the row
absorbs it exactly.

6.2 Two-Row Bound
-----------------

The two edges of a column differ by ``|r_T| * C1``. With ``|r_T| <= 800`` this
is at most 1,017,600 in A and 678,400 in B, both below 2^20 = 1,048,576, one
row. Two values less than one row apart floor to rows that differ by at most
one, so a line touches one row or two adjacent rows of a column. In angle the
largest span is 50 cm x 2.382e-4 / 12.272 mrad = 0.97 row (A) and 0.65 row
(B). The model asserts the bound for every stub and column.

For column c the lower row is ``lo = min(row(k), row(k+1))``, the upper row
``hi = max(...)``. Rows outside 0 to 63 are ignored. The stub is written to
the bin list of row ``lo`` with the flag ``second = (hi != lo)`` when
``lo`` is in range, and to the list of row 0 without the flag when
``lo = -1`` and ``hi = 0``. The layer bit is set in every row in range that
the line touches.

6.3 Accumulator
---------------

Each column keeps two buffers of 64 bins, which swap roles at every window
switch. A bin holds the layer map (NL bits), the list count and a
generation: 4 and 2 bits in A (12 bits in all), 3 and 1 bits in B (12 bits),
so that a bin fits three DPR16X4 in both variants. Each buffer is split in four banks by
row modulo 4, 16 bins a bank, in distributed RAM, so a stub's two rows always
fall in different banks. A bin whose generation differs from its buffer's
current generation reads as empty. The sweep writes every bin of the closed
buffer that reads as empty back with the generation that the buffer will
have at its next fill (with any data in A, and with zero data in B, where a
single bit could otherwise alias), so no separate clearing pass is needed.
The sweep runs in every slot, valid or not, and the generation registers are
not reset, so they stay in step with the RAM through a core reset, during
which the phase is held at 0. The phase also restarts at 0 on a slot toggle,
so the sweep reads rows 0 to 7 a second time at ``c`` = 141 and 142 to cover a
restart at phase 61 or 62. In A the second generation bit also keeps an old
bin from aliasing when one sweep was missed.

A stub is a read-modify-write of the bins it touches in one core cycle: the
map of each touched row gets the stub's layer bit, and the count of the list
row increments unless the list is full. The memory is written at the end of the same
cycle and read asynchronously, so a stub that hits the bin of the stub before
it sees that stub's update without forwarding. The stubs of slot N are in the
buffer by ``c`` = 124.

6.4 Sweep, Popcount and Threshold
---------------------------------

From ``c`` = 125 the sweep reads four rows a cycle from every column of the
closed buffer (rows 4i to 4i + 3 in cycle i) through a registered stage, so it
covers 64 rows in 16 cycles. A bin is a candidate when the popcount of its map is at least the
threshold register (a value of 0 acts as 1) and its engine is enabled in
register ``ENGINE_ENABLE``. A disabled engine still takes its stubs and
counts its capacity drops, so the drop counts do not depend on the enable. The candidate masks (64 bits a
column) and the engine's candidate count are complete at ``c`` = 145, and the
rank offsets of all engines (the count of candidates of the engines before
it) at ``c`` = 146.

A sweep finds candidates only when the slot phase has counted from
``c`` = 62 to ``c`` = 124 of the slot being swept without a core reset or a
restart. Otherwise the buffer was filled out of step with the schedule, and
its walk could run past the windows of the walker and the merger, which a
restart moves. The shift and first-group flags of the sweep leave reset
high, as after phase 62, so the masks take zeros through a reset and the
first sweep after it clears them completely.

Candidates are ordered by (engine, column, row). The first 32 of the slot,
ranks 0 to 31, become records; the rest are counted as overflow.

6.5 Bin Lists
-------------

Each column has one PDPW16KD. Its write port is 512 x 36 with four 9-bit byte
enables, one list entry a byte lane, and its read port is 1024 x 18. Entry
address ``{parity, row [5:0], slot [3:0]}`` holds ``{second, index [7:0]}``;
a list holds up to 15 entries in A (slots 0 to 14)
and 7 in B (slots 0 to 6), the list depth. A stub whose list row is full is
not written, its layer bits
are still set, and it is counted under cause list, once per column. A read
returns two consecutive entries (slots 2m and 2m + 1).

The stubs of bin (column, R) are the entries of list R and the flagged
entries of list R - 1.

6.6 Readout
-----------

Each engine has one walker that builds the records of its candidates of rank
below 32 in (column, row) order. It starts at ``c`` = 147 (walker cycle
w = 0) and must end before ``c`` = 184, when slot N + 2 opens the same buffer
(``WEND`` = 37 walker cycles).

A candidate takes one fetch cycle, which reads its map and the counts of rows
R and R - 1, and then one cycle per list read. Reads go through list R and
then list R - 1, two entries a read, and collect the entries of list R and
the flagged entries of list R - 1 in that order, until eight indices are
collected or both lists are read. The next candidate's fetch follows the last
read without a gap.

A read is issued at walker cycle w only while ``w < DL(k)`` for the
candidate's rank k. A refused read takes no cycle, so the next candidate's
fetch is in that cycle. The deadline is

    DL(k) = min(11 + floor(7 * floor(k/2) / 2),  WEND - rest(k))

where ``rest(k)`` is the number of this engine's candidates of rank below 32
after rank k. The first term is the time at which the record of rank k must
leave the walker to reach its frame word in time (section 8.2); the second
leaves one fetch cycle for every later record, so every record gets its map.

``trunc`` is set when any of the following holds: list R or list R - 1 is
full; the walker stopped (eight indices collected, or a read refused by
DL(k)) while an entry of list R or R - 1 was still unread; a read returned an
entry of the bin that did not fit after the eighth.
``count`` is the number of indices in the record. A record completes in the
cycle after its last read (or its fetch, with no read), with its rank.

The order and run windows of the walker (phases 16 to 57 and 20 to 57) are
flags set and cleared at single phases, and a phase restart does not clear
them. A restart at phase 16 to 56 therefore lets the walk in progress run
on into the restarted slot up to its phase 57, and its records go to the
slot being framed. The core restarts its phase without a reset only at a
confirmed restart (section 2.4), whose cut slots R - 2 to R + 1 are sent as
not-ready frames, and while the slot number is not valid. Every walk starts
afresh at phases 16 and 20, and slot R + 2, the first slot after a restart
that is framed, is read, swept and walked in slots that start at a wrap from
phase 62. Its frame therefore equals the model's.

7. Candidate Merger
===================

The merger keeps a frame buffer for each output link: three DP16KD at width
36 (512 x 108, write port in the core domain, read port in the transmit
domain, section 13) with four pages, page = slot number modulo 4. A page holds 16 record entries (entry i =
rank 2i + j on link j), a start entry and an end entry.

At ``c`` = 147 the merger writes the start entry of slot N to both links:
{slot number, valid, records in total, overflow count}. In the same cycle it
inverts the write toggle of that page, one of four bits ``page_toggle``
(section 12.5). The toggles have no reset, so neither a reset nor a
configuration can make a page look written. Records from the
engines are written into their link's buffer at entry rank / 2, lowest rank
first among the records waiting, one a cycle a link, after a one-cycle read
of the engine's record store. Entry i (ranks 2i and 2i + 1) must be written
by walker cycle 19 + floor(7i/2), which is the write time of section 8.2
plus 3.5 cycles a pair. The merger raises ``record_late`` (section 10.6) for
a later write, and at ``c`` = 209, when the next slot sets up its stores, if
a record is still waiting. The second check starts at the third ``c`` = 209
after a core reset. The first finds the stores as the reset left them, and
the second finds those set up from the candidate counts of the first slot
after the reset, which rest on bin contents from before the reset and are
unknown after power-up.
At ``c`` = 190 the merger writes the end entry:
{slot number, counts of word 33, incomplete mask, CRC error mask}, only in a
slot whose number is valid, so the counters of section 3.3 of the interface
datasheet count valid slots alone. The drop
counts of cause list are complete at ``c`` = 126 and the others at
``c`` = 75.

7.1 Record Wait
---------------

Every record reaches the frame buffer before the deadline of its entry, by
the following arithmetic. Times are walker cycles w = ``c`` - 147, and rank
k = 2i + j is entry i of link j.

A record that ends on a list read completes by w = DL(k) (section 6.6), and
one that ends at its fetch completes one cycle after the record before it in
the same engine. The first term of DL(k) grows by at least 3 from one pair
to the next, so rank 2i completes by w = 11 + floor(7i/2) and rank 2i + 1 by
w = 12 + floor(7i/2). Every record has completed by w = 37, when the walker
ends. An engine completes at most one record a cycle, in rank order.

The merger stores a record in the cycle it completes, can select it in the
next cycle and writes it into the frame buffer two cycles after the
selection. Each link selects among the store heads of its parity the one of
the lowest engine, which holds the lowest rank. The waiting record of lowest
rank is always at the head of its store, because the records before it in
its engine have lower ranks and have left. It is therefore selected in the
cycle it waits, and while any of ranks 0 to k waits, one of them is selected
in every cycle except w = 41 (``c`` = 188), where no selection is made.

Let r(m) be the first cycle in which rank m can be selected. The last of
ranks 0 to k is selected by the largest value of r(m) - 1 plus the number of
ranks from m to k, taken over m <= k, and one cycle later if w = 41 falls in
between. For entries 0 to 7 the largest value is at m = 2i, because r
grows by 3 or 4 a pair while the count grows by 2, which gives a write by
w = 14 + floor(7i/2) + j. From rank 16 on, the walker's end holds r at 38 or
below, and rank k is written by w = k + 24, or k + 25 from rank 19 on.

The following table gives the latest write of each entry against its
deadline.

=====  =============  =============  ===================  ======
Entry  Latest write,  Latest write,  Deadline             Margin
       link 0         link 1         19 + floor(7i/2)
=====  =============  =============  ===================  ======
0      14             15             19                   4
1      17             18             22                   4
2      21             22             26                   4
3      24             25             29                   4
4      28             29             33                   4
5      31             32             36                   4
6      35             36             40                   4
7      38             39             43                   4
8      40             41             47                   6
9      42             44             50                   6
10     45             46             54                   8
11     47             48             57                   9
12     49             50             61                   11
13     51             52             64                   12
14     53             54             68                   14
15     55             56             71                   15
=====  =============  =============  ===================  ======

The last record is written by w = 56, six cycles before the next slot sets
up the stores at w = 62 (``c`` = 209). Neither condition of ``record_late``
can therefore arise while the engines keep the deadlines of section 6.6.

8. Transmitter
==============

8.1 Frame Timing
----------------

The output frame of slot N starts at the pins L = 100 bunch ticks after the
first stub word of slot N reaches the pins, the same in both variants. With
the header of slot N at the marker edge, the first stub word arrives one tick
later, and the output header leaves at 101 ticks = 303 transmit word cycles
after the marker edge of slot N, which is ``tx_cycle`` = 87 of slot N + 2.
These times hold on the board as in the testbench, because the falling-edge
capture of section 2.2 takes every marker inside the assumed window of the
interface datasheet (section 7.4) into the same fabric word cycle.

8.2 Latency Budget
------------------

The following table derives L. Times are core cycles from the marker edge of
slot N at the pins.

======================================================================  =========
Stage                                                                   t (core)
======================================================================  =========
first stub word at the pins (one tick after the header)                 1.75
last stub word read by the router (c = 67, core cycle 0 at 6.7 latest)  73.7
last stub at the engines (c = 75)                                       81.7
engine window closes (c = 121), last fill write (c = 124)               130.7
sweep done, ranks known (c = 146)                                       152.7
walker starts (c = 147)                                                 153.7
records of rank 0 and 1 leave the walker (w = 11)                       164.7
frame buffer written, by walker cycle 19 (c = 166)                      172.7
word 1 read by the transmitter (4 word cycles before the pins)          174.4
output header at the pins (101 ticks)                                   176.75
record words 1 and 2 at the pins                                        178.5
======================================================================  =========

The transmitter reads word 1 of the page four transmit word cycles before it
reaches the pins, 1.7 core cycles (24.2 ns) after the latest write in the
latest core phase. A write and a read of one block-RAM word in different clocks
need less than one cycle of either clock between them, and section 11 gives
the routed check of this separation. In the earliest core phase every core
time above is 2.5 cycles earlier. L = 100 ticks is 2,495 ns, the largest the requirements allow,
and the readout budget of section 6.6 is what remains of it. Record pair i
is read 3.5 core cycles after pair i - 1, which is the step in DL(k).

8.3 Frame Buffer Read and Not-Ready Frames
------------------------------------------

The transmitter of link j reads the start entry of slot N's page before the
header, each record entry before its first word, and the end entry before word
33. It also passes each bit of ``page_toggle`` through its own two-flop
synchronizer and keeps, for every page, the toggle value seen at the last
start check of that page. At the start check (``tx_cycle`` = 79 of slot
N + 2) the page of slot N is fresh when its synchronized toggle differs from
the kept value, and the kept value of that page then takes the synchronized
toggle, whether the frame is sent ready or not. The check, the kept values
and the decision it makes (ready or not, and the record count of the link)
have no reset and run in every slot, during a reset of the transmit domain
too. While ``tx_slot_valid`` is low the kept values follow the synchronized
toggles, so a page written before the slot number became valid is never
fresh.

The transmitter sends a not-ready frame when the transmit slot number is not
valid, when the page is not fresh, when the start entry's slot number
differs from slot N or is not valid, or while the outputs are held after a
reference loss (section 10.4). It sets only the trailer's not-ready bit when
the end entry's slot number differs.

Each start entry write therefore makes its page ready for at most one start
check, and only for the slot named in the entry. After a core outage of any
length, a page left from before the outage is sent as a not-ready frame,
even when its 8-bit slot number matches the slot it is read for, and ready
frames resume with the first start entry written after the outage. The
start entry of slot N is written at least 30 transmit word cycles before the
start check reads it, in every core phase, which leaves ample time for the
toggle synchronizer.

8.4 Serializer
--------------

Each lane uses one ODDRX1F on the 240.48 MHz transmit bit clock. The word
clock side presents 4 bits a lane a word cycle, and the fabric gears them to 2
bits a bit cycle; the two clocks come from one PLL, so the transfer is timed.
The forwarded clock is an ODDRX1F with data 1 and 0.

8.5 Transmit Reset
------------------

A reset of the transmit domain holds the word sequence of both
transmitters, so each link sends idle words while its forwarded clock
runs. A frame in progress when the reset is asserted stops at once, without
its trailer. The slot timing, the start check and the frame decision of
section 8.3 are not reset and keep running. The frame buffer and the page
toggles are therefore read only by logic that is out of reset, and the word
sequence takes nothing from them until its first header load after the
release.

The release cycle is the first transmit word cycle in which the
transmitter's local reset flop (``transmit_reset``) is low, given as its
``tx_cycle``. The flop goes low at the third or fourth transmit word clock
edge after the soft reset bit ``TRANSMIT`` falls (two synchronizer flops and
the local copy). The first frame after a release is the one whose header is
loaded at the first ``tx_cycle`` = 81 at or after the release cycle. It is
sent exactly as section 8.3 gives, ready when its page is fresh and its start
entry names the slot, and as the not-ready frame of section 4 otherwise. A
frame whose header load falls inside the reset is not sent and is not
counted in ``NOT_READY_0`` or ``NOT_READY_1``.

The outcome for the frame of slot N, whose start check is at ``tx_cycle`` =
79 and whose header is loaded at ``tx_cycle`` = 81 of slot N + 2, is given
for every release cycle in the following table.

=============  ==============================================================
Release cycle  Frame of slot N
=============  ==============================================================
0 to 77        sent as section 8.3 gives
78             sent as section 8.3 gives
79             sent as section 8.3 gives (the start check runs in the first
               cycle out of reset)
80             sent as section 8.3 gives (the check ran during the reset)
81             sent as section 8.3 gives (the header is loaded in the first
               cycle out of reset)
82             not sent; idle words until the header of slot N + 1, which is
               sent as section 8.3 gives
83 to 107      not sent, as for 82
=============  ==============================================================

A slot whose page is valid therefore gets a ready frame for every release
cycle up to 81, and no frame for a release from 82 on. The table holds for a
reset asserted before the header load. A reset asserted after it cuts the
frame of slot N short instead.

9. Registers and SPI
====================

The register map, the SPI protocol and the spy layout are specified in the
interface document. The SPI port is sampled in the core domain, so it adds no
clock.

10. Behaviour at Limits
=======================

10.1 Reset Sources
------------------

=================  ==================================================================
Domain             Reset sources
=================  ==================================================================
core               ``reset_n``, core PLL not locked, soft reset bit ``CORE``
transmit           ``reset_n``, transmit PLL not locked, soft reset bit ``TRANSMIT``
slot timing        ``reset_n``, transmit PLL not locked, reference lost
SRAM               ``reset_n``, core PLL not locked, soft reset bit ``SRAM``
receive link l     ``reset_n``, link clock lost, soft reset bit ``LINK[l]``
registers, SPI     ``reset_n``, core PLL not locked
=================  ==================================================================

10.2 One Domain in Reset
------------------------

A reset of one domain alone has the following effects on the others.

* Receive link l: the receiver retrains (section 3.5) and realigns; the FIFO
  read side is held in reset through the handshake until both sides have left
  reset, and the router marks the link incomplete until then. Other links are
  unaffected.
* Core: the router, engines, merger and spy capture restart. No start entry
  is written for a slot whose processing overlapped the reset, so the
  transmitter sends not-ready frames for those slots, at most four. The core
  takes phase and slot number at the next marker and processes every slot
  whose ``c`` = 0 falls after it. The sweeps of earlier slots find no
  candidates (section 6.4), so the walkers stay idle until the first of
  these slots is read out. Registers and the page toggles keep their
  values, so a page written before the reset is sent ready at most once.
* Transmit: the serializers output idle words. The slot timing unit and the
  start checks keep running, so frames resume with the first header load
  at or after the release (section 8.5).
* SRAM: the spy event being written is lost, and so is every event whose
  capture starts before the release. Its header is written last, so it never
  appears valid. An event whose header command reached the SRAM pins before
  the reset is kept and counted (interface datasheet, section 6). SPI reads
  of the SRAM stay pending (``valid`` = 0) until the release.

10.3 Link Faults
----------------

A dead link (no clock, or no header) is incomplete in every slot until it is
aligned again. A link that has passed a frame and then sends no header in two
or more consecutive slots keeps its taps (section 3.5, rule 6). It is aligned
again within two slots of its first returning header, and the frame of the
third returning header is the first one read. A link whose sender runs too far
ahead of its slots loses whole or partial frames at its FIFO and is incomplete
in those slots (section 3.7). On links 0, 2, 4 and 5 a stopped clock is
detected by the monitor within 2 us and the receiver is reset. Links 1 and 3
take their word clock from a PLL that runs on without an input (pinout
document, section 2.3), so with their forwarded clock stopped they keep
``clock_lost`` low and go down when their lanes miss the pattern. When the
clock returns they realign as a link without headers does, with their taps
kept, unless the PLL has lost its lock, which resets the receiver. A frame
later than the acceptance window may be read whole, read in part with its link
incomplete, or discarded as stale when its header misses the check (section
5.2). A CRC error is flagged (section 5.4). None of these stalls another link.

10.4 Reference Loss
-------------------

The monitor flags the reference lost after 1 us without an edge of
``bunch_clk`` or of ``bunch_clk_tx``. The slot timing unit is held in reset, so ``tx_slot_valid``
falls, the transmitters output idle words while their clock runs (a static
level when it stops), and the core loses its phase at the next missing toggle.
When the PLLs have relocked and a marker has been seen, frames resume at the
next slot boundary, as not-ready frames until the first long marker makes the
slot number valid again.

10.5 First Cycle After Reset
----------------------------

In the first cycle after any reset is released, the logic behind every port
is idle and accepts a transfer: the SPI port decodes a transaction whose chip
select falls in that cycle, the FIFO write side accepts the first aligned word,
and the router begins at the next ``c`` = 0.

10.6 Schedule Flags
-------------------

Three flags check the fixed schedule of the core. Each is a flop of its
unit, high for one core cycle at every fault, and cleared by the unit's
core reset. The register file keeps them in ``SCHEDULE_STATUS`` and counts
the cycles in which any of them is high in ``SCHEDULE_FAULTS`` (interface
document, sections 3.2 and 3.3). The schedule keeps every flag low in every
slot, by the bounds the following table names.

=================  ======  ===============================================  =============
Flag               Unit    Raised in a cycle in which                       Bound
=================  ======  ===============================================  =============
``queue_overrun``  engine  a stub of the closing slot is still in its row   section 5.7
                           at the window switch (``c`` = 119), a row of
                           an older slot is discarded while the slot phase
                           is valid, or a row is written into a full queue
``record_late``    merger  a record is written after the deadline of its    section 7.1
                           entry, or a record is still waiting at
                           ``c`` = 209, from the third ``c`` = 209 after
                           a core reset on
``readout_late``   walker  no candidate is loaded at ``c`` = 146 although   below
                           the engine has one to read, the first candidate
                           stops at its fetch, or a candidate is wanted at
                           a stop and the candidate queue is empty
=================  ======  ===============================================  =============

Section 5.7 shows that the 63 accepted stubs of a slot are taken inside the
engine window in every arrival order and that a queue holds at most 58 rows,
below its 64, so no stub is left at the switch and no row meets a full
queue. For ``readout_late``, the candidate order starts at ``c`` = 142 and
emits one candidate a cycle from ``c`` = 143, and each candidate reaches the
queue head three cycles after it is emitted, so candidate n is at the head
by ``c`` = 146 + n. The walker takes its first candidate at ``c`` = 146 and
every later one at least one cycle after the one before, so it never finds
the queue empty while it wants a candidate. The first candidate cannot stop
at its fetch, because every candidate bin holds an entry in list R or list
R - 1 (section 6.5).

The bound holds only for a walk whose slots kept their phase. A walk that a
phase restart cut (section 6.6) can find its queue empty, so the engine
passes ``readout_late`` on only in a slot that began at a wrap from phase
62, not in the slot that a restart or a core reset began.

11. Clock Crossings
===================

Every crossing uses one of five structures: a FIFO with Gray pointers, a
toggle or level through two flops, data held still by a handshake or a
schedule, a value taken on two equal samples, and related PLL outputs. The
following table lists every crossing with the routed bound that a release
checks with ``flow/routed_sta.py --crossings``.

========================  =============================  ===================================
Crossing                  Structure                      Routed bound checked at release
========================  =============================  ===================================
receive word -> core      FIFO, Gray pointers, 2 flops   pointer skew < 1 receive word cycle
transmit -> core          toggle and stable data         data path < 1 core cycle
core -> transmit          frame buffer, fixed read time  write-to-read >= 1 core cycle
core -> transmit          page toggles, 2 flops each     none (start entry >= 30 transmit
                                                         cycles before the check)
core -> receive word      tap control, 2 flops a bit,    control skew < 1 receive word cycle
                          taken on two equal samples
receive word -> core      lane taps, 2 flops a bit,      tap skew < 1 core cycle
                          taken on two equal samples
core -> SRAM              spy buffer, fixed schedule     none (written one slot before read)
core -> SRAM              spy requests, 2 flops each     none (levels and a toggle)
SRAM -> core              writer levels, 2 flops each    none (levels)
core -> SRAM              spy registers held by the      data path < 1 SRAM cycle
                          request and done handshake
core -> SRAM              read address, held by the      data path < 1 SRAM cycle
                          read toggle
SRAM -> core              read data register, toggle     data path < 1 core cycle
receive 240 <-> 120       related PLL outputs            path + skew < 4.16 ns
transmit 120 -> 240       related PLL outputs            path + skew < 4.16 ns
link status -> core       2 flops per source flop,       none (levels and toggles)
                          combined after them
monitor -> all            2-flop level synchronizers     none (levels)
SPI pins -> core          2-flop synchronizers           none (oversampled)
resets                    asynchronous assert, 2 flops   none
========================  =============================  ===================================

Every figure is taken from the delays of the routed design, the longest
delays in the slow corner and the shortest in the fast corner. It includes
clock-to-output, setup and the routed clock latency at each flop. nextpnr gives
the global clock networks no delay, so the latency covers only the routing
into and out of them. The skew of the clock networks and the jitter of the
clock sources enter as the clock uncertainty of ``flow/README.rst`` section
6.1, whose figures are assumed.

11.1 Routed Figures
-------------------

The flops of each crossing and the figure measured on them are listed below.
A check whose flops cannot be found in the routed netlist fails.

================  =======================================  ==================================
Figure            Flops                                    Measured
================  =======================================  ==================================
pointer skew      ``write_gray`` to ``write_gray_meta``    spread of the arrival times of the
                  and ``read_gray`` to ``read_gray_meta``  bits at their first synchronizer
                  in every ``u_fifo``                      flop, plus the network skew of
                                                           both clocks
slot data path    ``cross_slot`` and ``cross_valid`` to    longest path, setup included
                  ``held_slot`` and ``held_valid`` of
                  ``u_timing.g_side[0]`` and
                  ``u_timing.g_side[1]``
SRAM data path    ``read_captured`` to ``sram_read_data``  longest path, setup included
control skew      ``control_meta`` of every receiver and   spread of the arrival times of the
                  the core flops that reach it, one each   8 bits at their first synchronizer
                                                           flop, plus the network skew of
                                                           both clocks
tap skew          ``tap_meta`` of every receiver and the   spread of the arrival times of the
                  tap flops that reach it, one each        28 bits at their first synchronizer
                                                           flop, plus the network skew of
                                                           both clocks
address path      ``sram_read_address`` of                 longest path, setup included
                  ``u_registers`` to
                  ``item_read_address`` of ``u_spy``
held path         ``write_pointer``, ``event_count``,      longest path from these flops to
                  ``event_stored``, ``event_accepted``,    any flop of the SRAM clock, setup
                  ``event_ranks``, ``event_slot``,         included
                  ``event_start_seen`` and
                  ``event_end_seen`` of ``u_spy``
write-to-read     ports A and B of the frame buffer        as given in section 11.2
                  block RAMs of each output link
240/120 transfer  every path between the two outputs of    longest path with setup and the
                  PLL UL, of PLL LL, and of PLL LR into    setup uncertainty; shortest path
                  each transmitter                         less the hold uncertainty against
                                                           the hold time
================  =======================================  ==================================

The slot data are captured one core cycle after the slot toggle reaches its
first synchronizer flop, and acted on one cycle later together with the
toggle. The SRAM read data are captured at least two core cycles after their
toggle. The bound of one core cycle therefore holds both. That cycle runs
from one core edge at the synchronizer to the next at the data flop, so it
is shortened by the core clock's setup uncertainty. The held spy registers
are used at least two SRAM cycles after the request that follows their last
change (section 11.3), and their bound of one SRAM cycle is shortened in the
same way. The read address is taken at least two SRAM cycles after its
read toggle reaches its first synchronizer flop, and the toggle leaves one
core cycle after the address is written (section 11.3), so the address
path has the same bound. The Gray bound and the control skew bound of one
receive word cycle are shortened by the jitter of that clock, whose network
skew is already in the spread, and the tap skew bound of one core cycle by
the jitter of the core clock.

The control skew row fails unless each of the 8 ``control_meta`` flops of a
receiver is reached from exactly one flop of another clock, and the tap skew
row unless each of the 28 ``tap_meta`` flops is. The address path row fails
when ``sram_read_address`` has no path to ``item_read_address``, or
``read_toggle`` none to ``request_sync_0``. The held path
row fails when a named register, or a path from it into the SRAM clock, is
not found, and when ``write_pointer`` does not reach ``sram_addr``. It
matches each name to every flop that carries it, so that registers added
beside the named ones do not stop the check. The uncertainty of a 240/120 transfer takes
the larger jitter and the larger network skew of its two clocks once, and
adds the skew between the two PLL outputs.

The first flop of the slot toggle (``u_timing.toggle_meta``) is shared by
both copies of the core side, and the second flops
(``u_timing.g_side[0].toggle_sync`` and ``u_timing.g_side[1].toggle_sync``)
each take it one core cycle later. That transfer is a core-domain path timed
by nextpnr, and its routing to the far copy shortens the resolution time
left to the first flop.

Two figures are assumed, because no vendor figure for them is at hand. The skew
between two outputs of one PLL is taken as 0.25 ns (assumed), and the skew
between the outputs of PLL UR and PLL LR, beyond the routed arrival of
``bunch_clk`` at their inputs, as 1.0 ns (assumed).

11.2 Frame Buffer Write-to-Read Time
------------------------------------

The frame buffer has no synchronizer, and its write and read times are fixed
by the schedule. In the latest core phase record pair 0 is written at 172.7
core cycles after the marker edge, and the transmitter reads word 1, the first
word of that pair, at 174.4 (section 8.2), so the two are 174.4 - 172.7 = 1.7
core cycles (24.2 ns) apart. In the earliest core phase the write is 2.5 cycles earlier.
Record pair i is written by walker cycle 19 + floor(7i/2) and read 3.5i core
cycles after word 1, so no later pair has less time.

Two core cycles between write and read would need a later read and therefore a
longer output latency, and L = 100 ticks is already the largest the
requirements allow. L is kept, and the bound is one core cycle (14.26 ns),
which covers the separation a block RAM needs between a write and a read of
one word in different clocks. The checked figure is

    write-to-read = 1.7 x 14.26 ns + (arrival of ``bunch_clk`` at PLL LR - at
    PLL UR) + (clock latency at port B - at port A) - 1.0 ns (assumed)
    - (jitter of the core clock + jitter of the transmit word clock
    + the larger network skew of the two)

and it must be at least 14.26 ns. The two PLLs jitter independently, so both
jitters count. Before the routed terms, the assumed skew and the uncertainty,
the margin is 0.7 core cycle (10.0 ns).

11.3 Held Values
----------------

The manual tap bit and the 7-bit tap value of a link (``tap_manual`` and
``tap_value``) enter the receive word domain bit by bit through
``control_meta`` and ``control_sync``. The receiver takes them into
``manual`` and ``manual_tap`` only when two successive synchronized samples
are equal, and holds its last value otherwise. Both fields are written by
one register write, so they are still from one write of the link's
register to the next, which is at least one 48-bit SPI transaction
(4.8 us) later. A bit may be caught one word cycle late, and when the 8
bits arrive within one receive word cycle of each other, no two successive
samples can both hold a mix of old and new bits. The control skew bound
therefore makes a mixed value impossible to take.

The four 7-bit lane taps of a link (``lane_tap``) enter the core domain bit
by bit through ``tap_meta`` and ``tap_sync``. The status copy
``lane_taps`` takes them only when two successive synchronized samples are
equal, and holds its last value otherwise (interface datasheet, section
3.2). A lane's tap moves at most once in three receive word cycles while it
climbs, and is otherwise still from one scan step or one manual setting to
the next. When the 28 bits of one change arrive within one core cycle of
each other, at most one sample holds a mix of old and new bits, and the
next sample differs from it, so that a tap that changes and holds is never
taken as a mix. While taps move faster than that, the copy can show an
intermediate value; it shows the taps once they have held (interface
datasheet, section 3.2).

The SRAM read address (``sram_read_address`` of ``u_registers``) is taken
into ``item_read_address`` in the SRAM domain when the writer issues the
read, without a synchronizer. A write of ``SRAM_ADDRESS``, or a read of
``SRAM_DATA_LOW`` with auto-increment, sets the address and the read
request in one core cycle. The spy toggles ``read_toggle`` one core cycle
later, or, when a read is in flight, when that read returns, and the toggle
passes ``request_sync_0`` and ``request_sync_1`` before the read is issued.
The address is therefore still for one core cycle and two SRAM cycles
before it is taken, and until the next SPI transaction. An address written
while a read is in flight can be taken by that read as a mix, but the data
of that read are not flagged valid, and the read is repeated with the new
address.

The spy's request and writer handshake uses levels and one toggle, each
through two flops.
``stub_request``, ``record_request`` and the read toggle ``read_toggle``
pass ``request_sync_0`` and ``request_sync_1`` in the SRAM domain, and
``writer_busy``, ``writer_done`` and ``writer_complete`` pass
``writer_sync_0`` and ``writer_sync_1`` in the core domain. The writer sets
``writer_complete`` when the header command leaves for the pins and raises
``writer_done`` at least two SRAM cycles (19.96 ns) later, more than one
core cycle, so the complete level has settled in the core domain when the
done level arrives. A core reset before ``record_request`` drops both
requests, and the writer then abandons its event and returns to idle. After
``record_request`` the event is written in full (interface datasheet,
section 6).

The spy registers of the following table are read in the SRAM domain
through logic, without a synchronizer. A new event begins only when the
capture is idle and the core sees ``writer_busy`` and ``writer_done`` low,
so every register is still from its last change until the writer has
finished with the event. Event cycle 0 is ``c`` = 11.

========================  =======================  ==================================  ===============================
Register                  Read by                  Still from                          Until
========================  =======================  ==================================  ===============================
``event_stored``          stub masks, summary      last stub position (34), event      next event begins
                          word 5                   cycle 34, before ``stub_request``
                                                   at event cycle 117
``event_count``           summary word 4           event begin                         next event begins
``event_accepted``        summary word 1           event begin                         next event begins
``event_slot``            header                   event begin                         next event begins
``event_ranks``           record rank order,       record window close, event cycle    next event begins
                          record or summary        187, before ``record_request`` at
                          choice                   event cycle 243
``event_start_seen``,     header                   record window close, event cycle    next event begins
``event_end_seen``                                 187
``write_pointer``         ``sram_addr`` of every   release of the previous event,      release of this event, after
                          write                    after the core sees its done level  the core sees its done level
========================  =======================  ==================================  ===============================

A change of the spy schedule that breaks this argument fails the held spy
register monitor of the top-level testbench (top-level verification, section
3.13).

12. Internal Interfaces
=======================

Every module takes the parameter ``VARIANT`` and includes
``avarua_params.vh``, which derives ``NE``, ``NC`` and ``NL``. Resets are
active high and synchronous to the module's clock after ``reset_sync``. The
top level names its instances as follows, and the placement regions
rely on these names.

==================================  ============================================
Instance                            Module
==================================  ============================================
``u_clocks``                        ``board_clocks``
``u_monitor``                       ``clock_monitor``
``u_marker_capture``                ``IDDRX1F`` on ``slot_marker``
``u_timing``                        ``slot_timing``
``u_timing.g_side[s]``              core side s of ``slot_timing`` (section 2.2)
``g_receiver[l].u_receiver``        ``link_receiver`` (parameter ``LINK`` = l)
``g_receiver[l].u_reader``          ``link_reader``
``u_router``                        ``stub_router``
``g_engine[e].u_engine``            ``ht_engine`` (parameter ``ENGINE`` = e)
``u_merger``                        ``candidate_merger``
``g_transmitter[j].u_transmitter``  ``link_transmitter`` (parameter ``LINK`` = j)
``u_spy``                           ``spy_sram``
``u_registers``                     ``register_file`` (with ``spi_port``)
``g_receiver[l].u_control``         ``slot_copy``
``g_engine[e].u_control``           ``slot_copy``
``u_router_control``                ``slot_copy``
``u_merger_control``                ``slot_copy``
``u_spy_control``                   ``slot_copy``
==================================  ============================================

12.1 Slot Timing to Core Units
------------------------------

``slot_timing`` gives every core unit the same signals, from the core side
of its half of the die (section 2.2). A unit that works on
slot N at ``c`` >= 63 derives its slot number as ``core_slot - floor(c/63)``.
Every receiver, engine, the router, the merger and the spy take ``core_phase``,
``core_slot``, ``core_slot_valid`` and the core reset from their own copy
(``slot_copy``), loaded from the next values, so that no flop drives the slot
count across the die. The copies carry the synthesis attribute ``keep``,
because synthesis merges equal flops of different units otherwise.

========================  =====  ===================================================
Signal                    Width  Meaning
========================  =====  ===================================================
``core_phase``            6      core slot cycle 0 to 62
``core_slot``             8      slot number of the slot whose phase is counting
``core_slot_valid``       1      phase and number valid (a marker seen since reset,
                                 transmit slot number valid)
``core_phase_next``       6 x 2  the value ``core_phase`` takes at the next edge,
                                 side s in bits 6s to 6s + 5
``core_slot_next``        8 x 2  the value ``core_slot`` takes at the next edge,
                                 side s in bits 8s to 8s + 7
``core_slot_valid_next``  1 x 2  the value ``core_slot_valid`` takes at the next
                                 edge, side s in bit s
========================  =====  ===================================================

The next values are the flops' inputs, for units that schedule one cycle
ahead (section 12.2) and for the local copies.

On the transmit side it gives ``tx_cycle`` (7 bits, 0 to 107), ``tx_slot``
(8 bits) and ``tx_slot_valid``, and ``tx_hold`` while the outputs must stay
idle (section 10.4). Each transmitter takes them from its own copy, loaded
from the next values (``tx_cycle_next``, ``tx_slot_next``,
``tx_slot_valid_next``, ``tx_hold_next``), and takes its reset through a
local flop as in section 2.3.

12.2 Receiver, Link Reader and Router
-------------------------------------

Each receiver presents its FIFO head in the core domain, first word fall
through, from flops. The FIFO holds the head and the entry behind it in flops
and reads its memory one entry ahead, so ``head_pop`` only enables those flops
and selects the next memory address. ``head_pop`` may be asserted in every
cycle while ``head_valid`` is high, and the next entry is presented in the
following cycle when it exists. An entry is presented at the same cycle as
with a direct memory read (section 3.6).

================  =====  =====  ============================================
Signal            Dir    Width  Meaning
================  =====  =====  ============================================
``head_valid``    out    1      an entry is presented
``head_type``     out    3      entry type (section 3.6)
``head_word``     out    48     entry word
``head_pop``      in     1      take the presented entry
``link_up``       out    1      aligned, and both FIFO sides out of reset
================  =====  =====  ============================================

The header check, the scheduled read and the discard of section 5.2 are made
for each link by its reader (``g_receiver[l].u_reader``), which is placed
beside the receiver's FIFO. The router computes the read schedule one cycle ahead from
the next slot phase of ``slot_timing`` and sends it to every reader, which
registers it. The readers give the router stage 1 of section 5 in their own
flops.

=====================  =====  =====  =======================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  =======================================
``step_next``          in     1      a word position is read in the next cycle
``check_next``         in     1      the next cycle is the header check (c = 8)
``last_next``          in     1      the next read is position 35
``slot_valid_next``    in     1      ``core_slot_valid`` of the next cycle
``word_present``       out    1      stage 1 holds a word of an accepted frame
``word_type``          out    3      its entry type
``word``               out    48     the word
``word_in_range``      out    1      the word passes the range checks of 5.3
``done_incomplete``    out    1      link incomplete for the slot, after 35
``done_crc_error``     out    1      CRC error for the slot, after 35
=====================  =====  =====  =======================================

12.3 Router to Engines
----------------------

The router writes queue entries (section 5.7) for all engines on one bus a
link. ``stub_data[36*l +: 36]`` is the entry of link l and
``stub_write[6*e + l]`` writes it into queue l of engine e, and
``stub_bend[4*l +: 4]`` is the bend field of the same stub for the queue's
side store (section 14.4). The router also
gives, per slot, strobed with ``counts_valid`` at ``c`` = 75:
``drop_range``, ``drop_eta``, ``drop_capacity`` (8 bits each, saturating),
``incomplete`` and ``crc_error`` (6 bits), and the slot number. For the spy
it gives every word read on schedule: ``spy_valid``, ``spy_position`` (6
bits), ``spy_words`` (6 x 48 bits, link l in bits ``48*l +: 48``),
``spy_present`` (6 bits, the link's word belongs to an accepted frame) and the
slot number.

12.4 Engine to Merger
---------------------

==========================  =====  =====  =======================================
Signal                      Dir    Width  Meaning
==========================  =====  =====  =======================================
``candidate_count``         out    12     candidates of the slot, at ``c`` = 145
``rank_offset``             in     12     candidates of lower engines, ``c`` = 146
``record_valid``            out    1      a record completes
``record_rank``             out    5      its rank (below 32)
``record``                  out    96     the record (section 4.1)
``drop_list``               out    8      cause list drops of the slot, ``c`` = 126
``drop_bend``               out    8      cause bend drops of the slot, ``c`` = 126
==========================  =====  =====  =======================================

The merger accepts a record in every cycle; it has no back pressure.

12.5 Merger to Transmitters
---------------------------

The frame buffers are inside the merger. Transmitter j reads its buffer with
``frame_address`` (9 bits: page [8:7], entry [6:0]) and gets ``frame_data``
(108 bits) three transmit word cycles later (block-RAM output register and
one fabric register). Entries 0 to 15 are records (bits
[95:0]), entry 16 the start entry and entry 17 the end entry. The merger
also gives ``page_toggle`` (4 bits, core domain, no reset), whose bit p is
inverted in the cycle the start entry of page p is written (section 8.3).

==========  ==========================================================
Entry       Bits
==========  ==========================================================
start (16)  [107] valid, [105:98] slot, [97:92] records in total,
            [91:82] overflow count
end (17)    [107] valid, [105:98] slot, [47:0] word 33 of section 4,
            [59:54] incomplete mask, [53:48] CRC error mask,
            [67:60] drop bend (section 14.5)
==========  ==========================================================

13. Block RAM
=============

The block RAMs of the design take the forms in the following table. The
counts are those of the netlists of ``make synth`` at commit 7fd41e6, with
one bend window table an engine added by the bend filter. The tables are
written from the register file and read at the lookup stage (section 14.4).

========================================  ===================================  =====  =====
Form                                      Memories                             A      B
========================================  ===================================  =====  =====
DP16KD 36/36, NOREG, inferred             crossing FIFOs, engine queues,       74     56
                                          merger record stores, spy banks,
                                          counter memory
DP16KD 36/36, OUTREG on both ports        frame buffers, match histories       11     11
DP16KD 18/18, NOREG, read only, inferred  eta reciprocal ROM                   6      6
DP16KD 18/18, NOREG, inferred             bend window tables                   6      4
PDPW16KD write 36, read 18, NOREG         bin lists                            96     96
Total                                                                          193    173
========================================  ===================================  =====  =====

13.1 Half Order at Width 36
---------------------------

At width 36 a block is in its pseudo dual-port mode. Port A writes DIB:DIA
with the byte enables on ADA[3:0], and port B reads onto DOB:DOA. Every
36-bit read of the design uses the form that Yosys gives an inferred memory:
DP16KD with both widths at 36, bits [17:0] on DIA and DOA, bits [35:18] on DIB
and DOB, and the same register mode on both ports. The frame buffers and the
match histories instantiate this form because they need the output register.
PDPW16KD is used only with an 18-bit read, whose data leave on DOB in both
tools. A PDPW16KD read of 36 bits must not appear in a netlist.

No source available to the project states which half the device returns on
DOA. The tool sources show the following.

* In Yosys 0.69 (Lattice library, block RAM map of the 16K blocks, module
  ``$__PDPW16KD_``) an inferred 36-bit memory has its low half on DIA and DOA
  and its high half on DIB and DOB, and a narrower read is taken from DOB.
  The earlier ECP5 library (Yosys pull request 1425, "Add support for mapping
  36-bit wide PDP BRAMs") instantiated PDPW16KD with the two read halves
  exchanged, which puts the low half on the same pins after nextpnr's
  lowering.
* In nextpnr-ecp5 (packer, EBR packing, ``pack_ebr``) a PDPW16KD becomes a
  DP16KD with DI[17:0] on DIA, DO[17:0] on DOB and DO[35:18] on DOA, and
  REGMODE is copied to both ports (nextpnr pull requests 337 and 789).
* The nextpnr-ecp5 timing model (``getPortClockingInfo``) times every output
  of this mode from CLKB, with the register mode of the output's own port.
* The Project Trellis ECP5 database (tiles MIB_EBR0 to MIB_EBR8) gives the
  mode its own configuration bits (``EBRn.MODE PDPW16KD``,
  ``EBRn.PDPW16KD.DATA_WIDTH_R``). It holds configuration bits only, not data
  paths.
* The ECP5 memory usage guide and the ECP5 family data sheet were not
  available, so no vendor text was checked.

The installed nextpnr writes the same configuration for an inferred memory
and for a PDPW16KD (``MODE PDPW16KD``, ``DATA_WIDTH_R 36``), so the two half
orders come out of the same configured block and at most one of them is
right on the device. Before commit 7fd41e6 the design used both. With one
form every 36-bit memory is right or every one is wrong, and one board test
of any of them settles the order. If the device returned the DIA half on DOB,
the Yosys map of the inferred memories and the two instantiated memories
would change together. The match history does not depend on the order,
because it writes its 18-bit word to both halves.

14. Bend Filter
===============

The bend filter enters each stub only in the q/pT columns that its measured
bend allows. A stub at radius r in a module of sensor separation s and strip
pitch p has, to first order, the bend b = s r rho / p strips, with rho of
section 6.1. With a bend tolerance of t strips the stub is compatible with
rho from (b - t) p / (s r) to (b + t) p / (s r). Column c covers rho from
(c - NC/2) delta to (c - NC/2 + 1) delta, and the stub's window is the range
of columns whose interval meets the compatible one. The filter is on after
configuration, and switched off it gives the frames of the first release bit
for bit.

14.1 Window Table
-----------------

The window is looked up in a table, not computed. Every engine has its own
copy in one DP16KD, which holds two banks of 256 entries. The entry address is
{bank, layer [2:0], class, bend [3:0]}, where bend is the raw field of the stub
word (section 3.2, two's complement) and class is 1 when the stub's ``r_T``
is at or above the ring boundary of its layer (section 14.2). An entry is 11
bits wide in both variants, as the following table gives.

=======  ========  ==============================================
Bits     Field     Meaning
=======  ========  ==============================================
[4:0]    lo        first column of the window
[9:5]    hi        last column of the window
[10]     empty     the window is empty
=======  ========  ==============================================

The entry is applied by the following rule, in the RTL and in the model
alike. The window is empty when ``empty`` is set, when lo > hi or when
lo >= NC. Otherwise it is the columns lo to min(hi, NC - 1). No table
content can therefore drop a stub without a count.

The configured contents (the initial values of the block RAM, the same in
both banks) are derived in section 14.6. The block RAM has no reset, and a
copy keeps its contents through every reset until the board controller
writes it.

14.2 Ring Boundaries
--------------------

Each bank has eight ring boundary registers, one a layer, 11 bits signed in
the units of ``r_T`` (1/16 cm from T). A stub of layer l is in class 1 when
``r_T`` >= boundary(l), and in class 0 otherwise, so the PS and 2S rings of
one disc get their own entries. The boundaries have no reset and hold their
configured values (section 14.6) until they are written.

14.3 Settings per Slot
----------------------

The enable, the bank select and the ring boundaries of the selected bank are
sampled once a slot, by every engine at the same point, and the sampled
values apply to every stub of the slot. The sample is taken at the end of
``c`` = 58, so the lookup of the first stub that the slot can take (taken at
``c`` = 58, looked up at ``c`` = 59) is the first to use it, and the lookup
of the last stub of the slot before (taken at ``c`` = 120 of that slot,
which is ``c`` = 57 of this one, looked up at ``c`` = 58) the last to use
the sample before. The enable travels with the stub from the lookup to the
window stage. The sample is taken in every slot, valid or not, and is held
while the core is in reset. It has no reset and starts from the values after
configuration (enable on, bank 0, configured boundaries).

The bank in use is the bank of the latest sample. A table or boundary write
names its bank, and it is accepted only when that bank is neither the bank
selected in ``BEND_CONTROL`` nor the bank in use, so neither bank of a slot
that is running or starting can change under it. Any other write is refused,
changes nothing and sets the sticky bit ``refused`` in ``BEND_STATUS``. A
bank select or enable written in mid-slot takes effect at the next sample.

14.4 Data Path
--------------

Each engine queue (section 5.7) has a side store of 64 x 4 bits for the
stub's bend, written with the entry at the same row and read with the same
row pointer, so the bend leaves the queue in the cycle its entry does. The
router gives the bend of link l in ``stub_bend[4*l +: 4]`` beside the queue
entry. The engine looks up its table copy and sends the window with the
stub's layer and index through its fan-out registers, and each column gates
its layer-bit writes, its list write and its list-full count with
lo <= column <= hi. The fill keeps its schedule: the last take of a slot is at
``c`` = 120 and its last accumulator write at ``c`` = 124. The following
table gives the cycles of one stub taken at cycle x.

=====  ==============================================================
Cycle  Step
=====  ==============================================================
x      take: queue row and side store read, the head selected
x + 1  lookup: class from ``r_T`` and the sampled boundary of the
       layer; table address {bank, layer, class, bend} to the block RAM;
       sampled enable taken with the stub
x + 2  window: table word out; empty rule and clip (section 14.1); with
       the filter off lo = 0, hi = NC - 1, not empty; window registered
x + 3  columns: bin rows of the line ready; each column compares the
       window with its own number and gates its touch and list registers;
       the engine counts a bend drop when the window is empty
x + 4  accumulator read-modify-write and list count (section 6.3)
=====  ==============================================================

A stub whose window is empty enters no column. It still takes its engine
cycle, so capacity drops (section 5.6) do not depend on the table.

14.5 Drop Cause Bend
--------------------

A stub with an empty window is counted under cause bend, once in each engine
that takes it, as capacity is. Each engine gives ``drop_bend`` (8 bits,
saturating) for the slot at ``c`` = 126 with ``drop_list``. The merger adds
the engines' counts, saturating at 255, and writes the sum into bits [67:60]
of the end entry (section 12.5). It is sent in bits [26:19] of the trailer
word (section 4), which the CRC covers, and added to the counter
``DROP_BEND``. With the filter off the count is zero and the trailer is that
of the first release.

14.6 Configured Contents
------------------------

The configured table and boundaries are derived from the detector figures
below. Every figure in the table is assumed, not measured, and is to be
replaced by the figures of the detector before the filter is used on real
data. The barrel layers have one module class each. The discs of B (layers
6 and 7) span 23 to 108 cm with PS rings inside the ring boundary and 2S
rings from it outwards, and their separation is the one seen by a track from
the beam line, taken as one value for the whole class.

=======  =====  =======  =================  ========  ========  ==========
Layer    Class  Modules  Radius (cm)        s (mm)    p (um)    t (strips)
=======  =====  =======  =================  ========  ========  ==========
0        0      PS       22 to 24           1.6       100       1.0
1        0      PS       35 to 37           1.6       100       1.0
2        0      PS       50 to 52           1.6       100       1.0
3        0      2S       68 to 70           1.8       90        1.0
4        0      2S       88 to 90           1.8       90        1.0
5        0      2S       107 to 109         1.8       90        1.0
6 (B)    0      PS       23 to 62           1.6       100       1.0
6 (B)    1      2S       62 to 108          2.0       90        1.0
7 (B)    0      PS       23 to 68           1.6       100       1.0
7 (B)    1      2S       68 to 108          2.0       90        1.0
=======  =====  =======  =================  ========  ========  ==========

For every layer, class and bend b from -8 to 7 the compatible rho range is
the union over the class's radius range of the interval of section 14, which
runs from the smaller to the larger of (b - t) p / (s r) and (b + t) p / (s r)
taken at both ends of the range. The window is the range of columns whose rho
interval meets it (closed intervals, delta of section 6.1), and the entry is
written with ``empty`` set and lo = hi = 0 when no column meets it. The
derivation uses exact fractions, so no entry depends on rounding.

Track stubs of the stimulus have the bend round(s r rho / p + e), with e
uniform from -0.4 to +0.4 strips, clipped to -8 to 7. The bend then differs
from s r rho / p by at most 0.9 strips, which is less than t, so the rho of
the track lies in the compatible range and its own column in the window for
every rho from -rho_max to rho_max. The largest value of s r rho_max / p is
4.6 (disc 2S at 108 cm), so no track stub reaches the clipped bends. A stub placed
outside the radius range of its class gets the bend of the nearest radius of
the range. The table generator checks the own column on a grid of radius, rho
and e for both variants and writes no file when a check fails.

The ring boundaries are given in the following table, and the disc boundary
radii are assumed like the figures above. A layer without a second class gets
0x3FF (1023), above every ``r_T`` that passes the range check (800 at most),
and its class 1 entries repeat its class 0 entries, so a boundary written
lower still gives the same windows. Layers 6 and 7 of A carry
no stubs (the range check drops them), and their entries are the full window.

=========  ===============  ==============  ==============
Layer      Boundary (cm)    ``r_T``         Register
=========  ===============  ==============  ==============
0 to 5     none             1023            0x3FF
6 (B)      62               64              0x040
7 (B)      68               160             0x0A0
=========  ===============  ==============  ==============

The resulting windows are summarised in the following table. Bends outside the
listed range have an empty window, and the last two columns give the share of
all {bend, column} pairs that are in a window, which is the share of column
entries that a stub of uniform bend keeps.

=========  =====  ==========  ============  ============  =======  =======
Layer      Class  Bends       Bend 0, A     Bend 0, B     Kept, A  Kept, B
=========  =====  ==========  ============  ============  =======  =======
0          0      -1 to 1     0 to 15       0 to 23       13 %     13 %
1          0      -2 to 2     0 to 15       0 to 23       14 %     14 %
2          0      -2 to 2     2 to 13       4 to 19       14 %     14 %
3          0      -3 to 3     4 to 11       7 to 16       16 %     15 %
4          0      -4 to 4     5 to 10       8 to 15       16 %     15 %
5          0      -5 to 5     6 to 9        9 to 14       16 %     15 %
6 (B)      0      -2 to 2                   0 to 23                16 %
6 (B)      1      -5 to 5                   7 to 16                21 %
7 (B)      0      -3 to 3                   0 to 23                17 %
7 (B)      1      -5 to 5                   7 to 16                20 %
=========  =====  ==========  ============  ============  =======  =======

A stub of uniform bend therefore has an empty window in 5 of the 16 bend
values in the outer barrel layer and in 13 of 16 in the inner one. The files
``bend_table_a.hex`` and ``bend_table_b.hex`` (one comment line, then 256
entries of three hex digits by address {layer, class, bend}) and
``bend_boundary_a.hex`` and ``bend_boundary_b.hex`` (one comment line, then
eight 11-bit boundaries, layer 0 first) are written by the table generator of
the reference model and give the initial contents of both banks.

14.7 Resets and Writes
----------------------

The table's write path (address, data and write enable, from the register
file to every copy) belongs to the register domain's reset and not to the
core's, so a write during a core reset lands and a write in the first cycle
after either reset is accepted. Writes land in the block RAM three core
cycles after the SPI write takes effect. A write that the bank rule accepts
cannot meet a lookup of the same bank, because the bank in use can only
become the selected one at a sample.

=====================================================  ==============================================
Case                                                   Outcome
=====================================================  ==============================================
table or boundary write into the selected bank         refused, ``refused`` set, nothing written
table or boundary write into the bank in use           refused, ``refused`` set, nothing written
write into the free bank while the core is in reset    accepted and written
write in the first cycle after a core or register      accepted and written when the bank rule allows
domain reset                                           it
bank select or enable changed in mid-slot              applied from the next sample (end of ``c`` = 58)
bank select written just after a write into the        the write has landed: two SPI writes are at
bank it now selects                                    least 48 SPI clocks (336 core cycles at 10 MHz)
                                                       apart, and a write lands in three core cycles
=====================================================  ==============================================

14.8 Rate-Run Stimulus
----------------------

The rate runs with tracks (case ``bend_tracks_full``) place tracks among
noise stubs at full occupancy, so that the gain of the filter in fake
candidates and its cost in tracks can both be measured. The stimulus is
described by the figures in the following table. Every figure is assumed,
like those of section 14.6, and none comes from a detector simulation.

=====================  ===================================================================
Figure                 Assumed value
=====================  ===================================================================
tracks a slot          4
pT spectrum            flat in q/pT from -1/3 to +1/3 per GeV (pT above 3 GeV, both charges)
track phi_T            uniform over 28 rows on either side of the sector centre
track z_T              uniform over the z range of the engines less 4 cm at each end
track z0               uniform from -7 to +7 cm
track stub bend        round(s r rho / p + e) of section 14.6
noise stubs            the rest of 34 stubs on every link, r uniform from 23 to 108 cm,
                       layer uniform, z_T as for the tracks
noise stub bend        round(g), g Gaussian with mean 0 and sigma 1.5 strips, clipped to
                       -8 to 7
word position          random on every link, for track and noise stubs alike
=====================  ===================================================================

The narrow noise bend is chosen to be hard on the filter. Most noise stubs
then keep a window of several central columns, whereas the uniform bends of
the other full-occupancy cases (-8 to 7) give most noise stubs of the outer
layers an empty window. The figures are to be replaced by those of a
detector simulation before the rate-run results are taken as physics
figures.
