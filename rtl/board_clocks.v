// =============================================================================
// board_clocks.v : board PLLs and monitor oscillator
// =============================================================================

`default_nettype none

module board_clocks #(
    parameter integer MONITOR_DIV = 10
) (
    // Kept off the global network so that each PLL CLKI stays on its pad path
    (* noglobal *)
    input  wire bunch_clk,
    (* noglobal *)
    input  wire bunch_clk_tx,
    output wire core_clk,
    output wire sram_clk_int,
    output wire tx_bit_clk,
    output wire tx_word_clk,
    output wire monitor_clk,
    output wire core_pll_locked,
    output wire tx_pll_locked
);

    wire tx_bit_source;
    wire monitor_source;

    // -------------------------------------------------------------------------
    // Core and SRAM PLL (upper right)
    // -------------------------------------------------------------------------

    // Sites are fixed with BEL because nextpnr ignores LOC on EHXPLLL.
    // Every output uses CPHASE = DIV - 1, which is zero phase offset.
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV        (4),
        .CLKFB_DIV       (7),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (10),
        .CLKOP_CPHASE    (9),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (7),
        .CLKOS_CPHASE    (6),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("DISABLED"),
        .CLKOS3_ENABLE   ("DISABLED"),
        .PLLRST_ENA      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .INTFB_WAKE      ("DISABLED")
    ) u_core_pll (
        .CLKI            (bunch_clk),
        .CLKFB           (core_clk),
        .RST             (1'b0),
        .STDBY           (1'b0),
        .PHASESEL1       (1'b0),
        .PHASESEL0       (1'b0),
        .PHASEDIR        (1'b0),
        .PHASESTEP       (1'b0),
        .PHASELOADREG    (1'b0),
        .PLLWAKESYNC     (1'b0),
        .ENCLKOP         (1'b0),
        .ENCLKOS         (1'b0),
        .ENCLKOS2        (1'b0),
        .ENCLKOS3        (1'b0),
        .CLKOP           (core_clk),
        .CLKOS           (sram_clk_int),
        .CLKOS2          (),
        .CLKOS3          (),
        .LOCK            (core_pll_locked),
        .INTLOCK         (),
        .REFCLK          (),
        .CLKINTFB        ()
    );

    // -------------------------------------------------------------------------
    // Transmit PLL (lower right)
    // -------------------------------------------------------------------------

    // PLL LR has no dedicated path from the bunch_clk ball, so the board
    // brings a second copy of the bunch clock to its dedicated input.
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (6),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (3),
        .CLKOP_CPHASE    (2),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (6),
        .CLKOS_CPHASE    (5),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("DISABLED"),
        .CLKOS3_ENABLE   ("DISABLED"),
        .PLLRST_ENA      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .INTFB_WAKE      ("DISABLED")
    ) u_tx_pll (
        .CLKI            (bunch_clk_tx),
        .CLKFB           (tx_bit_source),
        .RST             (1'b0),
        .STDBY           (1'b0),
        .PHASESEL1       (1'b0),
        .PHASESEL0       (1'b0),
        .PHASEDIR        (1'b0),
        .PHASESTEP       (1'b0),
        .PHASELOADREG    (1'b0),
        .PLLWAKESYNC     (1'b0),
        .ENCLKOP         (1'b0),
        .ENCLKOS         (1'b0),
        .ENCLKOS2        (1'b0),
        .ENCLKOS3        (1'b0),
        .CLKOP           (tx_bit_source),
        .CLKOS           (tx_word_clk),
        .CLKOS2          (),
        .CLKOS3          (),
        .LOCK            (tx_pll_locked),
        .INTLOCK         (),
        .REFCLK          (),
        .CLKINTFB        ()
    );

    // -------------------------------------------------------------------------
    // Monitor oscillator
    // -------------------------------------------------------------------------

    OSCG #(
        .DIV (MONITOR_DIV)
    ) u_monitor_oscillator (
        .OSC (monitor_source)
    );

    // -------------------------------------------------------------------------
    // Clock buffers of the flip-flop-only clocks
    // -------------------------------------------------------------------------

    // nextpnr routes only eight global networks to block RAM and multiplier
    // clocks, and hands out global networks in reverse order of their buffers.
    // Buffers placed here come last, so these clocks, which drive no block
    // RAM, take the upper eight networks and leave the lower eight to the
    // clocks that do.
    DCCA u_tx_bit_buffer (
        .CLKI (tx_bit_source),
        .CE   (1'b1),
        .CLKO (tx_bit_clk)
    );

    DCCA u_monitor_buffer (
        .CLKI (monitor_source),
        .CE   (1'b1),
        .CLKO (monitor_clk)
    );

endmodule

`default_nettype wire
