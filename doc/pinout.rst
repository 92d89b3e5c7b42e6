=============================
avarua-ht pinout and clocking
=============================

The image runs on one LFE5U-85F, speed grade 7, in the CABGA554 package. Six
input links and two output links use LVDS on the left and right banks, the
pipelined SRAM uses the two top banks at 3.3 V, and the SPI port, slot marker,
reset and status lines use bottom bank 4. The bunch clock enters twice, once
on the dedicated input of each board PLL. Every ball in this document was taken
from the Trellis database (``iodb.json``) and is checked against it by
``make check-pins``.

1 I/O banks
===========

Each input link has four LVDS data pairs and one LVDS forwarded-clock pair, and
each output link has four data pairs and one clock pair. The banks are used as
listed below. Pair counts are bonded pairs in CABGA554.

====  ======  =====  =================================  =========================
Bank  Side    VCCIO  Contents                           Use
====  ======  =====  =================================  =========================
7     left    2.5 V  input links 0 and 1                10 of 16 pairs
6     left    2.5 V  input links 2 and 3                10 of 24 pairs
2     right   2.5 V  input links 4 and 5                10 of 16 pairs
3     right   2.5 V  output links 0 and 1, reference    10 of 12 A/B pairs, W25
0     top     3.3 V  SRAM address, control and clock    29 of 32 pins
1     top     3.3 V  SRAM data, reference clock         37 of 40 pins
4     bottom  3.3 V  SPI, slot marker, reset, status    10 of 14 pins
====  ======  =====  =================================  =========================

Bank 8 (configuration) is not used. The free pins of bank 1 are A23, B23 and
A25, which is the complement of the reference clock ball and is left open.

1.1 Differential sites
----------------------

The device database gives LVDS input on the A and C sites of the left and right
banks and true LVDS output on their A sites only. The top and bottom banks have
neither, so every LVDS port sits on the left or right edge. A port is named by
its P ball only, and the N ball follows from ``IO_TYPE=LVDS`` on the A/B or C/D
pair. Every receive pair has the on-die 100 ohm termination enabled
(``DIFFRESISTOR=100``), so the board carries no receiver resistor. Output
links 0 and 1 use 10 of the 12 bonded A/B pairs of bank 3.

1.2 Input link clocking
-----------------------

Links 0, 2, 4 and 5 take their forwarded clock on a PCLK ball into an
ECLKSYNCB, and a CLKDIVF divides the edge clock by two. Links 1 and 3 take it
on the dedicated input of PLL UL and PLL LL and capture on the PLL output
without an edge clock. Each side has two CLKDIVF. On the left side CLKDIV0
accepts only ECLK0 of banks 6 and 7, and CLKDIV1 only ECLK1.

nextpnr 0.11.1 gives each bank ECLK0 first, so links 0 and 2 would both need
CLKDIV0 and packing would stop. The receiver of link 2 therefore enters its
edge clock through the left ECLKBRIDGECS, for which nextpnr chooses ECLK1 and
CLKDIV1. A pack-only nextpnr run of the tree with the current receivers gave
the assignment below.

====  ====  ===================  ===================  ====  =========
Link  Bank  Clock ball           Edge clock source    ECLK  Divider
====  ====  ===================  ===================  ====  =========
0     7     N6 (PCLKT7_0)        pin                  0     CLKDIV0 L
1     7     C2 (ULC_GPLL0T_IN)   none (PLL UL)        -     -
2     6     H2 (PCLKT6_0)        pin through bridge   1     CLKDIV1 L
3     6     W2 (LLC_GPLL0T_IN)   none (PLL LL)        -     -
4     2     N21 (PCLKT2_0)       pin                  0     CLKDIV0 R
5     2     K23 (PCLKT2_1)       pin                  1     CLKDIV1 R
====  ====  ===================  ===================  ====  =========

Output links 0 and 1 use ODDRX1F on ``tx_bit_clk`` and need no edge clock.

2 Clocks
========

All on-chip clocks come from the reference, the forwarded link clocks and the
internal oscillator, as listed below.

