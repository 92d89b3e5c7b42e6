// =============================================================================
// rx_frame.v : link alignment, word assembly and frame check
// =============================================================================

`default_nettype none

module rx_frame #(
    parameter [7:0]   SYNC        = 8'hBC,
    parameter integer SLOT_CYCLES = 108
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        write_reset,
    input  wire [3:0]  lane_locked,
    input  wire [27:0] lane_lock_position,
    input  wire [7:0]  lane_lock_offset,
    input  wire [47:0] lane_chunks,
    output reg  [11:0] chunk_offset,
    output reg         aligned,
    output reg         relock,
    output wire        write_enable,
    output wire [50:0] write_data,
    output reg         frame_toggle,
    output reg         crc_error_toggle,
    output reg         frame_passed
);

    localparam [6:0] LAST_POSITION = SLOT_CYCLES[6:0] - 7'd1;

    localparam [2:0] TYPE_IDLE      = 3'd0,
                     TYPE_HEADER    = 3'd1,
                     TYPE_STUB      = 3'd2,
                     TYPE_TRAILER   = 3'd3,
                     TYPE_CRC_ERROR = 3'd4,
                     TYPE_BAD_COUNT = 3'd5;

    // Counters and compares are written as plain logic because short carry
    // chains cost an extra feed cell each after packing.
    function [6:0] count;
        input [6:0] value;
        input       down;
        integer     index;
        reg         carry;
        begin
            carry = 1'b1;
            for (index = 0; index < 7; index = index + 1) begin
                count[index] = value[index] ^ carry;
                carry        = carry & (value[index] ^ down);
            end
        end
    endfunction

    function below;
        input [7:0] left;
        input [7:0] right;
        integer     index;
        begin
            below = 1'b0;
            for (index = 0; index < 8; index = index + 1)
                below = (!left[index] & right[index]) | (!(left[index] ^ right[index]) & below);
        end
    endfunction

    function [6:0] next_position;
        input [6:0] value;
        begin
            next_position = (value == LAST_POSITION) ? 7'd0 : count(value, 1'b0);
        end
    endfunction

    function [6:0] previous_position;
        input [6:0] value;
        begin
            previous_position = (value == 7'd0) ? LAST_POSITION : count(value, 1'b1);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Lane equalisation and link alignment
    // -------------------------------------------------------------------------

    // Lane 0 is the reference. Its position, neighbours and lock flag are
    // registered together, so the slot arithmetic stays out of the compare.
    reg [6:0] reference;
    reg [6:0] reference_next;
    reg [6:0] reference_back;
    reg       reference_locked;

    always @(posedge clk) begin
        if (reset || relock) begin
            reference_locked <= 1'b0;
            reference        <= 7'd0;
            reference_next   <= 7'd1;
            reference_back   <= LAST_POSITION;
        end else begin
            reference_locked <= lane_locked[0];
            reference        <= lane_lock_position[6:0];
            reference_next   <= next_position(lane_lock_position[6:0]);
            reference_back   <= previous_position(lane_lock_position[6:0]);
        end
    end

    // Lock positions change only when a lane locks, so the compares are
    // registered and are trusted once every lane has been locked for two
    // cycles. An unlock still clears the alignment in the next cycle.
    reg  [3:0] same;
    reg  [3:0] ahead;
    reg  [3:0] behind;
    reg        settled;

    wire [3:0] same_next;
    wire [3:0] ahead_next;
    wire [3:0] behind_next;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_compare
            assign same_next[lane]   = (lane_lock_position[7*lane +: 7] == reference);
            assign ahead_next[lane]  = (lane_lock_position[7*lane +: 7] == reference_next);
            assign behind_next[lane] = (lane_lock_position[7*lane +: 7] == reference_back);
        end
    endgenerate

    wire all_locked = reference_locked && lane_locked[0] && &lane_locked[3:1];

    always @(posedge clk) begin
        if (reset || relock)
            settled <= 1'b0;
        else
            settled <= all_locked;
        same   <= same_next;
        ahead  <= ahead_next;
        behind <= behind_next;
    end

    // Early lanes are read four bits further back in their windows
    wire       all_settled  = all_locked && settled;
    wire       span_ok      = &(same | ahead | behind) && !(|ahead && |behind);
    wire [3:0] lane_delayed = |ahead ? same : behind;

    wire [6:0] latest = |ahead ? reference_next : reference;

    always @(posedge clk) begin
        if (reset) begin
            aligned      <= 1'b0;
            relock       <= 1'b0;
            chunk_offset <= 12'd0;
        end else begin
            aligned      <= all_settled && span_ok && !relock;
            relock       <= all_settled && !span_ok && !relock;
            chunk_offset <= {lane_delayed[3], lane_lock_offset[7:6], lane_delayed[2], lane_lock_offset[5:4],
                             lane_delayed[1], lane_lock_offset[3:2], lane_delayed[0], lane_lock_offset[1:0]};
        end
    end

    // -------------------------------------------------------------------------
    // Word counter
    // -------------------------------------------------------------------------

    // The frame counts its own copy of the link slot position, one cycle
    // ahead, so the frame start is a registered compare. The link position
    // and latest are both 0 in the first cycle after reset.
    reg [6:0] position_ahead;
    reg       at_latest;

    always @(posedge clk) begin
        if (reset) begin
            position_ahead <= 7'd1;
            at_latest      <= 1'b1;
        end else begin
            position_ahead <= next_position(position_ahead);
            at_latest      <= (position_ahead == latest);
        end
    end

    // Word 0 completes in the cycle after the latest lane's sync pattern, and
    // one word completes every three cycles after it.
    reg [1:0] phase;
    reg [5:0] word_count;
    reg       framing;

    wire [6:0] word_next = count({1'b0, word_count}, 1'b0);
    wire       unused_carry = word_next[6];

    always @(posedge clk) begin
        if (reset || write_reset) begin
            phase      <= 2'd0;
            word_count <= 6'd0;
            framing    <= 1'b0;
        end else if (at_latest) begin
            phase      <= 2'd0;
            word_count <= 6'd0;
            framing    <= aligned;
        end else begin
            phase <= (phase == 2'd2) ? 2'd0 : {phase[0], !phase[0]};
            if (phase == 2'd2)
                word_count <= word_next[5:0];
            if (!aligned)
                framing <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Word assembly
    // -------------------------------------------------------------------------

    // The CRC register holds 0xFFFF whenever the next word can be a header and
    // changes only in a write cycle. The upper eight bits of each lane chunk
    // are present one cycle before the assembly cycle, so their CRC term is
    // formed then and the newest four bits are added by XOR in the assembly
    // cycle. This relies on the chunk offsets staying constant while framing.
    reg        frame_good;
    reg [5:0]  stub_count;
    reg [15:0] crc;
    reg [15:0] crc_early;

    wire [47:0] early_bits = {lane_chunks[43:36], 4'h0, lane_chunks[31:24], 4'h0,
                              lane_chunks[19:12], 4'h0, lane_chunks[7:0],   4'h0};
    wire [47:0] late_bits  = {8'h00, lane_chunks[39:36], 8'h00, lane_chunks[27:24],
                              8'h00, lane_chunks[15:12], 8'h00, lane_chunks[3:0]};
    wire [15:0] crc_early_next;
    wire [15:0] crc_late;

    crc16_word #(
        .WIDTH   (48)
    ) u_crc_early (
        .crc_in  (crc),
        .data    (early_bits),
        .crc_out (crc_early_next)
    );

    crc16_word #(
        .WIDTH   (48)
    ) u_crc_late (
        .crc_in  (16'h0000),
        .data    (late_bits),
        .crc_out (crc_late)
    );

    always @(posedge clk)
        crc_early <= crc_early_next;

    wire [15:0] crc_next = crc_early ^ crc_late;

    // The word count steps in the cycle before an assembly cycle, so the
    // count compares are made on the old count and registered. They are only
    // valid in an assembly cycle, the only cycle whose flags are written.
    reg stub_ahead;
    reg trailer_ahead;

    always @(posedge clk) begin
        stub_ahead    <= below({2'b00, word_count}, {2'b00, stub_count});
        trailer_ahead <= (word_count == stub_count) && !at_latest;
    end

    // Word flags
    wire [5:0] count_field  = {lane_chunks[15:12], lane_chunks[3:2]};
    wire       next_header  = (word_count == 6'd0);
    wire       next_stub    = frame_good && !next_header && stub_ahead;
    wire       next_trailer = frame_good && trailer_ahead;
    wire       next_sync    = (lane_chunks[47:40] == SYNC) && (lane_chunks[35:28] == SYNC) &&
                              (lane_chunks[23:16] == SYNC) && (lane_chunks[11:4] == SYNC);
    wire       next_count   = !below(8'd34, {2'b00, count_field});

    // Entry type before the CRC test
    reg [2:0] next_type;

    always @(*) begin
        if (next_header)
            next_type = !next_sync ? TYPE_IDLE :
                        next_count ? TYPE_HEADER : TYPE_BAD_COUNT;
        else if (next_stub)
            next_type = TYPE_STUB;
        else if (next_trailer)
            next_type = TYPE_TRAILER;
        else
            next_type = TYPE_IDLE;
    end

    // Assembled word and its flags
    reg [47:0] word;
    reg [15:0] word_crc;
    reg [3:0]  crc_zero;
    reg [2:0]  base_type;
    reg        check_crc;
    reg        word_strobe;
    reg        is_header;
    reg        is_stub;
    reg        is_trailer;
    reg        header_sync;
    reg        count_ok;

    always @(posedge clk) begin
        if (reset || write_reset) begin
            word_strobe <= 1'b0;
            is_header   <= 1'b0;
            is_stub     <= 1'b0;
            is_trailer  <= 1'b0;
            header_sync <= 1'b0;
            count_ok    <= 1'b0;
            base_type   <= TYPE_IDLE;
            check_crc   <= 1'b0;
            word        <= 48'd0;
            word_crc    <= 16'hFFFF;
            crc_zero    <= 4'd0;
        end else begin
            word_strobe <= framing && aligned && (phase == 2'd0);
            is_header   <= next_header;
            is_stub     <= next_stub;
            is_trailer  <= next_trailer;
            header_sync <= next_sync;
            count_ok    <= next_count;
            base_type   <= next_type;
            check_crc   <= (next_type == TYPE_TRAILER);
            word        <= lane_chunks;
            word_crc    <= crc_next;
            crc_zero    <= {crc_next[15:12] == 4'd0, crc_next[11:8] == 4'd0,
                            crc_next[7:4] == 4'd0, crc_next[3:0] == 4'd0};
        end
    end

    // -------------------------------------------------------------------------
    // Frame check
    // -------------------------------------------------------------------------

    wire header_good = is_header && header_sync && count_ok;
    wire crc_good    = &crc_zero;

    wire [2:0] word_type = !check_crc ? base_type :
                           crc_good   ? TYPE_TRAILER : TYPE_CRC_ERROR;

    // Frame state
    always @(posedge clk) begin
        if (reset || write_reset || !framing) begin
            frame_good <= 1'b0;
            crc        <= 16'hFFFF;
        end else if (word_strobe) begin
            frame_good <= is_header ? header_good : (frame_good && !is_trailer);
            crc        <= (header_good || is_stub) ? word_crc : 16'hFFFF;
        end
    end

    // The stub count is loaded and cleared through logic in front of its
    // flops, to keep them off a clock enable and set/reset of their own.
    wire count_clear = reset || write_reset || !framing;
    wire count_take  = !count_clear && word_strobe && is_header;
    wire count_hold  = !count_clear && !count_take;

    always @(posedge clk)
        stub_count <= ({word[15:12], word[3:2]} & {6{count_take}}) | (stub_count & {6{count_hold}});

    // Counter toggles run without reset to avoid a false event at the release
    initial begin
        frame_toggle     = 1'b0;
        crc_error_toggle = 1'b0;
    end

    always @(posedge clk) begin
        if (word_strobe && is_trailer) begin
            frame_toggle <= ~frame_toggle;
            if (!crc_good)
                crc_error_toggle <= ~crc_error_toggle;
        end
    end

    // Good trailer, for the eye scan
    always @(posedge clk)
        frame_passed <= word_strobe && check_crc && crc_good;

    assign write_enable = word_strobe;
    assign write_data   = {word_type, word};

endmodule

`default_nettype wire
