# =============================================================================
# avarua_ht.lpf : LFE5U-85F CABGA554 pins, I/O standards, clocks
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

# Reference (bank 1, PLL UR dedicated input)
FREQUENCY PORT "bunch_clk"  40.08 MHZ;
LOCATE COMP "bunch_clk" SITE "A24";
IOBUF PORT "bunch_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# Reference copy (bank 3, PLL LR dedicated input)
FREQUENCY PORT "bunch_clk_tx"  40.08 MHZ;
LOCATE COMP "bunch_clk_tx" SITE "W25";
IOBUF PORT "bunch_clk_tx" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# Forwarded link clocks
FREQUENCY PORT "rx_clk[0]" 240.48 MHZ;
FREQUENCY PORT "rx_clk[1]" 240.48 MHZ;
FREQUENCY PORT "rx_clk[2]" 240.48 MHZ;
FREQUENCY PORT "rx_clk[3]" 240.48 MHZ;
FREQUENCY PORT "rx_clk[4]" 240.48 MHZ;
FREQUENCY PORT "rx_clk[5]" 240.48 MHZ;

# =============================================================================
# Input links 0 and 1 (bank 7, left, 2.5 V)
# =============================================================================

# Link 0 clock on PCLKT7_0
LOCATE COMP "rx_clk[0]"   SITE "N6";
LOCATE COMP "rx_data[0]"  SITE "M6";
LOCATE COMP "rx_data[1]"  SITE "K5";
LOCATE COMP "rx_data[2]"  SITE "H4";
LOCATE COMP "rx_data[3]"  SITE "J6";

# Link 1 clock on the PLL UL input
LOCATE COMP "rx_clk[1]"   SITE "C2";
LOCATE COMP "rx_data[4]"  SITE "C4";
LOCATE COMP "rx_data[5]"  SITE "D4";
LOCATE COMP "rx_data[6]"  SITE "B1";
LOCATE COMP "rx_data[7]"  SITE "D2";

# =============================================================================
# Input links 2 and 3 (bank 6, left, 2.5 V)
# =============================================================================

# Link 2 clock on PCLKT6_0
LOCATE COMP "rx_clk[2]"   SITE "H2";
LOCATE COMP "rx_data[8]"  SITE "K2";
LOCATE COMP "rx_data[9]"  SITE "K3";
LOCATE COMP "rx_data[10]" SITE "L2";
LOCATE COMP "rx_data[11]" SITE "K1";

# Link 3 clock on the PLL LL input
LOCATE COMP "rx_clk[3]"   SITE "W2";
LOCATE COMP "rx_data[12]" SITE "V3";
LOCATE COMP "rx_data[13]" SITE "V1";
LOCATE COMP "rx_data[14]" SITE "U1";
LOCATE COMP "rx_data[15]" SITE "T2";

# =============================================================================
# Input links 4 and 5 (bank 2, right, 2.5 V)
# =============================================================================

# Link 4 clock on PCLKT2_0
LOCATE COMP "rx_clk[4]"   SITE "N21";
LOCATE COMP "rx_data[16]" SITE "M21";
LOCATE COMP "rx_data[17]" SITE "K22";
LOCATE COMP "rx_data[18]" SITE "H23";
LOCATE COMP "rx_data[19]" SITE "J21";

# Link 5 clock on PCLKT2_1
LOCATE COMP "rx_clk[5]"   SITE "K23";
LOCATE COMP "rx_data[20]" SITE "H22";
LOCATE COMP "rx_data[21]" SITE "F22";
LOCATE COMP "rx_data[22]" SITE "E23";
LOCATE COMP "rx_data[23]" SITE "F25";

# =============================================================================
# Input link standard (banks 7, 6 and 2)
# =============================================================================

# Termination is on the die, so the board carries no receiver resistor.
IOBUF PORT "rx_clk[0]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_clk[1]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_clk[2]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_clk[3]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_clk[4]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_clk[5]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[2]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[3]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[4]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[5]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[6]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[7]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[8]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[9]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# =============================================================================
# Output links 0 and 1 (bank 3, right, 2.5 V, true LVDS A sites)
# =============================================================================

LOCATE COMP "tx_clk[0]"   SITE "N26";
LOCATE COMP "tx_data[0]"  SITE "K25";
LOCATE COMP "tx_data[1]"  SITE "L25";
LOCATE COMP "tx_data[2]"  SITE "P23";
LOCATE COMP "tx_data[3]"  SITE "R23";

LOCATE COMP "tx_clk[1]"   SITE "T24";
LOCATE COMP "tx_data[4]"  SITE "V23";
LOCATE COMP "tx_data[5]"  SITE "W23";
LOCATE COMP "tx_data[6]"  SITE "P25";
LOCATE COMP "tx_data[7]"  SITE "V26";

IOBUF PORT "tx_clk[0]"   IO_TYPE=LVDS;
IOBUF PORT "tx_clk[1]"   IO_TYPE=LVDS;
IOBUF PORT "tx_data[0]"  IO_TYPE=LVDS;
IOBUF PORT "tx_data[1]"  IO_TYPE=LVDS;
IOBUF PORT "tx_data[2]"  IO_TYPE=LVDS;
IOBUF PORT "tx_data[3]"  IO_TYPE=LVDS;
IOBUF PORT "tx_data[4]"  IO_TYPE=LVDS;
IOBUF PORT "tx_data[5]"  IO_TYPE=LVDS;
IOBUF PORT "tx_data[6]"  IO_TYPE=LVDS;
IOBUF PORT "tx_data[7]"  IO_TYPE=LVDS;

# =============================================================================
# SRAM address and control (bank 0, top, 3.3 V)
# =============================================================================