==============  ============  ==================================================
Clock           Frequency     Source
==============  ============  ==================================================
bunch_clk       40.08 MHz     ball A24, URC_GPLL1T_IN, LVCMOS33
bunch_clk_tx    40.08 MHz     ball W25, LRC_GPLL0T_IN, LVCMOS25
core_clk        70.14 MHz     PLL UR CLKOP
sram_clk_int    100.20 MHz    PLL UR CLKOS
tx_bit_clk      240.48 MHz    PLL LR CLKOP
tx_word_clk     120.24 MHz    PLL LR CLKOS
receive word    120.24 MHz    CLKDIVF (links 0, 2, 4, 5), PLL CLKOS (links 1, 3)
monitor_clk     31 MHz        OSCG, 310 MHz nominal divided by 10
==============  ============  ==================================================

2.1 PLL settings
----------------

Both board PLLs use CLKOP as feedback, so CLKOP = PFD x CLKFB_DIV and
VCO = CLKOP x CLKOP_DIV. The arithmetic is given below.

=======  ========  ====  ==========  =====  =====  ==========  =====  ==========
PLL      Site      CLKI  PFD         CLKFB  CLKOP  VCO         CLKOS  CLKOS
                   DIV               DIV    DIV                DIV
=======  ========  ====  ==========  =====  =====  ==========  =====  ==========
UR       X125/Y4   4     10.02 MHz   7      10     701.40 MHz  7      100.20 MHz
LR       X124/Y94  1     40.08 MHz   6      3      721.44 MHz  6      120.24 MHz
=======  ========  ====  ==========  =====  =====  ==========  =====  ==========

The limits applied are those of ``ecppll``: input 8 to 400 MHz, PFD 3.125 to
400 MHz, VCO 400 to 800 MHz and outputs 10 to 400 MHz. ``make check-plls``
recomputes the table from ``rtl/board_clocks.v`` and runs ``ecppll`` for each
CLKOP frequency. ``ecppll`` reaches both exactly but picks other dividers (VCO
631.26 MHz for UR and 480.96 MHz at a 4.45 MHz PFD for LR), and its UR choice
cannot make 100.20 MHz on CLKOS, so the dividers above are kept. Every output
uses CPHASE = DIV - 1, the usual zero-phase setting, so the 120.24 MHz edges of
PLL LR fall on 240.48 MHz edges.

The sites are fixed with the ``BEL`` attribute. nextpnr ignores ``LOC`` on
EHXPLLL and then picks the PLL site by its own rule (a PLL fed from a pad goes
to the PLL nearest that pad).

2.2 Reference distribution
--------------------------

The board fans the bunch clock out to two balls. ``bunch_clk`` on A24
reaches the reference multiplexer of PLL UR on its dedicated path, and
``bunch_clk_tx`` on W25 (PR92C, LRC_GPLL0T_IN) reaches that of PLL LR. The
multiplexer of PLL LR takes only PCLKT3_0, PCLKT3_1 and LRC_GPLL0T_IN, all in
the 2.5 V bank 3, or its fabric clock input, so the second copy is an
LVCMOS25 input. The complement ball W24 (LRC_GPLL0C_IN) is left open.

A single reference pin would have to reach PLL LR through the fabric input.
nextpnr 0.11.1 does not route a DCCA output to a PLL CLKI, so that path was
about 95 tiles of general routing down the right edge, which adds fabric
jitter to the transmit PLL input. The dedicated pin removes it.
``flow/post_route_checks.py`` fails a routed design in which CLKI of PLL LR
is not driven by the W25 pad or its routing leaves the dedicated path, and
``make check-plls`` fails when a PLL takes CLKI from the other reference
port. ``tests/test_pll_reference.py`` routes the clock module alone and shows
the dedicated path (pad, JREFCLK0, REFCLK0, reference select, CLKI, six
wires), and shows the post-route check failing when CLKI of PLL LR is fed
from ``bunch_clk``.

