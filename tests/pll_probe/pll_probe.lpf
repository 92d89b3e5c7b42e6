# =============================================================================
# pll_probe.lpf : reference balls of the image, two spare bank 4 outputs
# =============================================================================

FREQUENCY PORT "bunch_clk"     40.08 MHZ;
LOCATE COMP "bunch_clk"        SITE "A24";
IOBUF PORT "bunch_clk"         IO_TYPE=LVCMOS33 PULLMODE=NONE;

FREQUENCY PORT "bunch_clk_tx"  40.08 MHZ;
LOCATE COMP "bunch_clk_tx"     SITE "W25";
IOBUF PORT "bunch_clk_tx"      IO_TYPE=LVCMOS25 PULLMODE=NONE;

LOCATE COMP "core_bit"         SITE "AA22";
IOBUF PORT "core_bit"          IO_TYPE=LVCMOS33;
LOCATE COMP "tx_bit"           SITE "AA23";
IOBUF PORT "tx_bit"            IO_TYPE=LVCMOS33;
