// =============================================================================
// link_transmitter.v : output frame builder and lane serializer
// =============================================================================

`default_nettype none

module link_transmitter #(
    parameter integer VARIANT = 0,
    parameter integer LINK    = 0
) (
    input  wire         tx_word_clk,
    input  wire         tx_bit_clk,
    input  wire         tx_reset,

    input  wire [6:0]   tx_cycle,
    input  wire [7:0]   tx_slot,
    input  wire         tx_slot_valid,
    input  wire         tx_hold,
    output reg          not_ready,

    output reg  [8:0]   frame_address,
    input  wire [107:0] frame_data,
    input  wire [3:0]   page_toggle,

    output wire         tx_clk_pin,
    output wire [3:0]   tx_data_pins
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam [47:0] IDLE_WORD   = 48'hAAAA_AAAA_AAAA;
    localparam [7:0]  SYNC        = 8'hBC;
    localparam [7:0]  TRAILER_TAG = 8'hE1;
    localparam [0:0]  LINK_BIT    = (LINK != 0);

    localparam [6:0]  START_ENTRY = 7'd16;
    localparam [6:0]  END_ENTRY   = 7'd17;

    // -------------------------------------------------------------------------
    // Frame schedule
    // -------------------------------------------------------------------------

    // tx_cycle k spans word cycle k + 3 after its marker edge (input flop,
    // retiming flop, counter restart). A word loaded into lane_word at the
    // end of tx_cycle k starts at the pins with tx_cycle k + 3 (gear hold,
    // pair register, and an ODDRX1F that drives D0 from the edge capturing
    // it). The header of slot N is due 303 - 216 = 87 cycles after the
    // marker of slot N + 2, the start of tx_cycle 84, so it is loaded at the
    // end of tx_cycle 81.
    localparam [6:0] START_READ  = 7'd75;
    localparam [6:0] SLOT_LATCH  = 7'd76;
    localparam [6:0] START_CHECK = 7'd79;
    localparam [6:0] RECORD_READ = 7'd80;
    localparam [6:0] HEADER_LOAD = 7'd81;

    // -------------------------------------------------------------------------
    // Frame state
    // -------------------------------------------------------------------------

    reg [7:0]  frame_slot;
    reg        slot_usable;
    reg        frame_ready;
    reg [4:0]  link_records;
    reg        frame_live;
    reg [5:0]  word_index;
    reg [1:0]  nibble_phase;
    reg [47:0] lane_word;
    reg        end_usable;
    reg [11:0] end_masks;
    reg [7:0]  end_bend;
    reg [15:0] crc;
    reg [15:0] trailer_crc;

    wire [5:0] start_total = frame_data[97:92];
    wire       entry_match = frame_data[107] & (frame_data[105:98] == frame_slot);

    // Bit 106 of the start and end entries is reserved
    /* verilator lint_off UNUSEDSIGNAL */
    wire       entry_reserved = frame_data[106];
    /* verilator lint_on UNUSEDSIGNAL */

    wire       frame_start = (tx_cycle == HEADER_LOAD);
    wire       word_end    = (nibble_phase == 2'd2);
    wire       read_phase  = (nibble_phase == 2'd1);
    wire [5:0] next_word   = word_index + 6'd1;

    wire [15:0] header_info = {frame_slot, link_records, ~frame_ready, LINK_BIT, 1'b0};
    wire [47:0] header_word = {SYNC, header_info[15:12], SYNC, header_info[11:8],
                               SYNC, header_info[7:4],   SYNC, header_info[3:0]};

    wire [31:0] trailer_upper = frame_ready
                              ? {TRAILER_TAG, end_masks, ~end_usable, end_bend, 3'b000}
                              : {TRAILER_TAG, 6'h3F, 6'h00, 1'b1, 11'h000};

    // -------------------------------------------------------------------------
    // CRC
    // -------------------------------------------------------------------------

    wire [15:0] word_crc;
    wire [15:0] tail_crc;

    crc16_word #(.WIDTH(48)) u_word_crc (
        .crc_in  (crc),
        .data    (lane_word),
        .crc_out (word_crc)
    );

    crc16_word #(.WIDTH(32)) u_tail_crc (
        .crc_in  (crc),
        .data    (trailer_upper),
        .crc_out (tail_crc)
    );

    always @(posedge tx_word_clk) begin
        if (frame_start)
            crc <= 16'hFFFF;
        else if (nibble_phase == 2'd0 && word_index <= 6'd33)
            crc <= word_crc;

        if (nibble_phase == 2'd1 && word_index == 6'd33)
            trailer_crc <= tail_crc;
    end

    // -------------------------------------------------------------------------
    // Next word decode
    // -------------------------------------------------------------------------

    // word_index holds for three cycles, so the decode of the following word
    // is registered and ready from the second nibble on, off the load path.
    reg next_record_high;
    reg next_record_low;
    reg next_counts;
    reg next_trailer;
    reg next_used;
    reg last_word;
    reg read_record;
    reg read_end;
    reg load_high;
    reg load_low;
    reg load_zero;
    reg load_trailer;

    always @(posedge tx_word_clk) begin
        next_record_high <= next_word[0] && next_word <= 6'd31;
        next_record_low  <= !next_word[0] && next_word >= 6'd2 && next_word <= 6'd32;
        next_counts      <= (next_word == 6'd33);
        next_trailer     <= (next_word == 6'd34);
        last_word        <= (word_index == 6'd35);
        read_record      <= !next_word[0] && next_word <= 6'd30;
        read_end         <= (next_word == 6'd32);

        // Pair i of the frame is word 1 + 2i and 2 + 2i
        next_used        <= frame_ready && (word_index[5:1] < link_records);

        // Word sources, settled by the end of the word
        load_high        <= !last_word && next_record_high && next_used;
        load_low         <= !last_word && ((next_record_low && next_used) || (next_counts && frame_ready));
        load_zero        <= !last_word && next_counts && !frame_ready;
        load_trailer     <= !last_word && next_trailer;
    end

    // -------------------------------------------------------------------------
    // Frame buffer reads
    // -------------------------------------------------------------------------

    // The buffer returns an entry three cycles after its address, so each
    // address is set in the last cycle but one of the word before. An entry
    // stays on frame_data until three cycles after the next address, which
    // lets the low record word load straight from the buffer.
    always @(posedge tx_word_clk) begin
        if (tx_cycle == SLOT_LATCH) begin
            frame_slot  <= tx_slot - 8'd2;
            slot_usable <= tx_slot_valid;
        end

        if (tx_cycle == START_READ)
            frame_address <= {tx_slot[1:0] - 2'd2, START_ENTRY};
        else if (tx_cycle == RECORD_READ)
            frame_address <= {frame_slot[1:0], 7'd0};
        else if (read_phase && read_record)
            frame_address <= {frame_slot[1:0], 3'b000, next_word[4:1]};
        else if (read_phase && read_end)
            frame_address <= {frame_slot[1:0], END_ENTRY};
    end

    // -------------------------------------------------------------------------
    // Page freshness
    // -------------------------------------------------------------------------

    // An old page can carry a matching 8-bit slot number after a long core
    // outage, so a page is ready only when its toggle has moved since its last
    // start check. The kept values have no reset and follow the toggles while
    // the slot number is invalid.
    (* async_reg = "true" *)
    reg [3:0] page_meta;
    (* async_reg = "true" *)
    reg [3:0] page_sync;
    reg [3:0] page_seen;

    initial begin
        page_meta = 4'd0;
        page_sync = 4'd0;
        page_seen = 4'd0;
    end

    wire [1:0] check_page = frame_slot[1:0];
    wire       page_fresh = page_sync[check_page] ^ page_seen[check_page];

    always @(posedge tx_word_clk) begin
        page_meta <= page_toggle;
        page_sync <= page_meta;

        if (!tx_slot_valid)
            page_seen <= page_sync;
        else if (tx_cycle == START_CHECK)
            page_seen[check_page] <= page_sync[check_page];
    end

    wire start_good = slot_usable & ~tx_hold & entry_match & page_fresh;

    // The start decision has no reset, as the kept toggles have none. A
    // transmit reset released between the start check and the header load
    // then sends the frame that the check decided.
    initial begin
        frame_ready  = 1'b0;
        link_records = 5'd0;
    end

    always @(posedge tx_word_clk) begin
        if (tx_cycle == START_CHECK) begin
            frame_ready  <= start_good;
            link_records <= start_good
                          ? ((LINK == 0) ? (start_total[5:1] + {4'd0, start_total[0]}) : start_total[5:1])
                          : 5'd0;
        end
    end

    // Not-ready frame count pulse
    initial not_ready = 1'b0;

    always @(posedge tx_word_clk)
        not_ready <= ~tx_reset & frame_start & ~tx_hold & ~frame_ready;

    // -------------------------------------------------------------------------
    // Word sequence
    // -------------------------------------------------------------------------

    integer lane;
    integer gear_lane;

    always @(posedge tx_word_clk) begin
        if (tx_reset) begin
            frame_live   <= 1'b0;
            word_index   <= 6'd35;
            nibble_phase <= 2'd0;
            lane_word    <= IDLE_WORD;
            end_usable   <= 1'b0;
            end_masks    <= 12'd0;
            end_bend     <= 8'd0;
        end else if (frame_start) begin
            frame_live   <= ~tx_hold;
            word_index   <= 6'd0;
            nibble_phase <= 2'd0;
            lane_word    <= tx_hold ? IDLE_WORD : header_word;
        end else if (word_end) begin
            nibble_phase <= 2'd0;
            if (!last_word)
                word_index <= next_word;
            if (last_word || tx_hold)
                frame_live <= 1'b0;

            if (next_counts) begin
                end_usable <= entry_match;
                end_masks  <= frame_data[59:48];
                end_bend   <= frame_data[67:60];
            end

            if (!frame_live || tx_hold)
                lane_word <= IDLE_WORD;
            else if (load_high)
                lane_word <= frame_data[95:48];
            else if (load_low)
                lane_word <= frame_data[47:0];
            else if (load_zero)
                lane_word <= 48'd0;
            else if (load_trailer)
                lane_word <= {trailer_upper, trailer_crc};
            else
                lane_word <= IDLE_WORD;
        end else begin
            nibble_phase <= nibble_phase + 2'd1;
            if (tx_hold)
                frame_live <= 1'b0;

            if (tx_hold || !frame_live) begin
                lane_word <= IDLE_WORD;
            end else begin
                for (lane = 0; lane < 4; lane = lane + 1)
                    lane_word[12*lane +: 12] <= {lane_word[12*lane +: 8], 4'b0000};
            end
        end
    end

    wire [15:0] lane_nibbles = {lane_word[47:44], lane_word[35:32], lane_word[23:20], lane_word[11:8]};

    // -------------------------------------------------------------------------
    // Gearing to the bit clock
    // -------------------------------------------------------------------------

    // Both clocks come from PLL LR, so the word-to-bit transfer is timed,
    // hold included. The sampled word_phase changes on the bit edge in the
    // middle of each word cycle, which marks the second half of the cycle.
    reg        word_phase;
    reg        phase_sample;
    reg        phase_previous;
    reg [15:0] gear_hold;
    reg [7:0]  gear_pair;

    initial begin
        word_phase     = 1'b0;
        phase_sample   = 1'b0;
        phase_previous = 1'b0;
        gear_hold      = 16'hAAAA;
        gear_pair      = 8'hAA;
    end

    always @(posedge tx_word_clk)
        word_phase <= ~word_phase;

    wire word_second_half = (phase_sample != phase_previous);

    always @(posedge tx_bit_clk) begin
        phase_sample   <= word_phase;
        phase_previous <= phase_sample;

        if (word_second_half)
            gear_hold <= lane_nibbles;

        for (gear_lane = 0; gear_lane < 4; gear_lane = gear_lane + 1)
            gear_pair[2*gear_lane +: 2] <= word_second_half ? gear_hold[4*gear_lane + 0 +: 2]
                                                            : gear_hold[4*gear_lane + 2 +: 2];
    end

    // -------------------------------------------------------------------------
    // Output cells
    // -------------------------------------------------------------------------

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_lane
            ODDRX1F u_data (
                .SCLK (tx_bit_clk),
                .RST  (1'b0),
                .D0   (gear_pair[2*index + 1]),
                .D1   (gear_pair[2*index]),
                .Q    (tx_data_pins[index])
            );
        end
    endgenerate

    ODDRX1F u_clock (
        .SCLK (tx_bit_clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (tx_clk_pin)
    );

endmodule

`default_nettype wire