LOCATE COMP "sram_addr[0]"  SITE "A2";
LOCATE COMP "sram_addr[1]"  SITE "A3";
LOCATE COMP "sram_addr[2]"  SITE "B4";
LOCATE COMP "sram_addr[3]"  SITE "A4";
LOCATE COMP "sram_addr[4]"  SITE "D5";
LOCATE COMP "sram_addr[5]"  SITE "C5";
LOCATE COMP "sram_addr[6]"  SITE "E6";
LOCATE COMP "sram_addr[7]"  SITE "D6";
LOCATE COMP "sram_addr[8]"  SITE "C6";
LOCATE COMP "sram_addr[9]"  SITE "B6";
LOCATE COMP "sram_addr[10]" SITE "A5";
LOCATE COMP "sram_addr[11]" SITE "A6";
LOCATE COMP "sram_addr[12]" SITE "A8";
LOCATE COMP "sram_addr[13]" SITE "A9";
LOCATE COMP "sram_addr[14]" SITE "B8";
LOCATE COMP "sram_addr[15]" SITE "C8";
LOCATE COMP "sram_addr[16]" SITE "E8";
LOCATE COMP "sram_addr[17]" SITE "D8";
LOCATE COMP "sram_addr[18]" SITE "D9";

LOCATE COMP "sram_ce_n"     SITE "C9";
LOCATE COMP "sram_we_n"     SITE "E10";
LOCATE COMP "sram_oe_n"     SITE "D10";
LOCATE COMP "sram_adv_ld_n" SITE "C10";
LOCATE COMP "sram_cke_n"    SITE "B10";
LOCATE COMP "sram_bw_n[0]"  SITE "A10";
LOCATE COMP "sram_bw_n[1]"  SITE "A11";
LOCATE COMP "sram_bw_n[2]"  SITE "C11";
LOCATE COMP "sram_bw_n[3]"  SITE "B11";
LOCATE COMP "sram_clk"      SITE "E11";

IOBUF PORT "sram_addr[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_addr[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_ce_n"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_we_n"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_oe_n"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_cke_n"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_bw_n[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_bw_n[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_bw_n[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_bw_n[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_clk"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# =============================================================================
# SRAM data (bank 1, top, 3.3 V)
# =============================================================================

LOCATE COMP "sram_dq[0]"  SITE "E13";
LOCATE COMP "sram_dq[1]"  SITE "E14";
LOCATE COMP "sram_dq[2]"  SITE "D13";
LOCATE COMP "sram_dq[3]"  SITE "D14";
LOCATE COMP "sram_dq[4]"  SITE "C13";
LOCATE COMP "sram_dq[5]"  SITE "C14";
LOCATE COMP "sram_dq[6]"  SITE "B13";
LOCATE COMP "sram_dq[7]"  SITE "B14";
LOCATE COMP "sram_dq[8]"  SITE "A14";
LOCATE COMP "sram_dq[9]"  SITE "A15";
LOCATE COMP "sram_dq[10]" SITE "D16";
LOCATE COMP "sram_dq[11]" SITE "E16";
LOCATE COMP "sram_dq[12]" SITE "B16";
LOCATE COMP "sram_dq[13]" SITE "C16";
LOCATE COMP "sram_dq[14]" SITE "A16";
LOCATE COMP "sram_dq[15]" SITE "A17";
LOCATE COMP "sram_dq[16]" SITE "B17";
LOCATE COMP "sram_dq[17]" SITE "C17";
LOCATE COMP "sram_dq[18]" SITE "D17";
LOCATE COMP "sram_dq[19]" SITE "E17";
LOCATE COMP "sram_dq[20]" SITE "C18";
LOCATE COMP "sram_dq[21]" SITE "D18";
LOCATE COMP "sram_dq[22]" SITE "E19";
LOCATE COMP "sram_dq[23]" SITE "D19";
LOCATE COMP "sram_dq[24]" SITE "C19";
LOCATE COMP "sram_dq[25]" SITE "B19";
LOCATE COMP "sram_dq[26]" SITE "A18";
LOCATE COMP "sram_dq[27]" SITE "A19";
LOCATE COMP "sram_dq[28]" SITE "A21";
LOCATE COMP "sram_dq[29]" SITE "A22";
LOCATE COMP "sram_dq[30]" SITE "B21";
LOCATE COMP "sram_dq[31]" SITE "C21";
LOCATE COMP "sram_dq[32]" SITE "D21";
LOCATE COMP "sram_dq[33]" SITE "E21";
LOCATE COMP "sram_dq[34]" SITE "C22";
LOCATE COMP "sram_dq[35]" SITE "D22";

IOBUF PORT "sram_dq[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# =============================================================================
# SPI, slot marker, reset and status (bank 4, bottom, 3.3 V)
# =============================================================================

LOCATE COMP "spi_sclk"    SITE "AA22";
LOCATE COMP "spi_cs_n"    SITE "AA23";
LOCATE COMP "spi_mosi"    SITE "AB24";
LOCATE COMP "spi_miso"    SITE "AA24";
LOCATE COMP "slot_marker" SITE "AB25";
LOCATE COMP "reset_n"     SITE "AA25";
LOCATE COMP "status[0]"   SITE "AE25";
LOCATE COMP "status[1]"   SITE "AD25";
LOCATE COMP "status[2]"   SITE "AF25";
LOCATE COMP "status[3]"   SITE "AE26";

IOBUF PORT "spi_sclk"    IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n"    IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi"    IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "slot_marker" IO_TYPE=LVCMOS33;
IOBUF PORT "reset_n"     IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "status[0]"   IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "status[1]"   IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "status[2]"   IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "status[3]"   IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
