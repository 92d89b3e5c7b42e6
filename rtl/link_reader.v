// =============================================================================
// link_reader.v : scheduled reads of one receive FIFO head
// =============================================================================

`default_nettype none

module link_reader #(
    parameter integer VARIANT = 0
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        step_next,
    input  wire        check_next,
    input  wire        last_next,
    input  wire        slot_valid_next,
    input  wire [5:0]  core_phase,
    input  wire [7:0]  core_slot,
    input  wire        link_enable,

    input  wire        head_valid,
    input  wire [2:0]  head_type,
    input  wire [47:0] head_word,
    output wire        head_pop,
    input  wire        link_up,

    output reg         word_present,
    output reg  [2:0]  word_type,
    output reg  [47:0] word,
    output reg         word_in_range,
    output reg         done_incomplete,
    output reg         done_crc_error
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam [3:0] LAYER_LIMIT = NL[3:0];

    localparam [2:0] TYPE_HEADER    = 3'd1;
    localparam [2:0] TYPE_CRC_WRONG = 3'd4;
    localparam [2:0] TYPE_CORRUPT   = 3'd5;

    // -------------------------------------------------------------------------
    // Schedule copies
    // -------------------------------------------------------------------------

    // The router runs the read schedule one cycle ahead, and every link keeps
    // its own copy, so that the pop decision stays next to its FIFO head.
    // Without the keep on the process, synthesis merges the six copies into
    // one flop that drives every FIFO.
    reg       read_step;
    reg       read_check;
    reg       read_last;
    reg       slot_valid;
    reg       enabled;
    reg [7:0] reference_slot;

    (* keep *)
    always @(posedge clk) begin
        read_step  <= step_next;
        read_check <= check_next;
        read_last  <= last_next;
        slot_valid <= slot_valid_next;
        enabled    <= link_enable;

        // Headers are compared with the next slot to be checked: slot N up to
        // its check at phase 8, slot N + 1 after it.
        reference_slot <= (core_phase < 6'd8) ? core_slot : core_slot + 8'd1;
    end

    // -------------------------------------------------------------------------
    // Head decision
    // -------------------------------------------------------------------------

    reg reading;
    reg slot_incomplete;
    reg slot_crc_error;

    wire [2:0] entry_type  = head_type;
    wire [7:0] header_slot = {head_word[36 +: 4], head_word[24 +: 4]};
    wire [7:0] slot_offset = header_slot - reference_slot;

    wire check     = read_check && !reset;
    wire step      = read_step && !reset;
    wire valid     = head_valid && !reset;
    wire is_header = entry_type == TYPE_HEADER || entry_type == TYPE_CORRUPT;
    wire current   = slot_offset == 8'd0;
    wire older     = slot_offset[7];
    wire usable    = enabled && link_up;

    // Slot check
    wire accept  = check && usable && valid && entry_type == TYPE_HEADER  && current;
    wire corrupt = check && usable && valid && entry_type == TYPE_CORRUPT && current;

    // Scheduled read of an accepted frame
    wire in_frame   = step && !check && reading;
    wire frame_word = in_frame && valid && link_up && !is_header;
    wire frame_lost = in_frame && !frame_word;

    // Stale words
    // Every header is dropped while the slot number is not valid, because no
    // slot can accept it.
    wire idle    = check ? !(accept || corrupt) : !reading;
    wire stale   = !slot_valid || !is_header || older;
    wire discard = idle && valid && stale;

    wire present   = accept || frame_word;
    wire crc_event = corrupt || (frame_word && entry_type == TYPE_CRC_WRONG);

    wire incomplete_next = check ? !accept  : slot_incomplete || frame_lost;
    wire crc_error_next  = check ? corrupt : slot_crc_error  || crc_event;

    assign head_pop = accept || corrupt || frame_word || discard;

    always @(posedge clk) begin
        if (reset)
            reading <= 1'b0;
        else if (check)
            reading <= accept;
        else if (in_frame)
            reading <= frame_word && !read_last;

        if (step) begin
            slot_incomplete <= incomplete_next;
            slot_crc_error  <= crc_error_next;
        end

        if (step && read_last) begin
            done_incomplete <= incomplete_next;
            done_crc_error  <= crc_error_next;
        end
    end

    // -------------------------------------------------------------------------
    // Word read
    // -------------------------------------------------------------------------

    // Range check of a stub word, done here so that the word crosses to the
    // router in flops alone
    wire [11:0] r        = head_word[36 +: 12];
    wire [1:0]  phi_sign = head_word[34 +: 2];
    wire [2:0]  layer    = head_word[5  +: 3];

    wire r_in_range     = $signed(r) >= -12'sd560 && $signed(r) <= 12'sd800;
    wire phi_in_range   = phi_sign[1] == phi_sign[0];
    wire layer_in_range = {1'b0, layer} < LAYER_LIMIT;

    always @(posedge clk) begin
        if (reset)
            word_present <= 1'b0;
        else
            word_present <= present;

        // Words are taken only from links that are read, so an empty FIFO
        // head never reaches the arithmetic.
        if (present) begin
            word_type     <= entry_type;
            word          <= head_word;
            word_in_range <= r_in_range && phi_in_range && layer_in_range;
        end
    end

endmodule

`default_nettype wire
