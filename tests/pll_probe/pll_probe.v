// =============================================================================
// pll_probe.v : board clocks alone, for the PLL reference route check
// =============================================================================

`default_nettype none

module pll_probe (
    input  wire bunch_clk,
    input  wire bunch_clk_tx,
    output reg  core_bit,
    output reg  tx_bit
);

    wire core_clk;
    wire sram_clk_int;
    wire tx_bit_clk;
    wire tx_word_clk;
    wire monitor_clk;
    wire core_pll_locked;
    wire tx_pll_locked;

    board_clocks u_clocks (
        .bunch_clk       (bunch_clk),
        .bunch_clk_tx    (bunch_clk_tx),
        .core_clk        (core_clk),
        .sram_clk_int    (sram_clk_int),
        .tx_bit_clk      (tx_bit_clk),
        .tx_word_clk     (tx_word_clk),
        .monitor_clk     (monitor_clk),
        .core_pll_locked (core_pll_locked),
        .tx_pll_locked   (tx_pll_locked)
    );

    // One load on each PLL so that neither is removed
    always @(posedge core_clk)
        core_bit <= ~core_bit ^ core_pll_locked;

    always @(posedge tx_word_clk)
        tx_bit <= ~tx_bit ^ tx_pll_locked;

endmodule

`default_nettype wire