The two copies must reach their balls with matched board delays, because
the slot marker is launched on a bunch clock edge and sampled in its I/O
cell (IDDRX1F on AB25) by the falling edge of the transmit word clock, which
follows ``bunch_clk_tx``. Their skew enters the slot marker budget of the
interface document.

``bunch_clk`` and ``bunch_clk_tx`` carry ``(* noglobal *)`` in
``board_clocks`` and ``clock_monitor``. Without it nextpnr promotes a pin with fabric clock loads to
a global clock and moves every load except CLKFB onto it. In a run of the
forwarded clocks without the attribute this put the ECLKSYNCB and PLL CLKI
inputs behind a DCCA, off their dedicated paths.

2.3 Clock monitor
-----------------

``clock_monitor`` divides each reference copy by 8 and each receive word clock
by 32 in their own domains. In the monitor domain each divided signal passes a
three-stage synchroniser, and a source is flagged lost when its signal has not
changed for a window of monitor cycles. The figures are derived below.

===========  ==========  ===========  ===========  ======  ==================
Source       Frequency   Change each  Change each  Window  Flag after last
                         (ns)         (cycles)     cycles  edge, simulated
===========  ==========  ===========  ===========  ======  ==================
references   40.08 MHz   99.8         3.1          29      1.00 us
word clock   120.24 MHz  133.1        4.1          48      1.55 us
===========  ==========  ===========  ===========  ======  ==================

The windows meet the 1 us reference and 2 us link limits of the specification.
The reference is flagged lost when either copy is lost, so a break in one
branch of the board fan-out stops the slot timing as a full loss does.
In simulation with the monitor clock 15 % slow the flags rose 1.18 us and
1.79 us after the last edge, and 15 % fast gave no false flag. The flags are
asserted from reset until the first change of each source. The monitor watches
the receive word clocks, because a fabric load on a forwarded-clock pin moves
its edge clock or PLL input onto a global clock (section 2.2). For links 1 and
3 that word clock comes from a PLL, which may keep running without an input.

2.4 Global clock networks
-------------------------

Thirteen clocks run on the global network. nextpnr 0.11.1 routes block RAM,
multiplier and other non-slice clock loads from global networks 0 to 7 only,
and slice and I/O logic clocks from any of the sixteen. It hands networks out
in reverse order of the DCCA buffers, smallest clock first for the buffers it
inserts itself, and leaves a clock with block RAM loads unrouted, without an
error, once networks 0 to 7 are taken. The clocks are therefore split as
follows.

==============================  ========  ==========================  ========
Clock                           Loads     Buffer                      Network
==============================  ========  ==========================  ========
core, SRAM, transmit word,      block     inserted by nextpnr         0 to 7
receive word of links 0 to 4    RAM
receive bit of links 1 and 3,   slices,   DCCA in the RTL             8 to 12
transmit bit, monitor, receive  I/O
word of link 5                  logic
==============================  ========  ==========================  ========

Link 5 keeps its match history and its crossing FIFO in distributed RAM for
this reason (specification section 3.6). A DCCA placed in the RTL is served
after the ones that nextpnr inserts, so the five flip-flop-only clocks take
networks 8 and up. ``flow/post_route_checks.py`` fails a run in which any
clock load has no routing.

3 Timing constraints
====================

The LPF constrains ``bunch_clk`` and ``bunch_clk_tx`` to 40.08 MHz and each
``rx_clk[i]`` to 240.48 MHz. nextpnr derives the PLL, CLKDIVF, ECLKSYNCB and OSCG outputs from
these. It relates two clocks only through combinational cells, so the two
outputs of one PLL are separate domains, and transfers between domains are
reported with their delay and not checked. ``flow/timing_summary.py`` checks
the transfers between two outputs of one PLL whose frequencies are whole
multiples (240.48 and 120.24 MHz) against one period of the faster clock,
4.16 ns. ``flow/routed_sta.py`` times these transfers with an assumed skew of
0.25 ns between the two outputs (specification section 11). nextpnr checks hold on
same-clock register paths and prints a violation count only when it is above
zero.

