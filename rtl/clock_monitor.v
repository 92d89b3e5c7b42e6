// =============================================================================
// clock_monitor.v : loss detection for reference and link clocks
// =============================================================================

`default_nettype none

module clock_monitor #(
    parameter integer REFERENCE_DIVIDE_BITS = 3,
    parameter integer LINK_DIVIDE_BITS      = 5,
    parameter integer REFERENCE_WINDOW      = 29,
    parameter integer LINK_WINDOW           = 48
) (
    input  wire       monitor_clk,
    input  wire       monitor_reset_n,
    // The reference pins must not be promoted to a global clock, because
    // nextpnr would then move the PLL CLKI loads behind a DCCA.
    (* noglobal *)
    input  wire       reference_clk,
    (* noglobal *)
    input  wire       reference_tx_clk,
    input  wire [5:0] link_clk,
    output wire       reference_lost,
    output wire [5:0] link_clock_lost
);

    localparam integer REFERENCES   = 2;
    localparam integer SOURCES      = REFERENCES + 6;
    localparam integer WINDOW_WIDTH = $clog2((REFERENCE_WINDOW > LINK_WINDOW ? REFERENCE_WINDOW : LINK_WINDOW) + 1);

    wire [SOURCES-1:0] source_clk = {link_clk, reference_tx_clk, reference_clk};
    wire [SOURCES-1:0] lost;

    genvar source;
    generate
        for (source = 0; source < SOURCES; source = source + 1) begin : g_source
            localparam integer DIVIDE_BITS = (source < REFERENCES) ? REFERENCE_DIVIDE_BITS : LINK_DIVIDE_BITS;
            localparam integer WINDOW      = (source < REFERENCES) ? REFERENCE_WINDOW : LINK_WINDOW;

            // -----------------------------------------------------------------
            // Source domain divider
            // -----------------------------------------------------------------

            // No reset, because the source clock may be the one that is missing
            reg [DIVIDE_BITS-1:0] divider;

            initial divider = {DIVIDE_BITS{1'b0}};

            always @(posedge source_clk[source])
                divider <= divider + 1'b1;

            // -----------------------------------------------------------------
            // Monitor domain timeout
            // -----------------------------------------------------------------

            (* async_reg = "true" *)
            reg [2:0]              toggle_sync;
            reg [WINDOW_WIDTH-1:0] quiet_count;
            reg                    source_lost;

            wire toggle_change = toggle_sync[2] ^ toggle_sync[1];

            always @(posedge monitor_clk or negedge monitor_reset_n) begin
                if (!monitor_reset_n) begin
                    toggle_sync <= 3'b000;
                    quiet_count <= WINDOW[WINDOW_WIDTH-1:0];
                    source_lost <= 1'b1;
                end else begin
                    toggle_sync <= {toggle_sync[1:0], divider[DIVIDE_BITS-1]};

                    if (toggle_change) begin
                        quiet_count <= {WINDOW_WIDTH{1'b0}};
                        source_lost <= 1'b0;
                    end else if (quiet_count != WINDOW[WINDOW_WIDTH-1:0]) begin
                        quiet_count <= quiet_count + 1'b1;
                        source_lost <= (quiet_count == WINDOW[WINDOW_WIDTH-1:0] - 1'b1);
                    end
                end
            end

            assign lost[source] = source_lost;
        end
    endgenerate

    // A loss of either reference copy stops the slot timing
    assign reference_lost  = lost[0] | lost[1];
    assign link_clock_lost = lost[SOURCES-1:REFERENCES];

endmodule

`default_nettype wire
