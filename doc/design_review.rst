===========================
avarua-ht Design Review
===========================

1. Scope
========

The architecture was reviewed before design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources, pins and
latency. A second review of the plan added the cases R11 to R14. The cases
R15 to R19 were found while the specification was derived, R20 in the
first full-size routing, R21 to R30 in a review of the first routed
design and its tests, R31 and R32 in the timing work on the placed
design, R33 in the synthesized netlist of release 1.0, R34 in the
routed timing of release 1.0, R35 in the routed timing of release 1.2, and
R36 to R41 in a review of the known issues of release 1.4, R42 to R47
in the review of the bend filter plan, R48 to R52 from the listed
misses of release 2.0, R53 to R58 from the faults and eased sign-off
checks found in release 2.1, and R59 from a fault of release 2.2. Every finding below shows its failing
case, its severity, the fix in the specification (or the reason for none)
and the test or run that covers it.
A test named here is a case of the top-level testbench (doc/verification.rst)
or of the model tests in ``tests/``; "open" means that no test exercises the
finding yet. Section 3 gives the result of each.

2. Findings
===========

The following table lists the findings. Section numbers refer to the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 64 rows over pi/8 and r_T up to 50 cm a line crossed up to 1.94
       rows of a column in A, so a stub at 108 cm touched three rows, and
       the third was never read out.
     - major
     - The sector is one octant, so a row is 12.27 mrad. The integer bound
       ``|r_T| * C1 < 2^20`` proves at most two rows (6.2). Stubs outside
       23 to 108 cm are dropped and counted (5.3). The model asserts the
       bound for every stub and column.
     - model assertion; tb case ``radius_limits``
   * - R2
     - Engine, column, row, map, eight 9-bit indices, flag and count needed
       98 to 100 bits against 96.
     - minor
     - The index is 8 bits (link x 34 + position). The record is 91 bits
       used of 96 (4.1).
     - tb case ``full_record``
   * - R3
     - The spy capture took 144 bits a cycle against 165 delivered.
     - minor
     - The capture buffer is wide enough for six 48-bit words a position
       (interface document, spy).
     - tb case ``spy_full`` (``long``)
   * - R4
     - A late frame stayed in its FIFO and a one-sided FIFO reset left stale
       RAM readable.
     - major
     - Header slot check and stale discard (5.2); both FIFO sides reset
       together (10.2).
     - tb cases ``late_frame``, ``link_reset``, ``core_reset``
   * - R5
     - PLL UR compares at 10.02 MHz, so the core locks in one of four
       phases and a marker captured in the core moved between locks.
     - major
     - The marker is captured in the transmit domain, which owns slot
       timing. Core schedules keep two cycles of margin (2.2, 5.1).
     - tb runs in the four core phases (``long``)
   * - R6
     - After a core outage the transmitter sent stale or half-written frame
       buffer pages.
     - major
     - Start and end entries carry the slot number; a mismatch gives a
       not-ready frame or trailer (8.3).
     - tb cases ``core_reset``, ``reference_loss``
   * - R7
     - At full occupancy no training words exist, so links could not train.
     - major
     - Eye centring and word alignment on the header sync pattern, which
       every lane carries once a slot (3.4, 3.5).
     - tb cases ``link_reset``, ``dead_link`` at full occupancy
   * - R8
     - With z-ordered links all six stubs of a position went to one engine,
       and a fixed window dropped about 17 percent of the stubs.
     - major
     - Per-link engine queues and a 63-cycle window that closes 45.5 cycles
       after the last stub arrives, enough for 63 stubs in any order (5.7).
     - tb cases ``full_zordered``, ``engine_overload``
   * - R9
     - Gearing clocks of three interfaces could not be timed by nextpnr.
     - major
     - IDDRX1F and ODDRX1F on the 240 MHz PLL output, geared in the fabric
       to the 120 MHz output of the same PLL (2.1, 8.4).
     - full-size place and route report
   * - R10
     - The latency was not a whole number of bunch ticks.
     - minor
     - L = 100 ticks from the first stub word, in both variants (8.1).
     - tb latency check in every case
   * - R11
     - A track from z0 = +5 cm with dz/dr = -0.08 has three stubs on each
       side of an engine boundary at z = 0, so with a threshold of four or
       more no engine found it, and a model with the same rule agreed.
     - major
     - A stub goes to every engine its projected z interval over the
       luminous region overlaps, at most two (5.5). With the duplicates the
       mean engine load at full occupancy is about 58 stubs in B and 43 in
       A, below the capacity of 63.
     - model test ``engine_boundary``; tb case ``engine_boundary``
   * - R12
     - Nothing defined where the slot number came from, so after a core
       reset all frames could be flagged not ready, or one late link could
       set the number wrong.
     - major
     - The transmit domain owns the number, set by a long marker at slot 0,
       and the core copies phase and number in every slot (2.2).
     - tb case ``core_reset``
   * - R13
     - The elastic fill let an engine process more stubs when the slot
       before was light, so the candidates of an event depended on the slot
       before it.
     - major
     - Each engine accepts the first 63 stubs of a slot in router order,
       whatever the previous slot did, and processes them inside a fixed
       63-cycle window (5.6, 5.7).
     - model tests on capacity; tb case ``engine_overload``
   * - R14
     - The spy SRAM wraps in about 10 ms while an SPI read of one event
       takes over 1 ms, so a reader got words of newer events mixed in.
     - major
     - Freeze request, frozen status and a readable write pointer; the
       controller reads only while frozen (interface document, spy).
     - tb cases ``spy_light``, ``spy_full``
   * - R15
     - The plan gave sweep and readout 32 cycles together, while one read
       port a column cannot read the stub lists of 32 records in that time.
     - major
     - One walker an engine reads two entries a cycle, with a deadline per
       rank that matches the frame word of the record and reserves one
       fetch cycle for each later record (6.6). Records that run out of time
       are sent with ``trunc`` set.
     - model tests on the walker; tb case ``over_32``
   * - R16
     - A queue taking six stubs a cycle in distributed RAM needs six write
       ports.
     - major
     - One DP16KD FIFO for each link and engine, merged in router order
       (5.7). This costs 36 DP16KD in A and 24 in B.
     - tb case ``full_zordered``
   * - R17
     - The record's bin stub count is unknown without reading all of list
       R - 1, whose unflagged entries belong to another bin.
     - minor
     - The record gives the number of indices it holds and a ``trunc``
       flag (4.1, 6.6).
     - tb case ``full_list``
   * - R18
     - With the plan's fill deadline and a sweep of 32 cycles the records of
       the first ranks could not reach the pins within 2.5 us.
     - major
     - Four banks by row modulo 4 make the sweep 16 cycles (6.3, 6.4);
       records are read from the frame buffer word by word, so later ranks
       get later deadlines (8.2).
     - tb latency check; tb case ``over_32``
   * - R19
     - A header with a stub count above 34 would make the receiver and the
       router disagree on the frame length.
     - minor
     - Such a header is type 5, the frame is discarded and counted as a CRC
       error (3.6, 5.2).
     - tb case ``crc_error`` (stub count 40 on link 4)
   * - R20
     - Thirteen clocks need the global network, and nine of them (core,
       SRAM, transmit word, six receive word) clock block RAM. nextpnr
       serves block RAM and multiplier clocks from global networks 0 to 7
       only and hands networks out smallest clock first, so the four
       flip-flop-only clocks took networks 0 to 3 and the core, SRAM and
       link 0, 4 and 5 word clocks were left without any routing while the
       router reported success.
     - major
     - Link 5 keeps its match history and a 64-entry crossing FIFO in
       distributed RAM (3.6), so eight clocks drive block RAM. The five
       flip-flop-only clocks get DCCA buffers in the RTL, which nextpnr
       serves last, so they take networks 8 to 12 (pinout, global clocks).
     - post-route load check of ``make pnr``
   * - R21
     - In the first routed runs the core clock reached 55.6 and 56.7 MHz.
       One cycle ran from the receive FIFO's block RAM output (5 ns clock
       to output) through the router's header check and pop, across the
       die, to the FIFO's read address and valid flag.
     - major
     - The FIFO holds its head and the entry behind it in flops and fetches
       one entry ahead, and a link reader in the receiver's region makes the
       header check and pop from a schedule sent one cycle ahead (12.2).
       The cycle behaviour at the pins is unchanged.
     - ``make signoff``; every CI case
   * - R22
     - After a core outage of 256 slots or more a frame page whose 8-bit
       slot tag matches was sent as a ready frame.
     - major
     - The merger flips a per-page write toggle with every start entry, and
       a page is sent ready only when its toggle changed since the last
       read (8.3, 11).
     - tb case ``core_outage`` (``long``)
   * - R23
     - A status bit sampled an AND of four lane flags of the receive domain
       in the core domain, so a change of two flags could be seen in two
       steps.
     - minor
     - One synchronizer for each source flag, combined after it (11).
     - routed crossing check of ``make signoff``
   * - R24
     - PLL LR took its reference from the ``bunch_clk`` ball over about 95
       tiles of general routing.
     - minor
     - A second ball on PLL LR's dedicated input (``bunch_clk_tx``, W25);
       the monitor watches both copies (pinout).
     - ``tests/test_pll_reference.py``; post-route and PLL checks
   * - R25
     - Link 5's 64-entry FIFO overflowed for a stream far ahead of the
       schedule with no specified outcome.
     - major
     - The rest of a frame that meets a full FIFO is dropped and counted in
       ``LINK_OVERFLOWS``; the link is incomplete in that slot and rejoins
       at the next header that fits (3.7).
     - tb cases ``link5_ahead_72``, ``link5_ahead_36``
   * - R26
     - The crossing table asked two core cycles from frame-buffer write to
       read, and the latency budget leaves 1.7.
     - minor
     - The external figure (L = 100 ticks) is kept and the arithmetic of the
       bound is given with the crossing table (11).
     - routed crossing check of ``make signoff``
   * - R27
     - The timing summary rejected a log with a timing failure, so routed
       figures were read by hand.
     - minor
     - A missed clock becomes a FAIL row with its figure; other error lines
       still make the log unreadable.
     - ``tests/test_timing_summary.py``
   * - R28
     - Only the core and link resets were tested alone, and no access was
       made in the first cycle after a reset.
     - major
     - Cases for each domain reset alone in mid-traffic and for accesses in
       the first cycles after a release (10).
     - tb cases ``transmit_reset``, ``sram_reset``, ``core_reset_first``,
       ``spi_first_cycle``, ``link_reset_0`` to ``link_reset_5``
   * - R29
     - Synthesis named the cells of one carry chain after nets of two
       units, so the regions script put part of the chain into a receiver
       region and its root into none, and the static placer's legalisation
       never finished.
     - major
     - A carry chain takes the region on which its named cells agree, or
       none, and a flip-flop and its driving LUT lose their regions when
       they disagree (regions script).
     - full-size place and route
   * - R30
     - On assumed board and device figures the transmit word clock edge at
       the launching bunch clock edge can capture the slot marker, so the
       capture edge is not fixed by design.
     - major
     - The marker is sampled in its I/O cell (IDDRX1F) on the falling edge
       of the transmit word clock and enters the retiming flop in the same
       fabric cycle as before, so setup and hold keep 0.76 ns each for a
       marker 0.5 to 3.0 ns after the bunch clock edge (interface, slot
       marker budget).
     - ``marker_early`` and ``marker_late`` (marker at both ends of the
       assumed window)
   * - R31
     - Synthesis flattens the design and merges equal flops and decode logic
       of different units, so one cell served units across the die: one
       reader's schedule flops drove all six FIFOs, one engine's phase
       decode every engine, the spy's entry decode the merger's page
       toggles, and one flop reset the whole core. The placed design of A
       missed the core clock by 6.4 ns on such paths.
     - major
     - Every unit takes the reset and slot count from its own copy, loaded
       from the next values, and the reader, router, spy and transmitter
       copies carry keep on their process (specification 2.3, 12.1). The
       spy registers its inputs, and the register file its status inputs
       and event pulses.
     - ``make placed-sta`` and full-size place and route
   * - R32
     - The engine rework that takes the closed-buffer rows from each column
       changes the engine ports in the slot after a phase restart outside
       phases 61 to 63, or after a core reset released in mid-slot: that
       slot's candidate count and records can differ from the old engine's.
     - minor
     - None. No start entry is written for a slot whose processing
       overlapped a core reset (specification 10.2). A restart at another
       phase comes only from a confirmed marker restart, and the frames of
       the slots it cuts are sent not ready (specification 2.4, 6.6).
     - ``marker_absent_late``, ``marker_absent_early``, ``marker_move_early``
       and ``marker_move_late``
   * - R33
     - A kept copy still absorbs an equal flop that is not kept. In the
       synthesized netlists of both variants (commit ec64f4a) the slot
       timing unit's ``core_slot`` register is merged into receiver 2's
       kept slot copy, so the slot timing unit computes the next slot
       count, which loads every unit's copy, from flops in receiver 2's
       region on the left edge, and the register file reads the slot
       count there too.
     - major
     - Keep on the slot timing unit's core-domain process (made after
       release 1.0, whose routed runs were under way when it was found).
     - ``make check-copies``
   * - R34
     - Each frame buffer block was a true dual-port DP16KD set to width 36,
       written as DIB:DIA and read as DOB:DOA, with the output register set
       on port B only. nextpnr times and configures the DOA half with port
       A's register mode, so that half left the array without its register
       (B seed 3 of commit ec64f4a missed the transmit word clock from DOA
       with 4.854 ns of RAM clock-to-output). The half order of this mode is
       not documented, and the tools differ: Yosys maps the low half of a
       36-bit read to DOA, nextpnr lowers the pseudo dual-port PDPW16KD with
       DO[17:0] on DOB. The testbench model reads the whole word through
       port B's register, so no case could see either point.
     - major
     - Every 36-bit read uses one form, DP16KD at width 36 with the low
       half on DIA and DOA and equal register modes on both ports, as Yosys
       maps inferred memories. The frame buffers and match histories are
       such instances, and PDPW16KD reads 18 bits only (specification
       section 13). The half order on the device still needs a board.
     - every case that sends a record; ``make netlist-smoke`` (form check,
       half order probe of both tools)
   * - R35
     - The DELAYF tap mover decided its next move from unregistered
       compares of ``tap`` and ``target``, so a ten-LUT compare chain
       reached the enables of the ``tap``, ``move`` and ``direction``
       flops. It limits the link word clocks: A seed 2 of commit 672bc31
       missed link word clock 1 by 0.259 ns, and seeds with 0.07 to 0.16 ns
       left were common.
     - major
     - The three compares are registered. The mover waits one cycle after
       every tap or target change, so a move takes three cycles and a
       scan step 24 of the 108 cycles of its slot (specification 3.5).
     - routed timing of the link word clocks; ``link_reset`` and the eye
       scan of every case
   * - R36
     - The eye scan counted a step as passing at the step's tap, but a hit
       also needs the tap eight below from the previous slot, and a sync
       pattern in the first 24 cycles of a slot was seen while the tap still
       moved. The chosen tap lay 4 taps above the eye's centre, and up to
       15 taps off in a sweep of the sync position, against the 8 taps of
       the input link budget.
     - major
     - The scan records the tap of each step's first hit and counts it and
       the tap eight below, holds tap 120 for a tail after the last step,
       and sets the middle of the longest run (specification 3.5, bound
       4 taps in the unit model).
     - ``tests/test_tap_control.py`` sweep of the sync position and eye;
       ``manual_tap``
   * - R37
     - A transmit reset released at ``tx_cycle`` 80 or 81 sent and counted
       a not-ready frame for a slot whose page was valid, because the start
       check at 79 used up the page while the frame decision was held in
       reset.
     - minor
     - The frame decision has no reset, like the page toggles it follows,
       and the first frame after a release is the one whose header load is
       the first at or after the release (specification 8.5).
     - ``transmit_release_78`` to ``transmit_release_82``
   * - R38
     - ``queue_overrun``, ``record_late`` and ``readout_late`` met only in
       a signal that drove nothing, so synthesis removed them, no check
       could see a schedule fault, and planted fault 1 was equivalent.
     - major
     - Each flag is a one-cycle pulse from a flop of its unit, kept in the
       sticky ``SCHEDULE_STATUS`` and counted in ``SCHEDULE_FAULTS``; the
       bounds are derived in specification 7.1 and 10.6.
     - the end-of-case read of both registers in every case;
       ``schedule_fault``; fault 1 of ``make mutants``
   * - R39
     - The routed static timing gave every global network zero delay and
       skew and took no jitter, so release 1.4 was signed off with no
       allowance for either (worst hold +0.228 ns, B core setup +0.190 ns).
     - major
     - Every clock gets a stated uncertainty from
       ``flow/clock_uncertainty.txt``: setup takes source jitter and the
       die-wide network skew, hold a local skew; a missing figure fails
       the run (``flow/README.rst`` section 6.1). Every figure is assumed.
     - ``tests/test_routed_sta.py``, ``tests/test_signoff.py``; sign-off
       tables
   * - R40
     - With the link readers and the router's link ports in the receiver
       rectangles, HeAP's strict legalisation retried the same receiver
       and spy flip-flops without end on three of eight sign-off seeds of
       commit d725fe2, because no slice in reach had a free flip-flop site
       whose partner shared its clock and set/reset nets.
     - major
     - The readers and link ports leave the receiver rectangles. Reserved
       receiver blocks in the engine rectangles were tried and dropped
       (``runs/2026-12-23-signoff-release-1.5.md``). With the bend filter
       the same stop came back on receiver 4's Gray pointer stages (A seed
       4) and on a LUT and flip-flop pair of engine 0 of B (seeds 2 and 4),
       so sets of up to 20 LUT-less flip-flops are left free, and engine 0
       of B leaves its small sets free with their LUTs.
     - full-size place and route of all eight sign-off seeds
   * - R41
     - The slot toggle reached the ``read_last`` flops of the readers of
       links 4 and 5 through the router's read schedule in one cycle,
       across the die (B seed 2 of d725fe2 kept 0.19 ns on the core clock
       with 11.7 ns of routing).
     - major
     - The slot timing's core side has a copy for each half of the die,
       sharing the first synchronizer flop, and the readers of links 4 and
       5 keep their own copy of the read schedule fed from the right-hand
       copy (specification 2.2).
     - ``make check-copies``; routed timing of the core clock
   * - R42
     - A table entry with lo = 9, hi = 4 and the empty flag clear (A), or
       lo = 25 (B, whose columns end at 23), failed every column's compare,
       so the stub entered no column and no count recorded it.
     - medium
     - A window is empty when its flag is set, lo > hi or lo >= NC, and hi
       is clipped to NC - 1, in the RTL and the model alike (14.1). An
       empty window counts under cause bend (14.5).
     - tb cases ``bend_windows`` and ``bend_windows_long``; model tests of
       the window rule
   * - R43
     - The controller set the core soft reset, wrote a bank and selected it,
       then released the reset. With the table's write path in the core
       reset the writes were lost, or accepted while the logic behind the
       port was in reset, and the first slot after the release used the old
       contents while the model used the new.
     - medium
     - The write path belongs to the register domain's reset, and the block
       RAM contents have no reset (14.7).
     - tb cases ``bend_core_reset`` and ``bend_first_cycle``, both variants
   * - R44
     - Neither fallback for the table fitted B. The router's eta ROM had 343
       free rows against two banks of 256 entries, a router lookup made the
       side store 11 bits wide (97.6 % of B's sites), and a distributed-RAM
       table took about 690 sites an engine. A router lookup at ``c`` = 58
       also split a slot.
     - medium
     - The engine's block-RAM lookup has its cycle diagram in the
       specification (14.4): the lookup one cycle after the take, the
       window one cycle later, the column gate in the cycle before the
       read-modify-write, so the last take stays at ``c`` = 120 and the last
       write at ``c`` = 124 without a fallback.
     - cycle diagram of 14.4; engine out of context at 93 MHz in both
       variants
   * - R45
     - The last stubs of slot N are taken at ``c`` = 118 to 120 and written
       at ``c`` = 122 to 124, after ``c`` = 58 of slot N + 1. An enable
       sampled at ``c`` = 58 and read at the column gate filtered the last
       three stubs of slot N, which the model treated as unfiltered.
     - low
     - Enable, bank and ring boundaries are sampled once a slot at the end
       of ``c`` = 58 and applied at the lookup stage, and the enable travels
       with the stub to the window stage (14.3).
     - tb cases ``bend_sample`` and ``bend_sample_long`` (writes at
       ``c`` = 58 and 59 with stubs in flight)
   * - R46
     - In B two disc layers change from PS to 2S modules at different radii.
       One fixed boundary fitted only one of them, so a 2S stub at 55 cm with
       bend 3 took the PS entry, whose window starts above rho_max, and lost
       its own column whatever the table held.
     - low
     - Each layer has its own ring boundary register, banked with the table
       (14.2), so the side store stays four bits wide.
     - tb cases ``bend_ring`` and ``bend_ring_long`` (stubs on both sides of
       each boundary and exactly at it)
   * - R47
     - Writes went to the bank not selected by the register. The controller
       selected bank 1 in mid-slot, the engines kept bank 0 until the next
       slot, and writes then landed in bank 0 while the slot still read it.
     - medium
     - A write names its bank and is accepted only into the bank that is
       neither selected nor in use; any other write is refused and sets
       ``refused`` in ``BEND_STATUS`` (14.3).
     - tb cases ``bend_refused`` and ``bend_refused_long``; model tests of
       the bank rule

   * - R48
     - A marker one transmit word cycle early or late restarted the
       transmit count and advanced the slot number once more, so every
       input header was a slot older than the core slot and every frame
       was sent without records until the next long marker, up to 256
       slots. Two markers in one slot raised ``queue_overrun``.
     - major
     - Once the number is valid the count runs free. An out-of-phase
       marker is counted in ``PHASE_ERRORS`` and ignored unless a second
       one at the same count in the next slot confirms it, and a confirmed
       restart takes the nearest slot boundary. The four slots cut by a
       confirmed restart are sent as not-ready frames (2.2, 2.4).
     - tb cases ``phase_missing``, ``phase_early``, ``phase_late``,
       ``phase_extra``, ``phase_double`` and the four ``marker_move``
       kinds from two start slots
   * - R49
     - A confirmed restart near core phase 17 let a walk cut by the
       restart find its queue empty and raise ``readout_late``, a schedule
       flag with no stated outcome.
     - minor
     - The engine passes ``readout_late`` on only in slots that began at a
       wrap from phase 62 (10.6).
     - tb cases ``marker_absent_late`` and ``marker_move_early``
   * - R50
     - In the filter-off reset cases the testbench's setup write of
       ``BEND_CONTROL`` delayed the warm-up status read, and the reset
       writes queued behind it landed up to 3.5 us late, so the cases
       failed with links not up. The design took every write three core
       cycles after its last SPI clock edge.
     - minor (testbench)
     - The testbench's register setup starts after the PLLs lock, the
       warm-up read ends before the first scripted transaction, and a
       soft reset write that lands late fails the case.
     - filter-off runs of ``core_reset``, ``transmit_reset``,
       ``sram_reset`` and ``core_reset_first``; ``test_late_reset_write_fails``
   * - R51
     - A manual tap write in mid-traffic lost the link for three slots, and
       no document stated the outcome.
     - minor
     - The control interface datasheet (section 3.2) states that a tap
       write which changes a lane's tap retrains the link, marked
       incomplete and counted for at most seven slots, with the other
       links unaffected.
     - tb case ``manual_tap``
   * - R52
     - The spy's input stage delayed the router and merger streams by one
       core cycle but not the enable and freeze bits, and no document gave
       the cycle at which a capture is decided or the outcome of a disable
       in mid-capture.
     - minor
     - Enable and freeze take the same stage as the streams. A capture is
       decided from ``SPY_CONTROL`` as held at ``c`` = 9, and a disable or
       freeze after the decision leaves the event whole (control interface
       datasheet, section 4.1).
     - tb cases ``spy_disable``, ``spy_enable_sweep``,
       ``spy_freeze_sweep`` and ``counter_sweep``
   * - R53
     - A lane that found the sync pattern twice in noise while its sender
       sent idle words trained on a one-step run between two eyes and
       never locked, because a trained lane left its state only through a
       reset, and its link stayed down.
     - serious
     - Rule 6 of the eye scan: a trained lane with no hit for four slot
       ticks scans again from tap 0, except under manual tap control, with
       the bound for a sender that sends idle words first (3.5).
     - unit cases ``noise_before_frames`` (``tests/test_tap_control.py``)
   * - R54
     - ``THRESHOLD`` and ``ENGINE_ENABLE`` written during a sweep applied
       to part of the slot's rows, because the engines formed both from
       the live register values in every sweep cycle.
     - minor
     - Each engine samples both once a slot, at ``c`` = 124, one cycle
       before its sweep (control interface datasheet, section 3.2).
     - ``tests/test_register_timing.py``
   * - R55
     - A core reset 0 to 80 ns before a spy header write left the header
       written but not counted, the pointer kept and the block reused,
       because the abandon was decided on both sides of the crossing.
     - minor
     - A core reset abandons an event only before ``record_request``, and
       an event whose header command reached the SRAM pins is counted,
       also across an SRAM reset (control interface datasheet, sections
       4.1 and 6).
     - ``tests/test_spy_core_reset.py``
   * - R56
     - With random start values, flops that enable writes into the bin
       memories and the bend tables, and that raise schedule flags, had
       neither a reset before the first core edge nor a start value, so
       tables were corrupted and ``readout_late`` raised after power-up.
     - latent (the device configures flops to zero)
     - Those flops and the unit reset copies carry start values equal to
       their reset values (2.3).
     - ``tests/test_power_up.py`` (random start value builds)
   * - R57
     - The hold uncertainty had been cut from 0.30 to 0.10 ns for every
       path after a failure, on a basis that no record checked.
     - serious (sign-off)
     - Hold takes 0.30 ns, and 0.10 ns only for a pair of registers in
       one quadrant and at most 14 tiles apart, decided pair by pair by
       ``flow/routed_sta.py`` (``flow/README.rst`` section 6.1).
     - ``tests/test_routed_sta.py``; the release sign-off
   * - R58
     - The tap control into the receive word domain, the lane tap
       readback, the spy handshake, the SRAM read address and the spy
       registers read in the SRAM domain were missing from the crossing
       list and had no routed bound.
     - minor (sign-off)
     - Rows and the stability argument in section 11, with routed bounds
       for the tap control skew, the tap readback skew, the read address
       path and the held spy registers.
     - ``tests/test_routed_sta.py``; the release sign-off
   * - R59
     - A link that had passed frames and then sent idle words for two
       slots scanned its taps again by rule 6, because two slots without
       a header give four slot ticks without a hit, and was read again
       only about nineteen slots after its headers returned.
     - major
     - Rule 6 applies only until the link has passed a frame with a good
       CRC after the lane trained; the lanes then keep their taps and
       lock again on the second returning header (3.4, 3.5, 10.3).
     - cases ``link4_gap_2`` and ``link1_gap_3``
       (``tests/test_resets_limits.py``); unit case ``quiet``
       (``tests/test_tap_control.py``)

3. Results
==========

The following table gives the result of each covering test or run at the
commit that carries this document. Short cases run in CI; long cases run with
``make tb-long``.

=======  ==================================================================
Finding  Result
=======  ==================================================================
R1       model assertion holds in every case; ``radius_limits`` passes in A
         and B
R2       ``full_record`` passes in A and B (B's lists hold seven entries, so
         its record carries seven indices)
R3       ``spy_full`` passes in A and B: every word of the two full captured
         slots (204 stubs, 32 records) and of three lighter ones equals the
         model's
R4       ``late_frame``, ``core_reset`` and ``link_reset`` pass in A and B
R5       the four core phases pass in A and B
R6       ``core_reset`` and ``reference_loss`` pass in A and B
R7       ``dead_link`` and ``link_reset`` pass in A and B at full occupancy
R8       ``full_zordered`` and ``engine_overload`` pass in A and B
R9       links 1 and 3 and both outputs carry every case; with the
         assumed 0.25 ns skew between PLL outputs the 240/120 MHz
         transfers of links 1 and 3 failed on A seeds 1, 3 and 4 of
         commit ec64f4a (3.99 to 4.24 ns against 4.158 ns); with the word
         clock capture of commit 86af447 they take 1.91 to 2.40 ns on
         every routed seed of both variants
         (``runs/2026-12-22-signoff-86af447.md``)
R10      the latency check passes in every case: 100 ticks
R11      model test and ``engine_boundary`` pass in A and B
R12      ``core_reset`` passes in A and B
R13      model capacity rule; ``engine_overload`` passes in A and B
R14      ``spy_light`` and ``spy_full`` pass in A and B: a freeze during a
         capture completes the event first, ``frozen`` follows within 7.2 us
         and the write pointer holds
R15      model walker tests; ``over_32`` passes in A and B
R16      ``full_zordered`` passes in A and B
R17      ``full_list`` passes in A and B
R18      latency check and ``over_32`` pass
R19      ``crc_error`` (stub count 40 on link 4) passes in A and B
R20      found by the post-route load check on B (commit c8030d7, static
         placer, seed 3, router1): 35,362 clock loads without routing; with
         the fix (commit 975a44b) the check passes on all 400,648 arcs of
         A (seed 5) and 411,377 of B (seed 6)
R21      every testbench case passes with the FIFO head in flops and the
         link readers, and the rate runs give the same figures as before
         (commit 9983e74); no FIFO path is among the worst core paths of
         the routed runs of commit ec64f4a, where the core clock meets on
         every seed that finished routing (A 70.48 to 76.66 MHz)
R22      ``core_outage`` passes in A and B (commit 86d7980)
R23      every Gray pointer row passes in every routed run of commit
         ec64f4a, skew 0.22 to 1.25 ns against 8.317 ns
         (``runs/2026-12-22-signoff-ec64f4a.md``)
R24      ``tests/test_pll_reference.py`` passes: the routed clock module
         takes PLL LR's reference from W25 over its dedicated path, and the
         check fails when it is fed from ``bunch_clk``
R25      ``link5_ahead_72`` and ``link5_ahead_36`` pass in A and B: link 5
         loses two frames in every three at 72 ticks ahead and the counter
         equals the frames lost
R26      the bound is stated with its arithmetic (specification section
         11); in every routed run of commit ec64f4a the write-to-read time
         is 23.24 ns against 14.26 ns
R27      ``tests/test_timing_summary.py`` passes, reading the failing logs
         of commit 975a44b into FAIL rows
R28      ``transmit_reset``, ``sram_reset``, ``core_reset_first`` and
         ``spi_first_cycle`` pass in CI, and ``link_reset_0`` to
         ``link_reset_5`` in the long set
R29      with the chain rule and 26-column receiver rectangles HeAP
         legalises both variants; the static placer still does not finish
         (``runs/2026-12-22-reader-heap.md``)
R30      ``marker_early`` (CI) and ``marker_late`` (long set) pass in A and
         B with full traffic and the marker at -3.0 and +3.0 ns from the
         bunch clock edge (release checks of commit a1e9ac3)
R31      the listing of the placed design names no path through a shared
         cell of two units (``runs/2026-12-22-control-copies.md``);
         ``make check-copies`` finds the merge of R33
R32      in the marker cases every frame from slot R + 2 on equals the
         model's in A and B (commit 918c9c5, 16 runs)
R33      ``make check-copies`` passes on the netlists of commit 86af447:
         101 kept copies in A and 93 in B carry only their own unit's names;
         on those of commit 672bc31, with the walker's copies of its stop
         flags, which may carry no other name at all, 107 in A and 97 in B
R34      every testbench case passes with PDPW16KD frame buffers (commit
         86af447); the transmit word clock of B reaches 144.30 to 150.42
         MHz on the routed seeds, against 119.59 to 129.18 MHz before; the
         half order of a 36-bit read is not checked (README known issue 25)
R35      every testbench case passes with the registered compares (release
         checks of commit ea33700), and the tap mover unit testbench checks
         the mover against a DELAYF model; on the routed seeds of e8c9707
         and ea33700 the tap mover's paths keep 2.12 ns or more, and the
         worst link word clock is 143.10 MHz (116.60 MHz on 672bc31)
R36      the tap mover unit testbench's sweep centres within 4 taps of a
         still eye at every sync position (``tests/test_tap_control.py``)
R37      the transmit release cases pass in A and B at ``tx_cycle`` 78 to
         82 (release checks of commit d34075b)
R38      every case, rate run and netlist smoke run ends with both schedule
         registers read; ``+schedule_fault_check`` raises each flag, and
         planted fault 1 is caught (``make mutants`` at d34075b)
R39      ``tests/test_routed_sta.py`` passes; the sign-off applies the
         uncertainties of ``flow/clock_uncertainty.txt``
R40      with sets of up to 20 LUT-less flip-flops free and engine 0 of B
         leaving its small sets free with their LUTs, every sign-off seed
         of both variants placed on the netlists of commit a1e9ac3, and A
         seeds 5, 1, 4 and B seeds 6, 4, 1 routed and met every clock
         (``runs/2026-12-24-legalisation-stops.md``); A seed 2 and B seed 2
         were not routed
R41      ``make check-copies`` passes (release checks of commit d34075b)
R42      ``bend_windows`` and ``bend_windows_long`` pass in A and B, and the
         model tests of the window rule pass
R43      ``bend_core_reset``, ``bend_core_reset_long`` and
         ``bend_first_cycle`` pass in A and B
R44      the engine meets 93 MHz out of context on seeds 1 to 4 in both
         variants at commit 6b1200a; at commit a1e9ac3, with the sweep gate
         and A's threshold carry, on four of four seeds in A (102.52 to
         107.20 MHz) and three of four in B (seed 2 92.65 MHz)
