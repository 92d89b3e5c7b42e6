// =============================================================================
// rx_capture.v : link clocking, input delays and DDR capture
// =============================================================================

`default_nettype none

module rx_capture #(
    parameter integer LINK        = 0,
    parameter integer DISTRIBUTED = 0
) (
    input  wire        rx_clk_pin,
    input  wire [3:0]  rx_data_pins,
    input  wire [3:0]  delay_load_n,
    input  wire [3:0]  delay_move,
    input  wire [3:0]  delay_direction,
    output wire        word_clk,
    output wire        pll_locked,
    output wire [15:0] lane_bits
);

    localparam PLL_CAPTURE = (LINK == 1) || (LINK == 3);

    wire [3:0] delayed;

    // -------------------------------------------------------------------------
    // Input delays
    // -------------------------------------------------------------------------

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_delay
            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) u_delay (
                .A         (rx_data_pins[lane]),
                .LOADN     (delay_load_n[lane]),
                .MOVE      (delay_move[lane]),
                .DIRECTION (delay_direction[lane]),
                .Z         (delayed[lane]),
                .CFLAG     ()
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    generate
        if (PLL_CAPTURE) begin : g_pll

            // -----------------------------------------------------------------
            // Link PLL (UL for link 1, LL for link 3)
            // -----------------------------------------------------------------

            wire bit_clk;
            wire pll_bit_clk;

            // Every output uses CPHASE = DIV - 1, which is zero phase offset.
            /* verilator lint_off PINCONNECTEMPTY */
            (* LOC = (LINK == 1) ? "EHXPLL_UL" : "EHXPLL_LL" *)
            (* BEL = (LINK == 1) ? "X1/Y4/EHXPLL_UL" : "X2/Y94/EHXPLL_LL" *)
            (* FREQUENCY_PIN_CLKI = "240.48", FREQUENCY_PIN_CLKOP = "240.48", FREQUENCY_PIN_CLKOS = "120.24" *)
            EHXPLLL #(
                .CLKI_DIV        (2),
                .CLKFB_DIV       (2),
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
            ) u_pll (
                .CLKI            (rx_clk_pin),
                .CLKFB           (pll_bit_clk),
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
                .CLKOP           (pll_bit_clk),
                .CLKOS           (word_clk),
                .CLKOS2          (),
                .CLKOS3          (),
                .LOCK            (pll_locked),
                .INTLOCK         (),
                .REFCLK          (),
                .CLKINTFB        ()
            );
            /* verilator lint_on PINCONNECTEMPTY */

            // The bit clock drives no block RAM, so its buffer is placed here
            // to keep it off the lower global networks (board_clocks.v).
            DCCA u_bit_buffer (
                .CLKI (pll_bit_clk),
                .CE   (1'b1),
                .CLKO (bit_clk)
            );

            // -----------------------------------------------------------------
            // Capture and gearbox
            // -----------------------------------------------------------------

            wire [3:0] early;
            wire [3:0] late;

            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                IDDRX1F u_iddr (
                    .D    (delayed[lane]),
                    .SCLK (bit_clk),
                    .RST  (1'b0),
                    .Q0   (early[lane]),
                    .Q1   (late[lane])
                );
            end

            // The group is taken on the word clock from the newest pair and
            // the pair before it, so the bit-to-word transfer passes no logic.
            // Both clocks come from one PLL, and a word edge is also a bit edge.
            reg [7:0]  previous_pair;
            reg [15:0] group;

            integer pair_index;
            integer group_index;

            always @(posedge bit_clk)
                for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1)
                    previous_pair[2*pair_index +: 2] <= {early[pair_index], late[pair_index]};

            always @(posedge word_clk)
                for (group_index = 0; group_index < 4; group_index = group_index + 1)
                    group[4*group_index +: 4] <= {previous_pair[2*group_index +: 2],
                                                  early[group_index], late[group_index]};

            assign lane_bits = group;

        end else begin : g_edge

            // -----------------------------------------------------------------
            // Edge clock and divider
            // -----------------------------------------------------------------

            wire edge_source;
            wire edge_clk;

            if (LINK == 2) begin : g_bridge
                // Bank 6 ECLK0 and bank 7 ECLK0 both feed the left CLKDIV0, and
                // nextpnr gives each bank ECLK0 first. Entering through the
                // bridge makes nextpnr choose bank 6 ECLK1 and the left CLKDIV1.
                /* verilator lint_off PINCONNECTEMPTY */
                ECLKBRIDGECS u_bridge (
                    .CLK0   (rx_clk_pin),
                    .CLK1   (),
                    .SEL    (1'b0),
                    .ECSOUT (edge_source)
                );
                /* verilator lint_on PINCONNECTEMPTY */
            end else begin : g_direct
                assign edge_source = rx_clk_pin;
            end

            ECLKSYNCB u_edge_sync (
                .ECLKI (edge_source),
                .STOP  (1'b0),
                .ECLKO (edge_clk)
            );

            wire divided_clk;

            CLKDIVF #(
                .DIV     ("2.0")
            ) u_divider (
                .CLKI    (edge_clk),
                .RST     (1'b0),
                .ALIGNWD (1'b0),
                .CDIVX   (divided_clk)
            );

            // A receiver with distributed memories drives no block RAM, so its
            // word clock is buffered here like the other flip-flop-only
            // clocks (board_clocks.v).
            if (DISTRIBUTED != 0) begin : g_buffer
                DCCA u_word_buffer (
                    .CLKI (divided_clk),
                    .CE   (1'b1),
                    .CLKO (word_clk)
                );
            end else begin : g_plain
                assign word_clk = divided_clk;
            end

            assign pll_locked = 1'b1;

            // -----------------------------------------------------------------
            // Capture
            // -----------------------------------------------------------------

            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                IDDRX2F u_iddr (
                    .D       (delayed[lane]),
                    .SCLK    (word_clk),
                    .ECLK    (edge_clk),
                    .RST     (1'b0),
                    .ALIGNWD (1'b0),
                    .Q3      (lane_bits[4*lane]),
                    .Q2      (lane_bits[4*lane+1]),
                    .Q1      (lane_bits[4*lane+2]),
                    .Q0      (lane_bits[4*lane+3])
                );
            end

        end
    endgenerate

endmodule

`default_nettype wire
