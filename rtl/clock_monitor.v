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
    output reg        reference_lost,
    output wire [5:0] link_clock_lost
);

    localparam integer REFERENCES   = 2;
    localparam integer SOURCES      = REFERENCES + 6;
    localparam integer WINDOW_WIDTH = $clog2((REFERENCE_WINDOW > LINK_WINDOW ? REFERENCE_WINDOW : LINK_WINDOW) + 1);

    wire [SOURCES-1:0] source_clk = {link_clk, reference_tx_clk, reference_clk};
    wire [SOURCES-1:0] lost_next;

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
            wire quiet_full    = (quiet_count == WINDOW[WINDOW_WIDTH-1:0]);

            assign lost_next[source] = toggle_change ? 1'b0
                                     : quiet_full    ? source_lost
                                     : (quiet_count == WINDOW[WINDOW_WIDTH-1:0] - 1'b1);

            always @(posedge monitor_clk or negedge monitor_reset_n) begin
                if (!monitor_reset_n) begin
                    toggle_sync <= 3'b000;
                    quiet_count <= WINDOW[WINDOW_WIDTH-1:0];
                    source_lost <= 1'b1;
                end else begin
                    toggle_sync <= {toggle_sync[1:0], divider[DIVIDE_BITS-1]};
                    source_lost <= lost_next[source];

                    if (toggle_change)
                        quiet_count <= {WINDOW_WIDTH{1'b0}};
                    else if (!quiet_full)
                        quiet_count <= quiet_count + 1'b1;
                end
            end

            if (source >= REFERENCES) begin : g_link_flag
                assign link_clock_lost[source - REFERENCES] = source_lost;
            end
        end
    endgenerate

    // Either reference copy lost. The OR is taken before the flop, because
    // other domains sample this flag and must see a single register.
    always @(posedge monitor_clk or negedge monitor_reset_n) begin
        if (!monitor_reset_n)
            reference_lost <= 1'b1;
        else
            reference_lost <= lost_next[0] | lost_next[1];
    end

endmodule

`default_nettype wire
