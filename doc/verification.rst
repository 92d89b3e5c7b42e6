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

The SRAM model is a 512K x 36 pipelined synchronous SRAM. A command sampled
at a rising edge moves its data two edges later (write data taken at that
edge, read data driven from 3.0 ns after it until 1.3 ns after the next
edge, X in between). ADV/LD high continues a burst at the next address with a
2-bit wrap, CKE high freezes the pipeline and byte write enables are taken
with the command. The model counts unknown control inputs and bus contention,
and the testbench fails when the count is not zero.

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
===================  =====  ===================================================  ==============

Findings R3 (spy capture) and R14 (spy freeze) are not covered, because the
testbench does not yet read the SRAM through the register window. The
latency check of section 3.3 covers R10 and R18 in every case.

Every check was seen to fail on a bad input. ``tests/test_top.py`` keeps
three such runs in the CI set: a changed word 33 in ``expect_words.hex``, a
latency of 99 ticks in ``expect_latency.txt`` and a case folder without
``case.txt``.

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
``build/tb/A/sim +case=<folder> [+pll_phase=p]``       a case folder by hand, from the repository
=====================================================  ==========================================

The simulation must run from the repository root, because the RTL loads
``rtl/eta_reciprocal.hex`` by a relative path. ``python3 model/compare.py
<folder>`` prints a word-level diff of the captured frames.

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

The four-state run passes since the core slot phase starts at its
configuration value (commit 9378dbb). Before that fix an unknown phase at the
first core clock edge made the unreset bin generations unknown for good, and
from them the start entry of the merger and two lanes of each output link.

8. Release Checks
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
                                                           model's, one a slot at 100 bunch ticks
``make coverage``         ``build/coverage.txt``           90 % of the RTL lines, a waiver for every missed
                                                           line group
``make netlist-smoke``    ``build/netlist_smoke.txt``      ``smoke`` passes on the synthesized netlist of
                                                           both variants
========================  ===============================  ====================================================

8.1 Rate Runs
-------------

``tests/rate_runs.py`` runs ``full_uniform``, ``full_zordered`` and
``engine_overload`` in both variants over 2,000 consecutive data slots
(``RATE_SLOTS``) after the warm-up, with 34 stubs on every link in every
slot. The link clocks drift as described in section 2.2. The testbench is
built once per variant in ``build/rate/tb`` with its parameter ``MAX_SLOTS``
(96 in the regression) raised to fit the run, and the six runs go side by
side (``RATE_JOBS``, default 6).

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
commit b8a6e8d (seed 1). Every run passed with 8,010 checks, which are the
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

8.2 Line Coverage
-----------------

``make coverage`` runs ``tests/test_top.py`` with the pytest plugin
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
at commit b8a6e8d, where 46 tests passed in 3 min 12 s with the coverage
builds reused and 42 coverage files were merged. The other files are covered
completely, except ``avarua_ht.v``, ``board_clocks.v`` and ``ht_bin_ram.v``,
which hold only instances and continuous assignments and carry no line
points.

========================  =====  =======  =======  ==============================================
File                      Lines  Covered  Percent  Missed lines
========================  =====  =======  =======  ==============================================
``candidate_merger.v``    142    140      98.6     odd engine count, ``record_late``
``crc16.v``               17     0        0.0      constant functions of the parity masks
``ht_engine.v``           127    125      98.4     ``queue_overrun``
``ht_walker.v``           221    219      99.1     ``readout_late``
``register_file.v``       190    180      94.7     SPY_CONTROL, manual tap, SRAM read window
``rx_tap_control.v``      94     87       92.6     manual tap, eye scan without a passing step
``spy_sram.v``            322    296      91.9     SRAM read window, spy request around resets
Total                     1855   1789     96.4
========================  =====  =======  =======  ==============================================

The bar is met, and every missed group has its entry. The lines that real
cases would reach but no case does are the SRAM read through the register
window (28 lines), the SPY_CONTROL write, a manual tap setting and the return
to automatic taps, an eye scan that finds no passing step, and a spy request
that meets an SRAM-side reset or is dropped in the middle of an event. The
other missed lines are elaboration-only functions, a branch for an odd engine
count and the setting of three fault flags (``record_late``,
``queue_overrun``, ``readout_late``) that a correct design never raises.

Line coverage does not measure conditions, toggles or state transitions, and
the two variants are merged, so a line counts as covered when either variant
reaches it.

8.3 Netlist Smoke Test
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

The following table gives the result of ``make netlist-smoke`` at commit
b8a6e8d. The target took 1.5 minutes with the syntheses and the netlist
builds reused. Each Verilator build of a netlist (about 66 MB of Verilog)
took 25 to 34 minutes with two threads on a loaded machine and 4.2 GB of
memory, and each run took about 16 s.

=======  ======  ======  ======  ===========  =====================  =========================
Variant  LUT4    FF      CCU2C   ``smoke``    Wrong word 33          Run
=======  ======  ======  ======  ===========  =====================  =========================
A        48,715  28,603  3,265   22 passed    21 passed, 1 failed    same counts as on the RTL
B        52,144  27,435  3,094   22 passed    21 passed, 1 failed    same counts as on the RTL
=======  ======  ======  ======  ===========  =====================  =========================

Only the ``smoke`` case runs on the netlist. Icarus was not tried, because
the Verilator build worked. The netlist is the synthesis output, before
placement and routing, so the routed netlist and its SDF delays are not
simulated.