R45      ``bend_sample`` and ``bend_sample_long`` pass in A and B
R46      ``bend_ring`` and ``bend_ring_long`` pass in A and B
R47      ``bend_refused`` and ``bend_refused_long`` pass in A and B; the
         bank in use alone refuses a write only while the core is in reset,
         because two writes are 400 core cycles apart and the bank in use
         trails the selected bank by less than a slot
R48      the five phase cases and the four marker moves from slots 54 and
         58 pass in A and B (commit 918c9c5, 34 tests)
R49      ``marker_absent_late`` and ``marker_move_early`` failed on
         ``readout_late`` before the fix (commit 4607d99) and pass after it
R50      the eight filter-off reset runs pass (commit 27e2e0c), and the late
         write check fails on a spoiled case as it must
R51      ``manual_tap`` passes in A and B: link 2 incomplete in three slots of
         the seven allowed, every other frame equal to the model's
R52      the spy and counter outcome cases pass in A and B (commit edc60ab,
         18 tests); the sweeps run in core phase 0 only
R53      ``noise_before_frames`` failed on commit 626c6e9 (trained at tap
         84, expected 52) and passes at commit 9d3a698
R54      ``tests/test_register_timing.py`` failed on commit 626c6e9 in A and
         B and passes at commit 9d3a698
R55      ``tests/test_spy_core_reset.py`` failed on commit 626c6e9 in A and
         B and passes at commit 9d3a698
R56      ``tests/test_power_up.py`` failed on commit 626c6e9 (flags on 9 and
         a wrong window on 5 of 16 starts) and passes at commit 9d3a698
R57      every sign-off seed of the release run of commit 9d0f027 that
         routed meets hold at the pair rule
         (``runs/2026-12-26-release-2.2-9d0f027.md``)
R58      every sign-off seed of that run that routed meets the tap control
         and held spy register bounds, and at commit bede03e the tap
         readback and read address bounds; the held spy register monitor
         fails ``tests/test_spy_stillness.py`` on an early stub request
         and watches 2,904 events in the testbench sets without a failure
R59      ``link4_gap_2`` and ``link1_gap_3`` failed in A and B with the RTL
         of commit 4246e1c (13 slot checks each, the link incomplete from
         its third returning header on) and pass with that of commit
         ba8fcfc; the unit case ``quiet`` failed and passes in the same way
=======  ==================================================================
