// =============================================================================
// link_receiver.v : input link receiver with crossing FIFO
// =============================================================================

`default_nettype none

module link_receiver #(
    parameter integer VARIANT     = 0,
    parameter integer LINK        = 0,
    parameter integer DISTRIBUTED = 0
) (
    input  wire        rx_clk_pin,
    input  wire [3:0]  rx_data_pins,

    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        link_reset,
    input  wire        clock_lost,
    input  wire        board_reset,

    output wire        head_valid,
    output wire [2:0]  head_type,
    output wire [47:0] head_word,
    input  wire        head_pop,
    output wire        link_up,

    input  wire        tap_manual,
    input  wire [6:0]  tap_value,
    output reg  [27:0] lane_taps,
    output wire        trained,
    output wire        aligned,
    output wire        crc_errors_pulse,
    output wire        frames_pulse,
    output wire        overflow_pulse,

    output wire        word_clk
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer SLOT_CYCLES   = 108;
    localparam [6:0]   LAST_POSITION = SLOT_CYCLES[6:0] - 7'd1;

    // -------------------------------------------------------------------------
    // Capture
    // -------------------------------------------------------------------------

    wire [3:0]  delay_load_n;
    wire [3:0]  delay_move;
    wire [3:0]  delay_direction;
    wire        pll_locked;
    wire [15:0] lane_bits;

    rx_capture #(
        .LINK            (LINK),
        .DISTRIBUTED     (DISTRIBUTED)
    ) u_capture (
        .rx_clk_pin      (rx_clk_pin),
        .rx_data_pins    (rx_data_pins),
        .delay_load_n    (delay_load_n),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .word_clk        (word_clk),
        .pll_locked      (pll_locked),
        .lane_bits       (lane_bits)
    );

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // The FIFO sides share every reset source, asserted asynchronously on
    // both, so neither side runs while the other restarts its pointer.
    wire link_sources = board_reset || link_reset || clock_lost || !pll_locked;
    wire fifo_sources = link_sources || core_reset;

    wire rx_reset_n;
    wire write_reset_n;
    wire read_reset_n;

    reset_sync u_rx_reset (
        .clk           (word_clk),
        .async_reset_n (!link_sources),
        .reset_n       (rx_reset_n)
    );

    reset_sync u_write_reset (
        .clk           (word_clk),
        .async_reset_n (!fifo_sources),
        .reset_n       (write_reset_n)
    );

    reset_sync u_read_reset (
        .clk           (core_clk),
        .async_reset_n (!fifo_sources),
        .reset_n       (read_reset_n)
    );

    wire rx_reset    = !rx_reset_n;
    wire write_reset = !write_reset_n;
    wire read_reset  = !read_reset_n;

    // -------------------------------------------------------------------------
    // Register controls into the receive domain
    // -------------------------------------------------------------------------

    (* async_reg = "true" *)
    reg [7:0] control_meta;
    (* async_reg = "true" *)
    reg [7:0] control_sync;
    reg [7:0] control_last;
    reg       manual;
    reg [6:0] manual_tap;

    // A value is taken only after two equal samples, because the bits of a
    // changing tap value may arrive in different cycles.
    always @(posedge word_clk) begin
        control_meta <= {tap_manual, tap_value};
        control_sync <= control_meta;
        control_last <= control_sync;
    end

    // The hold is written as AND-OR logic rather than as an enable, so that
    // the flops take the plain receive clock set. A reset loads the synced
    // value like a match does.
    wire control_take = rx_reset || (control_sync == control_last);

    always @(posedge word_clk)
        {manual, manual_tap} <= (control_sync & {8{control_take}}) |
                                ({manual, manual_tap} & {8{!control_take}});

    // -------------------------------------------------------------------------
    // Slot position
    // -------------------------------------------------------------------------

    reg [6:0] position;
    reg       slot_tick;

    // A 7-bit carry chain costs an extra feed cell after packing, so the
    // increment is written as plain logic.
    function [6:0] increment;
        input [6:0] value;
        integer     index;
        reg         carry;
        begin
            carry = 1'b1;
            for (index = 0; index < 7; index = index + 1) begin
                increment[index] = value[index] ^ carry;
                carry            = carry & value[index];
            end
        end
    endfunction

    wire [6:0] position_next = increment(position);

    always @(posedge word_clk) begin
        if (rx_reset) begin
            position  <= 7'd0;
            slot_tick <= 1'b0;
        end else begin
            position  <= slot_tick ? 7'd0 : position_next;
            slot_tick <= (position == LAST_POSITION - 7'd1);
        end
    end

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    wire        frame_passed;
    wire [3:0]  lane_trained;
    wire [3:0]  lane_hit;
    wire [3:0]  lane_locked;
    wire [27:0] lane_lock_position;
    wire [7:0]  lane_lock_offset;
    wire [47:0] lane_chunks;
    wire [11:0] chunk_offset;
    wire [27:0] lane_tap;
    wire [15:0] lane_match;
    wire [15:0] lane_previous;
    wire        relock;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            rx_tap_control u_taps (
                .clk           (word_clk),
                .reset         (rx_reset),
                .slot_tick     (slot_tick),
                .hit           (lane_hit[lane]),
                .frame_passed  (frame_passed),
                .manual        (manual),
                .manual_tap    (manual_tap),
                .load_n        (delay_load_n[lane]),
                .move          (delay_move[lane]),
                .direction     (delay_direction[lane]),
                .tap           (lane_tap[7*lane +: 7]),
                .trained       (lane_trained[lane])
            );

            rx_lane u_lane (
                .clk           (word_clk),
                .reset         (rx_reset),
                .bits          (lane_bits[4*lane +: 4]),
                .position      (position),
                .search_enable (lane_trained[lane]),
                .relock        (relock),
                .chunk_offset  (chunk_offset[3*lane +: 3]),
                .match         (lane_match[4*lane +: 4]),
                .previous      (lane_previous[4*lane +: 4]),
                .hit           (lane_hit[lane]),
                .locked        (lane_locked[lane]),
                .lock_position (lane_lock_position[7*lane +: 7]),
                .lock_offset   (lane_lock_offset[2*lane +: 2]),
                .chunk         (lane_chunks[12*lane +: 12])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Match history, one slot deep
    // -------------------------------------------------------------------------

    // The history is one block RAM for all four lanes, read with its output
    // register because the unregistered read alone takes 5 ns. The read
    // address therefore runs two entries ahead of the write address. It
    // leaves reset at 2, and the reads made during reset meet a zero match.
    reg [6:0] history_read;

    always @(posedge word_clk) begin
        if (rx_reset)
            history_read <= 7'd2;
        else
            history_read <= (history_read == LAST_POSITION) ? 7'd0 : increment(history_read);
    end

    generate
        if (DISTRIBUTED != 0) begin : g_distributed_history

            // Same two-cycle read as the block RAM with its output register
            (* ram_style = "distributed" *)
            reg [15:0] history [0:127];
            reg [15:0] history_read_data;
            reg [15:0] history_out;

            integer entry;

            initial begin
                for (entry = 0; entry < 128; entry = entry + 1)
                    history[entry] = 16'd0;
                history_read_data = 16'd0;
                history_out       = 16'd0;
            end

            always @(posedge word_clk) begin
                history[position]  <= lane_match;
                history_read_data  <= history[history_read];
                history_out        <= history_read_data;
            end

            assign lane_previous = history_out;

        end else begin : g_block_history

        // The 18-bit word is written to both halves of the 36-bit block, so
        // the read does not depend on which half leaves on DOA.
        wire [17:0] history_word = {1'b0, lane_match[15:8], 1'b0, lane_match[7:0]};
        wire [35:0] history_out;

        DP16KD #(
            .DATA_WIDTH_A (36),
            .DATA_WIDTH_B (36),
            .REGMODE_A    ("OUTREG"),
            .REGMODE_B    ("OUTREG"),
            .RESETMODE    ("SYNC"),
            .CSDECODE_A   ("0b000"),
            .CSDECODE_B   ("0b000"),
            .GSR          ("DISABLED")
        ) u_history (
            .CLKA  (word_clk),
            .CEA   (1'b1),
            .OCEA  (1'b1),
            .WEA   (1'b1),
            .RSTA  (1'b0),
            .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
            .ADA13 (1'b0),        .ADA12 (1'b0),        .ADA11 (position[6]),
            .ADA10 (position[5]), .ADA9  (position[4]), .ADA8  (position[3]),
            .ADA7  (position[2]), .ADA6  (position[1]), .ADA5  (position[0]),
            .ADA4  (1'b0),
            .ADA3  (1'b1), .ADA2 (1'b1), .ADA1 (1'b1), .ADA0 (1'b1),
            .DIA17 (history_word[17]), .DIA16 (history_word[16]), .DIA15 (history_word[15]), .DIA14 (history_word[14]),
            .DIA13 (history_word[13]), .DIA12 (history_word[12]), .DIA11 (history_word[11]), .DIA10 (history_word[10]),
            .DIA9  (history_word[9]), .DIA8  (history_word[8]), .DIA7  (history_word[7]), .DIA6  (history_word[6]),
            .DIA5  (history_word[5]), .DIA4  (history_word[4]), .DIA3  (history_word[3]), .DIA2  (history_word[2]),
            .DIA1  (history_word[1]), .DIA0  (history_word[0]),
            .DIB17 (history_word[17]), .DIB16 (history_word[16]), .DIB15 (history_word[15]), .DIB14 (history_word[14]),
            .DIB13 (history_word[13]), .DIB12 (history_word[12]), .DIB11 (history_word[11]), .DIB10 (history_word[10]),
            .DIB9  (history_word[9]), .DIB8  (history_word[8]), .DIB7  (history_word[7]), .DIB6  (history_word[6]),
            .DIB5  (history_word[5]), .DIB4  (history_word[4]), .DIB3  (history_word[3]), .DIB2  (history_word[2]),
            .DIB1  (history_word[1]), .DIB0  (history_word[0]),

            .CLKB  (word_clk),
            .CEB   (1'b1),
            .OCEB  (1'b1),
            .WEB   (1'b0),
            .RSTB  (1'b0),
            .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
            .ADB13 (1'b0),            .ADB12 (1'b0),            .ADB11 (history_read[6]),
            .ADB10 (history_read[5]), .ADB9  (history_read[4]), .ADB8  (history_read[3]),
            .ADB7  (history_read[2]), .ADB6  (history_read[1]), .ADB5  (history_read[0]),
            .ADB4  (1'b0),
            .ADB3  (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
            .DOA17 (history_out[17]), .DOA16 (history_out[16]), .DOA15 (history_out[15]), .DOA14 (history_out[14]),
            .DOA13 (history_out[13]), .DOA12 (history_out[12]), .DOA11 (history_out[11]), .DOA10 (history_out[10]),
            .DOA9  (history_out[9]), .DOA8  (history_out[8]), .DOA7  (history_out[7]), .DOA6  (history_out[6]),
            .DOA5  (history_out[5]), .DOA4  (history_out[4]), .DOA3  (history_out[3]), .DOA2  (history_out[2]),
            .DOA1  (history_out[1]), .DOA0  (history_out[0]),
            .DOB17 (history_out[35]), .DOB16 (history_out[34]), .DOB15 (history_out[33]), .DOB14 (history_out[32]),
            .DOB13 (history_out[31]), .DOB12 (history_out[30]), .DOB11 (history_out[29]), .DOB10 (history_out[28]),
            .DOB9  (history_out[27]), .DOB8  (history_out[26]), .DOB7  (history_out[25]), .DOB6  (history_out[24]),
            .DOB5  (history_out[23]), .DOB4  (history_out[22]), .DOB3  (history_out[21]), .DOB2  (history_out[20]),
            .DOB1  (history_out[19]), .DOB0  (history_out[18])
        );

            assign lane_previous = {history_out[16:9], history_out[7:0]};

            // Copy on DOB and the spare bit are not read
            wire unused_history = ^{history_out[35:17], history_out[8]};

        end
    endgenerate


    // -------------------------------------------------------------------------
    // Frame
    // -------------------------------------------------------------------------

    wire        rx_aligned;
    wire        write_enable;
    wire [50:0] write_data;
    wire        frame_toggle;
    wire        crc_error_toggle;

    rx_frame #(
        .SLOT_CYCLES        (SLOT_CYCLES)
    ) u_frame (
        .clk                (word_clk),
        .reset              (rx_reset),
        .write_reset        (write_reset),
        .lane_locked        (lane_locked),
        .lane_lock_position (lane_lock_position),
        .lane_lock_offset   (lane_lock_offset),
        .lane_chunks        (lane_chunks),
        .chunk_offset       (chunk_offset),
        .aligned            (rx_aligned),
        .relock             (relock),
        .write_enable       (write_enable),
        .write_data         (write_data),
        .frame_toggle       (frame_toggle),
        .crc_error_toggle   (crc_error_toggle),
        .frame_passed       (frame_passed)
    );

    // -------------------------------------------------------------------------
    // Crossing FIFO
    // -------------------------------------------------------------------------

    wire        fifo_full;
    wire        fifo_valid;
    wire [50:0] head_data;

    // Overflow drop. A word that meets a full FIFO is dropped with the rest
    // of its frame, up to a header that fits, so the router never reads a
    // word of the next frame in the place of a lost one.
    wire write_header = (write_data[50:48] == 3'd1) || (write_data[50:48] == 3'd5);
    reg  dropping;
    reg  overflow_toggle;

    wire drop_word  = write_enable && (fifo_full || (dropping && !write_header));
    wire fifo_write = write_enable && !drop_word;

    always @(posedge word_clk) begin
        if (write_reset)
            dropping <= 1'b0;
        else if (write_enable)
            dropping <= drop_word;
    end

    // One event for each frame that loses a word
    initial overflow_toggle = 1'b0;

    always @(posedge word_clk)
        if (drop_word && (!dropping || write_header))
            overflow_toggle <= ~overflow_toggle;

    async_fifo #(
        .WIDTH        (51),
        .ADDR_BITS    ((DISTRIBUTED != 0) ? 6 : 9),
        .DISTRIBUTED  (DISTRIBUTED)
    ) u_fifo (
        .write_clk    (word_clk),
        .write_reset  (write_reset),
        .write_enable (fifo_write),
        .write_data   (write_data),
        .full         (fifo_full),
        .read_clk     (core_clk),
        .read_reset   (read_reset),
        .head_valid   (fifo_valid),
        .head_data    (head_data),
        .head_pop     (head_pop)
    );

    // The read reset is asserted asynchronously, so the head is masked in the
    // cycle before the synchronous clear reaches the valid flag.
    assign head_valid = fifo_valid && !read_reset;
    assign head_type  = head_data[50:48];
    assign head_word  = head_data[47:0];

    // -------------------------------------------------------------------------
    // Status into the core domain
    // -------------------------------------------------------------------------

    // One synchronizer for each source flop. The lane flags are combined
    // only after their synchronizers, because an AND taken before them can
    // glitch while the lanes change in different cycles.
    (* async_reg = "true" *)
    reg [7:0]  status_meta;
    (* async_reg = "true" *)
    reg [7:0]  status_sync;
    reg [7:5]  status_last;
    (* async_reg = "true" *)
    reg [27:0] tap_meta;
    (* async_reg = "true" *)
    reg [27:0] tap_sync;
    reg [27:0] tap_last;

    // Toggles for the counter pulses are never reset
    initial begin
        status_meta = 8'd0;
        status_sync = 8'd0;
        status_last = 3'd0;
    end

    always @(posedge core_clk) begin
        status_meta <= {overflow_toggle, crc_error_toggle, frame_toggle, rx_aligned, lane_trained};
        status_sync <= status_meta;
        status_last <= status_sync[7:5];
        tap_meta    <= lane_tap;
        tap_sync    <= tap_meta;
        tap_last    <= tap_sync;
    end

    // The tap copy is a status value and has no reset: it takes the lane taps
    // after two equal samples and holds them otherwise, through a core reset
    // as well. The hold is written as AND-OR logic rather than as an enable,
    // so that synthesis keeps it in a LUT before each flop and the flops
    // share the plain core clock set. With an enable and the core reset of
    // their own, the 28 flops found no free slice in the full-size placement.
    wire tap_still = (tap_sync == tap_last);

    always @(posedge core_clk)
        lane_taps <= (tap_sync & {28{tap_still}}) | (lane_taps & {28{!tap_still}});

    // Status outputs
    assign trained          = &status_sync[3:0] && !read_reset;
    assign aligned          = status_sync[4] && !read_reset;
    assign frames_pulse     = status_sync[5] ^ status_last[5];
    assign crc_errors_pulse = status_sync[6] ^ status_last[6];
    assign overflow_pulse   = status_sync[7] ^ status_last[7];
    assign link_up          = aligned;

endmodule

`default_nettype wire