nextpnr gives the global networks of section 2.4 no delay and models no
jitter, so ``flow/routed_sta.py`` applies a clock uncertainty to every clock
of this section. A PLL output on a global network, which includes the core,
SRAM and transmit clocks and every receive word clock, carries 0.50 ns for
setup and 0.30 ns for hold. Only a hold path whose launch and capture
registers lie in one quadrant of the global network and at most 14 tiles
apart (column distance plus row distance, the length of the longest branch)
takes 0.10 ns. The edge clocks of links 0, 2, 4 and 5 carry the edge network
skew of 0.15 ns instead, with the same 0.10 ns for such a pair, and
``bunch_clk`` and ``bunch_clk_tx``, whose monitor loads are on general
routing, carry jitter only. The figures are assumed, and their table is
given in avarua-ht full-size flow, section 6.1.

4 Pin table
===========

The table below is produced by ``flow/check_pins.py --print-table`` and
compared row by row with the LPF by ``make check-pins``. Site names follow the
Trellis database (PL, PR, PT and PB for the left, right, top and bottom edges,
then the row or column and the PIO letter). The clock column gives the
dedicated function of a clock ball or the clock that times a data port.

=============  ====  ======  ====  =========  ========  =========  =============
Port           Ball  N ball  Bank  Pair site  Standard  Direction  Clock
=============  ====  ======  ====  =========  ========  =========  =============
bunch_clk      A24   -       1     PT121A     LVCMOS33  in         URC_GPLL1T_IN
bunch_clk_tx   W25   -       3     PR92C      LVCMOS25  in         LRC_GPLL0T_IN
rx_clk[0]      N6    N5      7     PL44C/D    LVDS      in         PCLKT7_0
rx_data[0]     M6    M4      7     PL41C/D    LVDS      in         rx_clk[0]
rx_data[1]     K5    J4      7     PL41A/B    LVDS      in         rx_clk[0]
rx_data[2]     H4    L5      7     PL38C/D    LVDS      in         rx_clk[0]
rx_data[3]     J6    K6      7     PL38A/B    LVDS      in         rx_clk[0]
rx_clk[1]      C2    C1      7     PL11A/B    LVDS      in         ULC_GPLL0T_IN
rx_data[4]     C4    C3      7     PL11C/D    LVDS      in         rx_clk[1]
rx_data[5]     D4    D3      7     PL14A/B    LVDS      in         rx_clk[1]
rx_data[6]     B1    B3      7     PL14C/D    LVDS      in         rx_clk[1]
rx_data[7]     D2    E1      7     PL17A/B    LVDS      in         rx_clk[1]
rx_clk[2]      H2    H1      6     PL47C/D    LVDS      in         PCLKT6_0
rx_data[8]     K2    J1      6     PL50A/B    LVDS      in         rx_clk[2]
rx_data[9]     K3    L3      6     PL50C/D    LVDS      in         rx_clk[2]
rx_data[10]    L2    M1      6     PL53A/B    LVDS      in         rx_clk[2]
rx_data[11]    K1    L1      6     PL53C/D    LVDS      in         rx_clk[2]
rx_clk[3]      W2    W3      6     PL92C/D    LVDS      in         LLC_GPLL0T_IN
rx_data[12]    V3    W1      6     PL92A/B    LVDS      in         rx_clk[3]
rx_data[13]    V1    U2      6     PL89A/B    LVDS      in         rx_clk[3]
rx_data[14]    U1    T1      6     PL89C/D    LVDS      in         rx_clk[3]
rx_data[15]    T2    R1      6     PL86C/D    LVDS      in         rx_clk[3]
rx_clk[4]      N21   N22     2     PR44C/D    LVDS      in         PCLKT2_0
rx_data[16]    M21   M23     2     PR41C/D    LVDS      in         rx_clk[4]
rx_data[17]    K22   J23     2     PR41A/B    LVDS      in         rx_clk[4]
rx_data[18]    H23   L22     2     PR38C/D    LVDS      in         rx_clk[4]
rx_data[19]    J21   K21     2     PR38A/B    LVDS      in         rx_clk[4]
rx_clk[5]      K23   L23     2     PR44A/B    LVDS      in         PCLKT2_1
rx_data[20]    H22   H21     2     PR35C/D    LVDS      in         rx_clk[5]
rx_data[21]    F22   F23     2     PR35A/B    LVDS      in         rx_clk[5]
rx_data[22]    E23   F24     2     PR20C/D    LVDS      in         rx_clk[5]
rx_data[23]    F25   F26     2     PR20A/B    LVDS      in         rx_clk[5]
tx_clk[0]      N26   N25     3     PR56A/B    LVDS      out        tx_bit_clk
tx_data[0]     K25   J26     3     PR50A/B    LVDS      out        tx_clk[0]
tx_data[1]     L25   M26     3     PR53A/B    LVDS      out        tx_clk[0]
tx_data[2]     P23   P22     3     PR71A/B    LVDS      out        tx_clk[0]
tx_data[3]     R23   T22     3     PR74A/B    LVDS      out        tx_clk[0]
tx_clk[1]      T24   U24     3     PR83A/B    LVDS      out        tx_bit_clk
tx_data[4]     V23   U22     3     PR77A/B    LVDS      out        tx_clk[1]
tx_data[5]     W23   V21     3     PR80A/B    LVDS      out        tx_clk[1]
tx_data[6]     P25   P26     3     PR86A/B    LVDS      out        tx_clk[1]
tx_data[7]     V26   U25     3     PR89A/B    LVDS      out        tx_clk[1]
sram_clk       E11   -       0     PT63A      LVCMOS33  out        sram_clk_int
sram_addr[0]   A2    -       0     PT4A       LVCMOS33  out        sram_clk
sram_addr[1]   A3    -       0     PT4B       LVCMOS33  out        sram_clk
sram_addr[2]   B4    -       0     PT6A       LVCMOS33  out        sram_clk
sram_addr[3]   A4    -       0     PT6B       LVCMOS33  out        sram_clk
sram_addr[4]   D5    -       0     PT9A       LVCMOS33  out        sram_clk
sram_addr[5]   C5    -       0     PT9B       LVCMOS33  out        sram_clk
sram_addr[6]   E6    -       0     PT11A      LVCMOS33  out        sram_clk
sram_addr[7]   D6    -       0     PT11B      LVCMOS33  out        sram_clk
sram_addr[8]   C6    -       0     PT13A      LVCMOS33  out        sram_clk
sram_addr[9]   B6    -       0     PT13B      LVCMOS33  out        sram_clk
sram_addr[10]  A5    -       0     PT15A      LVCMOS33  out        sram_clk
sram_addr[11]  A6    -       0     PT15B      LVCMOS33  out        sram_clk
sram_addr[12]  A8    -       0     PT18A      LVCMOS33  out        sram_clk
sram_addr[13]  A9    -       0     PT18B      LVCMOS33  out        sram_clk
sram_addr[14]  B8    -       0     PT20A      LVCMOS33  out        sram_clk
sram_addr[15]  C8    -       0     PT20B      LVCMOS33  out        sram_clk
sram_addr[16]  E8    -       0     PT49A      LVCMOS33  out        sram_clk
sram_addr[17]  D8    -       0     PT49B      LVCMOS33  out        sram_clk
sram_addr[18]  D9    -       0     PT51A      LVCMOS33  out        sram_clk
sram_dq[0]     E13   -       1     PT69A      LVCMOS33  inout      sram_clk
sram_dq[1]     E14   -       1     PT69B      LVCMOS33  inout      sram_clk
sram_dq[2]     D13   -       1     PT71A      LVCMOS33  inout      sram_clk
sram_dq[3]     D14   -       1     PT71B      LVCMOS33  inout      sram_clk
sram_dq[4]     C13   -       1     PT74A      LVCMOS33  inout      sram_clk
sram_dq[5]     C14   -       1     PT74B      LVCMOS33  inout      sram_clk
sram_dq[6]     B13   -       1     PT76A      LVCMOS33  inout      sram_clk
sram_dq[7]     B14   -       1     PT76B      LVCMOS33  inout      sram_clk
sram_dq[8]     A14   -       1     PT78A      LVCMOS33  inout      sram_clk
sram_dq[9]     A15   -       1     PT78B      LVCMOS33  inout      sram_clk
sram_dq[10]    D16   -       1     PT80A      LVCMOS33  inout      sram_clk
sram_dq[11]    E16   -       1     PT80B      LVCMOS33  inout      sram_clk
sram_dq[12]    B16   -       1     PT83A      LVCMOS33  inout      sram_clk
sram_dq[13]    C16   -       1     PT83B      LVCMOS33  inout      sram_clk
sram_dq[14]    A16   -       1     PT85A      LVCMOS33  inout      sram_clk
sram_dq[15]    A17   -       1     PT85B      LVCMOS33  inout      sram_clk
sram_dq[16]    B17   -       1     PT96A      LVCMOS33  inout      sram_clk
sram_dq[17]    C17   -       1     PT96B      LVCMOS33  inout      sram_clk
sram_dq[18]    D17   -       1     PT98A      LVCMOS33  inout      sram_clk
sram_dq[19]    E17   -       1     PT98B      LVCMOS33  inout      sram_clk
sram_dq[20]    C18   -       1     PT101A     LVCMOS33  inout      sram_clk
sram_dq[21]    D18   -       1     PT101B     LVCMOS33  inout      sram_clk
sram_dq[22]    E19   -       1     PT103A     LVCMOS33  inout      sram_clk
sram_dq[23]    D19   -       1     PT103B     LVCMOS33  inout      sram_clk
sram_dq[24]    C19   -       1     PT105A     LVCMOS33  inout      sram_clk
sram_dq[25]    B19   -       1     PT105B     LVCMOS33  inout      sram_clk
sram_dq[26]    A18   -       1     PT107A     LVCMOS33  inout      sram_clk
sram_dq[27]    A19   -       1     PT107B     LVCMOS33  inout      sram_clk
sram_dq[28]    A21   -       1     PT110A     LVCMOS33  inout      sram_clk
sram_dq[29]    A22   -       1     PT110B     LVCMOS33  inout      sram_clk
sram_dq[30]    B21   -       1     PT112A     LVCMOS33  inout      sram_clk
sram_dq[31]    C21   -       1     PT112B     LVCMOS33  inout      sram_clk
sram_dq[32]    D21   -       1     PT114A     LVCMOS33  inout      sram_clk
sram_dq[33]    E21   -       1     PT114B     LVCMOS33  inout      sram_clk
sram_dq[34]    C22   -       1     PT116A     LVCMOS33  inout      sram_clk
sram_dq[35]    D22   -       1     PT116B     LVCMOS33  inout      sram_clk
sram_ce_n      C9    -       0     PT51B      LVCMOS33  out        sram_clk
sram_we_n      E10   -       0     PT54A      LVCMOS33  out        sram_clk
sram_oe_n      D10   -       0     PT54B      LVCMOS33  out        sram_clk
sram_adv_ld_n  C10   -       0     PT56A      LVCMOS33  out        sram_clk
sram_cke_n     B10   -       0     PT56B      LVCMOS33  out        sram_clk
sram_bw_n[0]   A10   -       0     PT58A      LVCMOS33  out        sram_clk
sram_bw_n[1]   A11   -       0     PT58B      LVCMOS33  out        sram_clk
sram_bw_n[2]   C11   -       0     PT60A      LVCMOS33  out        sram_clk
sram_bw_n[3]   B11   -       0     PT60B      LVCMOS33  out        sram_clk
spi_sclk       AA22  -       4     PB107A     LVCMOS33  in         -
spi_cs_n       AA23  -       4     PB107B     LVCMOS33  in         spi_sclk
spi_mosi       AB24  -       4     PB110A     LVCMOS33  in         spi_sclk
spi_miso       AA24  -       4     PB110B     LVCMOS33  out        spi_sclk
slot_marker    AB25  -       4     PB112A     LVCMOS33  in         async
reset_n        AA25  -       4     PB112B     LVCMOS33  in         async
status[0]      AE25  -       4     PB114A     LVCMOS33  out        async
status[1]      AD25  -       4     PB114B     LVCMOS33  out        async
status[2]      AF25  -       4     PB116A     LVCMOS33  out        async
status[3]      AE26  -       4     PB116B     LVCMOS33  out        async
=============  ====  ======  ====  =========  ========  =========  =============

