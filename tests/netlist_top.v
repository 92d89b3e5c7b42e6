// =============================================================================
// netlist_top.v : parameter shell around the synthesized netlist
// =============================================================================

// The netlist loses the VARIANT parameter in synthesis, so this shell takes it
// from the testbench and leaves the check to the ID register read.
module avarua_ht #(
    parameter integer VARIANT = 0
) (
    input  wire        bunch_clk,
    input  wire        bunch_clk_tx,
    input  wire        slot_marker,
    input  wire        reset_n,
    output wire [3:0]  status,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    input  wire [5:0]  rx_clk,
    input  wire [23:0] rx_data,

    output wire [1:0]  tx_clk,
    output wire [7:0]  tx_data,

    output wire        sram_clk,
    output wire [18:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire        sram_cke_n,
    output wire [3:0]  sram_bw_n
);

    avarua_ht_netlist u_netlist (
        .bunch_clk     (bunch_clk),
        .bunch_clk_tx  (bunch_clk_tx),
        .slot_marker   (slot_marker),
        .reset_n       (reset_n),
        .status        (status),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .rx_clk        (rx_clk),
        .rx_data       (rx_data),
        .tx_clk        (tx_clk),
        .tx_data       (tx_data),
        .sram_clk      (sram_clk),
        .sram_addr     (sram_addr),
        .sram_dq       (sram_dq),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_oe_n     (sram_oe_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_cke_n    (sram_cke_n),
        .sram_bw_n     (sram_bw_n)
    );

endmodule
