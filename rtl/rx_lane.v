// =============================================================================
// rx_lane.v : lane sync search, lock and chunk select
// =============================================================================

`default_nettype none

module rx_lane #(
    parameter [7:0] SYNC = 8'hBC
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [3:0]  bits,
    input  wire [6:0]  position,
    input  wire        search_enable,
    input  wire        relock,
    input  wire [2:0]  chunk_offset,
    output reg  [3:0]  match,
    input  wire [3:0]  previous,
    output wire        hit,
    output reg         locked,
    output reg  [6:0]  lock_position,
    output reg  [1:0]  lock_offset,
    output reg  [11:0] chunk
);

    // -------------------------------------------------------------------------
    // Bit window
    // -------------------------------------------------------------------------

    // Bit 0 is the newest bit. A pattern ending at offset e occupies
    // window_next[e+7:e], and its 12-bit chunk ends one cycle later at e.
    reg  [6:0]  window;

    wire [10:0] window_next = {window, bits};
    wire [3:0]  match_next;

    genvar offset;
    generate
        for (offset = 0; offset < 4; offset = offset + 1) begin : g_match
            assign match_next[offset] = (window_next[offset +: 8] == SYNC);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            window <= 7'd0;
            match  <= 4'd0;
        end else begin
            window <= window_next[6:0];
            match  <= match_next;
        end
    end

    // The chunk is shifted by one nibble a cycle instead of being selected
    // from a 20-bit window, and a delayed lane takes the nibble of the cycle
    // before. This agrees with the wide select once the offset has been
    // constant for three cycles, which always holds before the first framed
    // word.
    reg  [3:0] nibble_last;

    wire [3:0] nibble = window_next[{2'b00, chunk_offset[1:0]} +: 4];

    always @(posedge clk) begin
        nibble_last <= nibble;
        chunk       <= {chunk[7:0], chunk_offset[2] ? nibble_last : nibble};
    end

    // -------------------------------------------------------------------------
    // Repeat against the previous slot
    // -------------------------------------------------------------------------

    reg        repeated_any;

    wire [3:0] repeated = match & previous;

    always @(posedge clk)
        repeated_any <= |repeated;

    assign hit = repeated_any;

    // -------------------------------------------------------------------------
    // Lock
    // -------------------------------------------------------------------------

    reg missed;

    always @(posedge clk) begin
        if (reset || relock || !search_enable) begin
            locked        <= 1'b0;
            missed        <= 1'b0;
            lock_offset   <= 2'd0;
        end else if (!locked) begin
            if (|repeated) begin
                locked        <= 1'b1;
                missed        <= 1'b0;
                lock_offset   <= repeated[0] ? 2'd0 :
                                 repeated[1] ? 2'd1 :
                                 repeated[2] ? 2'd2 : 2'd3;
            end
        end else if (position == lock_position) begin
            if (match[lock_offset])
                missed <= 1'b0;
            else if (missed)
                locked <= 1'b0;
            else
                missed <= 1'b1;
        end
    end

    // The lock position is loaded and cleared through logic in front of the
    // flops, so that they have no clock enable or set/reset net of their own.
    // Written with an enable and reset, its flops took a control set that no
    // slice in reach could hold in the full-size placement.
    wire lock_clear = reset || relock || !search_enable;
    wire lock_take  = !lock_clear && !locked && (|repeated);
    wire lock_hold  = !lock_clear && !lock_take;

    always @(posedge clk)
        lock_position <= (position & {7{lock_take}}) | (lock_position & {7{lock_hold}});

endmodule

`default_nettype wire