5 Pin checks
============

``make check-pins`` fails on a port without a ball, a ball that is not bonded
or is used twice, a ball in the wrong bank, a standard or direction that the
site does not support according to the Trellis tile data, an LVDS port without
a free bonded complement, a clock off its required clock or PLL input, a link
lane outside the bank of its clock, a bank with mixed or wrong VCCIO, a missing
or wrong clock frequency, an LPF statement it cannot parse, and any difference
between the LPF and the table above. Two edge-clock links that need the same
CLKDIV are caught by ``make pack-check``.

6 Floorplan
===========

The shell is placed in fixed rectangles, the same in both variants, so that
every receiver sits beside its bank and the transmitters beside theirs. The
rectangles are given by ``constraints/shell_regions.py`` and listed in the
following table in tile coordinates, corners included. The fabric spans
x 1 to 125 and y 1 to 94.

==================  ==============================  ==========  =========
Region              Cells                           x           y
==================  ==============================  ==========  =========
receiver_1          ``g_receiver[1].u_receiver.``   1 - 26      2 - 23
receiver_0          ``g_receiver[0].u_receiver.``   1 - 26      25 - 46
receiver_2          ``g_receiver[2].u_receiver.``   1 - 26      48 - 70
receiver_3          ``g_receiver[3].u_receiver.``   1 - 26      72 - 93
receiver_5          ``g_receiver[5].u_receiver.``   100 - 125   2 - 25
receiver_4          ``g_receiver[4].u_receiver.``   100 - 125   27 - 50
transmitters        ``g_transmitter[``              106 - 125   52 - 93
transmit_reset      ``u_tx_reset.``                 106 - 125   52 - 93
spy                 ``u_spy.``                      24 - 102    1 - 24
slot_transmit       transmit side of ``u_timing.``  106 - 125   52 - 64
merger              ``u_merger.``                   70 - 125    46 - 94
==================  ==============================  ==========  =========

A receiver rectangle is 26 columns wide, because every flip-flop of a tile
shares its clock and set/reset net, and a receiver holds flip-flops of three
clocks and many reset nets. A carry chain takes the region on which its
named cells agree, or none, and a flip-flop loses its region when its
driving LUT has another region or none, because the two are packed
together. A flip-flop without a LUT of its own shares its slice only with
flip-flops of its own clock, enable and set/reset, so a set of at most 20
such flip-flops in a shell rectangle (the two stages of a reset
synchronizer, or the 20 stages of the FIFO's Gray pointer synchronizer) is
left free and settles beside its loads. With the bend filter, A seed 5
found no site for a stage of receiver 1's read reset synchronizer inside
the receiver's rectangle, and on A seed 4 the Gray pointer stages of
receiver 4 ripped one another up without end. In engine 0 of B, which
shares its corner with receivers 0 and 1 and the spy, the flip-flops of
sets of at most 20 are left free together with their driving LUTs, because
on B seeds 2 and 4 such a pair (a set/reset net of 11 flip-flops of one
column) found no slice pair in the rectangle free of other control sets,
and the legaliser never moves a placed pair. In A every flip-flop without
a LUT of its own in a shell rectangle is left free, whatever its set size,
because on the netlists of commit b635536 the 57 such flip-flops of
receiver 4's word clock set of 301 ripped one another up on three seeds.
The rectangles themselves are unchanged.

The transmit side of the slot timing (its marker, count, guard and
candidate registers and their logic) sits beside the transmitters, whose
local count copies it feeds through its deepest logic. Left free, it was
placed by the slot marker pin, 35 rows from the transmitters, and the
copies with it. The marker's retiming flop now takes the long wire, on a
path without logic. The merger takes a rectangle beside the
transmitters, which is where HeAP put it when B was placed without core
regions.

The link readers and the router's link ports have no region. With them in
the receiver rectangles (commits 255761f to 35317cc) HeAP's strict
legalisation retried the same receiver and spy flip-flops without end on
three of eight seeds, because the engine rectangles overlap the receiver
rectangles and no slice in reach had a free flip-flop site whose partner
shared the flip-flop's clock, enable and set/reset nets. The register file
and the slot timing's core side have no region either. The core side of the slot timing
has one copy for each half of the die, ``u_timing.g_side[0].`` for links 0
to 3, the router, the engines, the register file and the spy, and
``u_timing.g_side[1].`` for links 4 and 5 and the merger (specification
section 2.2), so that each is placed beside its loads, and the readers of
links 4 and 5 keep their own copy of the read schedule.

Each engine is placed in a rectangle of its own, which the router's stages
of that engine (``u_router.g_engine[e].``) share, as in the following
tables. The rectangles overlap one another and the shell's, so that
neighbours can share the overlap. In A each rectangle holds about twice its
engine's logic, and the rectangles overlap by 35 columns and 19 rows.
Engine 0 of A has no rectangle. With the bend filter its rectangle, which
holds receivers 0 and 1 and the left end of the spy's, left a column LUT
of engine 0 without a site in HeAP's legalisation in nine of thirteen
runs with six engine rectangles (seeds 1 to 5, at 90 % and 93 % of the LUT
sites, with rectangles of 46, 56 and 64 columns). Without a rectangle for
engine 0, or without any engine rectangle, seeds 5 and 2 legalised
(``runs/2026-12-24-release-2.0.md``).

==========  ==================  ==========  =========
A region    Cells               x           y
==========  ==================  ==========  =========
engine_1    ``g_engine[1].``    30 - 96     1 - 56
engine_2    ``g_engine[2].``    62 - 125    1 - 56
engine_3    ``g_engine[3].``    1 - 64      38 - 94
engine_4    ``g_engine[4].``    30 - 96     38 - 94
engine_5    ``g_engine[5].``    62 - 125    38 - 94
==========  ==================  ==========  =========

In B each rectangle holds about twice its engine's logic, because B fills
95 % of the LUT sites. With rectangles of 66 by 50 tiles, overlapping by 7
columns and 7 rows, HeAP's strict legalisation did not end on two runs and
found no legal placement on a third (``runs/2026-12-23-signoff-ea33700.md``).

==========  ==================  ==========  =========
B region    Cells               x           y
==========  ==================  ==========  =========
engine_0    ``g_engine[0].``    1 - 80      1 - 52
engine_1    ``g_engine[1].``    46 - 125    1 - 52
engine_2    ``g_engine[2].``    1 - 80      42 - 94
engine_3    ``g_engine[3].``    46 - 125    42 - 94
==========  ==================  ==========  =========

The rectangles were chosen from the placements without them. HeAP gave
each engine of A one contiguous area of about a sixth of the die, and
without core regions it put the router's link ports beside their
receivers and the merger beside the transmitters. With every rectangle in
place router1 needs 1,668 to 2,084 s on the routed seeds of both variants,
against 3,844 s or more for B without engine rectangles, and the core clock
of A rises from 70.89 to 73.93 MHz to 80.61 to 82.25 MHz, because the
reader loop now stays inside its receiver's rectangle
(``runs/2026-12-23-signoff-d725fe2.md``). The worst core paths of B cross
the die from the slot timing, which has no region, to the link readers of
links 4 and 5.

The placements of the committed seeds of commit d725fe2 are pictured in
``runs/2026-12-23-signoff-d725fe2-A-placement.png`` (A, seed 5) and
``runs/2026-12-23-signoff-d725fe2-B-placement.png`` (B, seed 6), with the
rectangles outlined and the cells of each rectangle and of each engine in
their colour; the slot timing, the register file and the router's engine
stages are grey. Those of earlier releases are in the same folder.
