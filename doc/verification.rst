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
Spy and register checker  spy readout, register map, counters (section 3.5)
========================  ===========================================================

2. Stimulus
===========

2.1 Clocks and Slot Marker
--------------------------

The bunch clock has a period of 24.950 ns. Slot index -2 starts at bunch tick
400, so the marker runs two slots before the first case slot. The marker is
driven 0.5 ns after the bunch edge, as from a board register, and is high for
one tick, or for two when the slot number (``first_slot`` + index, modulo
256) is 0. A reference loss event stops the bunch clock and the marker. The
clock restarts on its original grid, so slot times do not move.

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
====  ================================================================

2.3 Register Setup and Soft Resets
----------------------------------

Reset is released 2 us after the start. After another 6 us the testbench
reads ``ID`` and checks the design code and variant, then writes
``THRESHOLD``, ``ENGINE_ENABLE`` and ``LINK_ENABLE`` from ``case.txt``. The
eye scan of every link runs by itself, because the warm-up of 24 slots covers
the 18 slots of training and alignment.

A core or receiver reset event sets its bit of ``CONTROL`` and clears it
again. Each write is started 4.75 us before the event time, so that its 48th
clock edge falls on the event. Transactions cannot overlap, so when the two
edges of an event are less than one transaction apart the second write takes
effect late. The testbench then prints a ``NOTE`` line with the delay.

Near the end of the warm-up the testbench reads ``LINK_STATUS`` and fails if
an enabled link that is not dead at that time is not up.

3. Checks
=========

3.1 Output Capture
------------------

Each output lane is sampled half a bit (1.04 ns) after every edge of its
forwarded clock. A frame starts where all four lanes show SYNC in the same
12-bit window, and 36 words are collected from there. The next header is
expected 432 bits later, and the search starts again when it is not found.
A frame is assigned to the slot index whose marker came ``latency_ticks`` + 1
ticks before its header, rounded to the nearest slot.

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

3.5 Spy, Registers and Counters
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
is sent in the middle of a slot. It and the next regular marker are both out
of phase, so the counter must read 2.

The register check pulses ``reset_n`` after the frames are checked. The
counters are read first and must be zero, except ``NOT_READY_0`` and
``NOT_READY_1``, which count one not-ready frame a slot from the release.
Every other register must hold its reset value, or zero in its unused bits
where the datasheet gives none. Fourteen unlisted addresses must read zero,
among them 0x0080, 0x4000 and 0x7FFF, and writes to 0x0082 and 0x4002 must
leave ``THRESHOLD`` alone. Each writable register is written with all ones
and with zero and read back, read-only registers must ignore writes, and a
write to a counter and ``CLEAR_COUNTERS`` must clear it.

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
``PDPW16KD``      36-bit write with BE, reads of 1 to 36 bits, read data one
                  CLKR edge after the address, OUTREG one more
``DP16KD``        widths 1 to 18 and the 36-bit pseudo dual-port mode,
                  byte enables on ADA[1:0] at width 18, write modes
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

The following details could not be checked against the vendor text and are
assumptions of the models: the IDDRX2F output latency of one SCLK cycle, the
ODDRX1F latency, the MOVE edge and DIRECTION polarity of DELAYF, and the
lock time of the PLL.

5. Cases
========

The cases come from the generator (``model/README.md``). The CI set runs in
both variants, and the cases marked long run with ``make tb-long``. The
design review findings (``doc/design_review.rst``) that each case covers are
given in the following table.

===================  =====  ===================================================  ==============
Case                 Set    Checks                                               Findings
===================  =====  ===================================================  ==============
``smoke``            CI     tracks, noise and one wrong CRC                      R10
``single_track``     CI     one track a slot through every link                  R9, R10
``back_to_back``     CI     tracks in the first positions, repeated bins         R10
``radius_limits``    CI     stubs at 23 and 108 cm, pT = 3 GeV, range drops      R1
``full_uniform``     CI     34 stubs on every link                               R7, R8
``full_zordered``    CI     one layer a link in z order, no capacity drop        R8, R16
``over_32``          CI     more than 32 candidates, overflow count              R15, R18
``full_list``        CI     full bin lists, list drops and ``trunc``             R17
``full_record``      CI     record at the highest engine, column and row         R2
``crc_error``        CI     wrong CRC on link 2, stub count 40 on link 4         R19
``late_frame``       CI     late, stale and idle links                           R4
``dead_link``        CI     link 4 without clock for three slots, retraining     R7
``core_reset``       CI     core soft reset in mid-traffic                       R4, R6, R12
``link_reset``       long   receiver soft reset and eye scan at full occupancy   R4, R7
``reference_loss``   long   bunch clock and marker stopped for three slots       R6
``engine_overload``  long   capacity drops in one engine                         R8, R13
``engine_boundary``  long   track across an engine boundary                      R11
core phases          long   ``single_track`` with ``+pll_phase`` 0 to 3          R5
Icarus               long   ``smoke`` in four states, no unknown output          none
``spy_light``        CI     ``+spy_check``, seven events of one track each       R14
SRAM reset           CI     ``spy_light`` in A with ``+sram_reset_check``        R14
``counters``         CI     ``+counter_check``, every drop cause, CRC errors,    R19
                            type 5 header, clear swept across a pass
registers            CI     ``single_track`` with ``+register_check``            none
``spy_full``         long   ``+spy_check``, full occupancy and 32 records in     R3, R14
                            slots 24 and 56
===================  =====  ===================================================  ==============

The spy, counter and register runs are in ``tests/test_spy_registers.py``.
The latency check of section 3.3 covers R10 and R18 in every case.

Every check was seen to fail on a bad input. ``tests/test_top.py`` keeps
three such runs in the CI set: a changed word 33 in ``expect_words.hex``, a
latency of 99 ticks in ``expect_latency.txt`` and a case folder without
``case.txt``.
``tests/test_spy_registers.py`` adds four: one bit flipped in the first
stub word of ``expect_spy.txt``, one range drop added in
``expect_counts.hex``, a ``THRESHOLD`` reset value of 6 given by
``+threshold_reset=6``, and a folder without ``expect_spy.txt``.

6. Running
==========

The pytest driver ``tests/test_top.py`` generates each case, runs the model,
builds the testbench once per variant in ``build/tb/A`` and ``build/tb/B``
and runs the case. A build is reused while the hash of its sources and
command is unchanged. The commands are listed in the following table.

=====================================================  ==========================================
Command                                                Runs
=====================================================  ==========================================
``make tb-test``                                       CI cases, negative checks, self-tests
``make tb-long``                                       long cases, core phases, Icarus run
``python3 -m pytest tests/test_top.py -k smoke``       one case in both variants
``python3 -m pytest tests/test_spy_registers.py``      spy, counter and register runs, CI set
``build/tb/A/sim +case=<folder> [+pll_phase=p]``       a case folder by hand, from the repository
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
pins. The order of an SPI read against a register update is covered only
through the windows of the counter check. Disabling the spy during a capture,
the restart of capture after ``freeze`` is cleared (other than through the
core-reset check) and ``PHASE_ERRORS`` beyond one marker in mid-slot are not
checked. The ``SPY_STATUS`` write pointer and the ``LINK_STATUS`` and
``CLOCK_STATUS`` flags have no stated reset value, so only their unused bits
are checked after reset.

The four-state run passes since the core slot phase starts at its
configuration value (commit 9378dbb). Before that fix an unknown phase at the
first core clock edge made the unreset bin generations unknown for good, and
from them the start entry of the merger and two lanes of each output link.
