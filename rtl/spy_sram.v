// =============================================================================
// spy_sram.v : spy capture and synchronous SRAM controller
// =============================================================================

`default_nettype none

module spy_sram #(
    parameter integer VARIANT = 0
) (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         register_reset,

    input  wire         spy_enable,
    input  wire         spy_freeze,
    output wire         spy_frozen,
    output wire         spy_busy,
    output wire [9:0]   spy_write_pointer,
    output reg          spy_event_written,

    input  wire         spy_valid,
    input  wire [7:0]   spy_slot,
    input  wire [5:0]   spy_position,
    input  wire [287:0] spy_words,
    input  wire [5:0]   spy_present,

    input  wire [1:0]   frame_write,
    input  wire [17:0]  frame_write_address,
    input  wire [215:0] frame_write_data,

    input  wire         sram_read_request,
    input  wire [18:0]  sram_read_address,
    output reg          sram_read_valid,
    output reg  [35:0]  sram_read_data,

    input  wire         sram_clk_int,
    input  wire         sram_reset,
    output wire         sram_clk,
    output reg  [18:0]  sram_addr,
    inout  wire [35:0]  sram_dq,
    output reg          sram_ce_n,
    output reg          sram_we_n,
    output reg          sram_oe_n,
    output wire         sram_adv_ld_n,
    output wire         sram_cke_n,
    output wire [3:0]   sram_bw_n
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    // =========================================================================
    // Event schedule and layout
    // =========================================================================

    // Event cycle 0 is c = 11. The router presents position 0 at c = 9, the
    // input stage delays it to c = 10, and the capture starts at its end.
    localparam [7:0] STUB_START   = 8'd117;
    localparam [7:0] RECORD_CLOSE = 8'd187;
    localparam [7:0] RECORD_START = 8'd243;

    localparam [6:0] RECORD_ROW = 7'd64;
    localparam [6:0] END_ROW    = 7'd81;

    localparam [8:0] RECORD_BASE = 9'd8;
    localparam [8:0] STUB_BASE   = 9'd104;

    localparam [7:0] HEADER_MARKER = 8'hA5;

    // Lowest set bit of a mask
    function [2:0] lowest_link;
        input [5:0] mask;
        integer i;
        begin
            lowest_link = 3'd0;
            for (i = 5; i >= 0; i = i - 1)
                if (mask[i])
                    lowest_link = i[2:0];
        end
    endfunction

    function [4:0] lowest_rank;
        input [31:0] mask;
        integer i;
        begin
            lowest_rank = 5'd0;
            for (i = 31; i >= 0; i = i - 1)
                if (mask[i])
                    lowest_rank = i[4:0];
        end
    endfunction

    // =========================================================================
    // Input stage
    // =========================================================================

    // Every input from the router and the merger is registered here, so the
    // capture logic starts at local flops and shares no decode with the
    // merger. The keep on the process stops synthesis from replacing these
    // flops with equal ones elsewhere.
    reg         stream_enable;
    reg         stream_freeze;
    reg         stream_valid;
    reg [7:0]   stream_slot;
    reg [5:0]   stream_position;
    reg [287:0] stream_words;
    reg [5:0]   stream_present;

    reg [1:0]   merger_write;
    reg [17:0]  merger_address;
    reg [191:0] merger_data;
    reg         merger_end;
    reg [7:0]   merger_slot;

    // The stream fields load on valid words only. Plain flops here would
    // equal the router's own stage 2 flops, and synthesis would merge those
    // into these kept ones, so the router would read them from this corner.
    // The control bits take the same stage as the stream they gate, so a
    // capture is decided from SPY_CONTROL as it was at c = 9.
    (* keep *)
    always @(posedge core_clk) begin
        stream_enable <= spy_enable;
        stream_freeze <= spy_freeze;
        stream_valid  <= spy_valid;

        if (spy_valid) begin
            stream_slot     <= spy_slot;
            stream_position <= spy_position;
            stream_words    <= spy_words;
            stream_present  <= spy_present;
        end

        merger_write    <= frame_write;
        merger_address  <= frame_write_address;
        merger_data     <= {frame_write_data[203:108], frame_write_data[95:0]};
        merger_end      <= frame_write_data[107];
        merger_slot     <= frame_write_data[105:98];
    end

    // =========================================================================
    // Writer handshake, core side
    // =========================================================================

    reg writer_busy;
    reg writer_done;
    reg writer_complete;

    (* async_reg = "true" *) reg [2:0] writer_sync_0;
    (* async_reg = "true" *) reg [2:0] writer_sync_1;

    always @(posedge core_clk) begin
        writer_sync_0 <= {writer_complete, writer_done, writer_busy};
        writer_sync_1 <= writer_sync_0;
    end

    wire writer_busy_core     = writer_sync_1[0];
    wire writer_done_core     = writer_sync_1[1];
    wire writer_complete_core = writer_sync_1[2];

    // =========================================================================
    // Capture control
    // =========================================================================

    localparam [1:0] CAPTURE_IDLE    = 2'd0;
    localparam [1:0] CAPTURE_ACTIVE  = 2'd1;
    localparam [1:0] CAPTURE_WAIT    = 2'd2;
    localparam [1:0] CAPTURE_RELEASE = 2'd3;

    reg [1:0]  capture_state;
    reg [7:0]  event_cycle;
    reg [7:0]  event_slot;
    reg [5:0]  event_accepted;
    reg [35:0] event_count;
    reg [35:0] event_stored;
    reg [31:0] event_ranks;
    reg        event_start_seen;
    reg        event_end_seen;
    reg        stub_request;
    reg        record_request;
    reg [9:0]  write_pointer;

    wire event_begin = capture_state == CAPTURE_IDLE && stream_valid && stream_position == 6'd0
                    && stream_slot[2:0] == 3'd0 && stream_enable && !stream_freeze
                    && !writer_busy_core && !writer_done_core;

    wire capturing     = capture_state == CAPTURE_ACTIVE;
    wire records_open  = capturing && event_cycle < RECORD_CLOSE;
    wire event_release = capture_state == CAPTURE_WAIT && writer_done_core;

    // An event is committed once its records are requested, because the
    // writer issues no header before that. A core reset abandons only an
    // uncommitted event, and a committed one is written and counted, so the
    // writer never has to take back a header.
    wire capture_abandon = register_reset || (core_reset && !record_request);

    always @(posedge core_clk) begin
        if (capture_abandon) begin
            capture_state  <= CAPTURE_IDLE;
            stub_request   <= 1'b0;
            record_request <= 1'b0;
        end else begin
            case (capture_state)
                CAPTURE_IDLE:
                    if (event_begin)
                        capture_state <= CAPTURE_ACTIVE;

                CAPTURE_ACTIVE: begin
                    if (event_cycle == STUB_START)
                        stub_request <= 1'b1;
                    if (event_cycle == RECORD_START) begin
                        record_request <= 1'b1;
                        capture_state  <= CAPTURE_WAIT;
                    end
                end

                CAPTURE_WAIT:
                    if (writer_done_core) begin
                        stub_request   <= 1'b0;
                        record_request <= 1'b0;
                        capture_state  <= CAPTURE_RELEASE;
                    end

                default:
                    if (!writer_done_core)
                        capture_state <= CAPTURE_IDLE;
            endcase
        end

        if (event_begin)
            event_cycle <= 8'd0;
        else if (capturing)
            event_cycle <= event_cycle + 8'd1;
    end

    // The pointer and the event pulse run through a core reset, so that an
    // event committed before it is counted and its block is not reused.
    always @(posedge core_clk) begin
        spy_event_written <= 1'b0;

        if (register_reset) begin
            write_pointer <= 10'd0;
        end else if (event_release && writer_complete_core) begin
            write_pointer     <= write_pointer + 10'd1;
            spy_event_written <= 1'b1;
        end
    end

    assign spy_busy          = capture_state != CAPTURE_IDLE || writer_busy_core || writer_done_core;
    // Frozen takes the delayed bit as well. With the register bit it would
    // read set in the cycle that starts an event.
    assign spy_frozen        = stream_freeze && !spy_busy;
    assign spy_write_pointer = write_pointer;

    // =========================================================================
    // Event summary
    // =========================================================================

    // The stream of the next slot starts while this event is still open.
    wire stub_write        = capturing && stream_valid && stream_slot == event_slot;
    wire spy_stub_position = stream_position != 6'd0 && stream_position <= 6'd34;

    genvar link;
    generate
        for (link = 0; link < 6; link = link + 1) begin : g_link
            wire [5:0] header_stubs = {stream_words[48*link + 12 +: 4], stream_words[48*link + 2 +: 2]};

            always @(posedge core_clk) begin
                if (event_begin) begin
                    event_count[6*link +: 6]  <= stream_present[link] ? header_stubs : 6'd0;
                    event_stored[6*link +: 6] <= 6'd0;
                end else if (stub_write && spy_stub_position && stream_present[link]
                             && stream_position <= event_count[6*link +: 6]) begin
                    event_stored[6*link +: 6] <= stream_position;
                end
            end
        end
    endgenerate

    wire [1:0] record_write;
    wire [9:0] record_entry;

    genvar output_link;
    generate
        for (output_link = 0; output_link < 2; output_link = output_link + 1) begin : g_output_link
            wire [8:0] address = merger_address[9*output_link +: 9];

            assign record_entry[5*output_link +: 5] = address[4:0];
            assign record_write[output_link]        = records_open && merger_write[output_link]
                                                    && address[8:7] == event_slot[1:0]
                                                    && address[6:0] <= 7'd17;
        end
    endgenerate

    wire end_matches   = merger_end && merger_slot == event_slot;
    wire start_entry   = record_write[0] && record_entry[4:0] == 5'd16 && end_matches;
    wire end_entry     = record_write[0] && record_entry[4:0] == 5'd17 && end_matches;

    always @(posedge core_clk) begin
        if (event_begin) begin
            event_slot       <= stream_slot;
            event_accepted   <= stream_present;
            event_ranks      <= 32'd0;
            event_start_seen <= 1'b0;
            event_end_seen   <= 1'b0;
        end else begin
            if (record_write[0] && !record_entry[4])
                event_ranks[{record_entry[3:0], 1'b0}] <= 1'b1;
            if (record_write[1] && !record_entry[9])
                event_ranks[{record_entry[8:5], 1'b1}] <= 1'b1;
            if (start_entry)
                event_start_seen <= 1'b1;
            if (end_entry)
                event_end_seen <= 1'b1;
        end
    end

    // =========================================================================
    // Capture buffer
    // =========================================================================

    // Row p holds the six words of position p, links 0 to 2 in bank 0 and
    // links 3 to 5 in bank 1. Rows 64 to 81 hold bits 95 to 0 of the frame
    // buffer entries of output link 0 in bank 0 and of output link 1 in
    // bank 1.
    reg  [6:0]   read_row;
    wire [143:0] bank_read [0:1];

    // Record bits 107 to 96 are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] record_unstored = {frame_write_data[215:204], frame_write_data[106], frame_write_data[97:96]};
    /* verilator lint_on UNUSEDSIGNAL */

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            reg [143:0] memory [0:127];
            reg [143:0] read_data;

            wire       write_enable  = stub_write || record_write[bank];
            wire [6:0] write_address = stub_write ? {1'b0, stream_position}
                                                      : RECORD_ROW + {2'b00, record_entry[5*bank +: 5]};
            // The upper bits of a record row are never read, so they take the
            // spy word in every write to avoid a wider data select.
            wire [143:0] write_data  = {stream_words[144*bank + 96 +: 48],
                                        stub_write ? stream_words[144*bank +: 96]
                                                   : merger_data[96*bank +: 96]};

            always @(posedge core_clk)
                if (write_enable)
                    memory[write_address] <= write_data;

            always @(posedge sram_clk_int)
                read_data <= memory[read_row];

            assign bank_read[bank] = read_data;
        end
    endgenerate

    // =========================================================================
    // Read window, core side
    // =========================================================================

    // One read is outstanding at a time. A request that arrives while a read
    // is in flight is repeated once that read returns, and the returned data
    // are then discarded.
    reg        read_toggle;
    reg        read_repeat;
    reg        read_requested;
    reg        read_done_last;
    reg        read_done_toggle;
    reg [35:0] read_captured;

    (* async_reg = "true" *) reg [1:0] read_done_sync;

    initial begin
        read_done_sync = 2'b00;
        read_done_last = 1'b0;
    end

    wire read_done_core = read_done_sync[1];
    wire read_in_flight = read_toggle != read_done_core;
    wire read_arrived   = read_done_core != read_done_last;

    always @(posedge core_clk) begin
        read_done_sync <= {read_done_sync[0], read_done_toggle};
        read_done_last <= read_done_core;

        if (read_arrived)
            sram_read_data <= read_captured;

        if (register_reset) begin
            sram_read_data  <= 36'd0;
            read_toggle     <= 1'b0;
            read_repeat     <= 1'b0;
            read_requested  <= 1'b0;
            sram_read_valid <= 1'b0;
        end else if (sram_read_request) begin
            read_requested  <= 1'b1;
            sram_read_valid <= 1'b0;
            if (read_in_flight) begin
                read_repeat <= 1'b1;
            end else begin
                read_toggle <= !read_toggle;
                read_repeat <= 1'b0;
            end
        end else if (read_arrived) begin
            if (read_repeat) begin
                read_toggle <= !read_toggle;
                read_repeat <= 1'b0;
            end else begin
                sram_read_valid <= read_requested;
            end
        end
    end

    // =========================================================================
    // SRAM domain synchronizers
    // =========================================================================

    (* async_reg = "true" *) reg [2:0] request_sync_0;
    (* async_reg = "true" *) reg [2:0] request_sync_1;

    always @(posedge sram_clk_int) begin
        request_sync_0 <= {read_toggle, record_request, stub_request};
        request_sync_1 <= request_sync_0;
    end

    wire stub_request_sram   = request_sync_1[0];
    wire record_request_sram = request_sync_1[1];
    wire read_toggle_sram    = request_sync_1[2];

    // =========================================================================
    // Writer
    // =========================================================================

    localparam [3:0] WRITER_IDLE    = 4'd0;
    localparam [3:0] WRITER_CLEAR   = 4'd1;
    localparam [3:0] WRITER_STUBS   = 4'd2;
    localparam [3:0] WRITER_WAIT    = 4'd3;
    localparam [3:0] WRITER_RECORDS = 4'd4;
    localparam [3:0] WRITER_SUMMARY = 4'd5;
    localparam [3:0] WRITER_HEADER  = 4'd6;
    localparam [3:0] WRITER_DRAIN   = 4'd7;
    localparam [3:0] WRITER_DONE    = 4'd8;

    localparam [2:0] ITEM_CLEAR   = 3'd0;
    localparam [2:0] ITEM_STUB    = 3'd1;
    localparam [2:0] ITEM_RECORD  = 3'd2;
    localparam [2:0] ITEM_SUMMARY = 3'd3;
    localparam [2:0] ITEM_HEADER  = 3'd4;
    localparam [2:0] ITEM_READ    = 3'd5;

    reg [3:0] writer_state;
    reg       writer_armed;
    reg [5:0] stub_position;
    reg [2:0] stub_link;
    reg       stub_half;
    reg [7:0] stub_index;
    reg [5:0] current_mask;
    reg [5:0] following_mask;
    reg [5:0] first_mask;
    reg [4:0] record_rank;
    reg [1:0] record_part;
    reg [5:0] record_count;
    reg [31:0] remaining_ranks;
    reg [4:0]  next_rank;
    reg        next_record;
    reg [2:0] summary_word;
    reg [1:0] drain_count;
    reg       after_read;
    reg       last_write;
    reg       read_busy;
    reg       read_issue_toggle;

    // Links with a stored stub at a position
    function [5:0] row_mask;
        input [35:0] stored;
        input [5:0]  position;
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1)
                row_mask[i] = position != 6'd0 && stored[6*i +: 6] >= position;
        end
    endfunction

    // The masks follow the position with one cycle of delay, which the
    // second half of each stub hides.
    always @(posedge sram_clk_int) begin
        current_mask   <= row_mask(event_stored, stub_position);
        following_mask <= row_mask(event_stored, stub_position + 6'd1);
        first_mask     <= row_mask(event_stored, 6'd1);
    end

    wire [5:0] later_links = current_mask & (6'b111110 << stub_link);

    wire write_phase = writer_state == WRITER_CLEAR  || writer_state == WRITER_STUBS
                    || writer_state == WRITER_RECORDS || writer_state == WRITER_SUMMARY
                    || writer_state == WRITER_HEADER;

    // A read needs an idle cycle before it when it follows a write and after
    // it when a write follows, so the data bus never has two drivers.
    wire read_wanted = read_toggle_sram != read_done_toggle && !read_busy;
    wire issue_write = write_phase && !after_read;
    wire issue_read  = !write_phase && read_wanted && !last_write && !after_read;

    reg        item_valid;
    reg        item_write;
    reg [2:0]  item_kind;
    reg [8:0]  item_offset;
    reg [2:0]  item_link;
    reg [5:0]  item_position;
    reg        item_half;
    reg [1:0]  item_part;
    reg        item_odd;
    reg [2:0]  item_word;
    reg [18:0] item_read_address;

    always @(posedge sram_clk_int) begin
        after_read <= issue_read && !sram_reset;
        last_write <= issue_write && !sram_reset;

        item_valid <= (issue_write || issue_read) && !sram_reset;
        item_write <= issue_write;

        if (sram_reset) begin
            writer_state <= WRITER_IDLE;
            writer_armed <= 1'b0;
        end else begin
            case (writer_state)
                WRITER_IDLE:
                    if (!stub_request_sram) begin
                        writer_armed <= 1'b1;
                    end else if (writer_armed) begin
                        writer_armed <= 1'b0;
                        writer_state <= WRITER_CLEAR;
                    end else begin
                        // The request was raised before this side left reset.
                        // The event is reported lost unless its header went
                        // out before the reset.
                        writer_state <= WRITER_DONE;
                    end

                WRITER_CLEAR:
                    if (issue_write) begin
                        stub_position <= 6'd1;
                        stub_link     <= lowest_link(first_mask);
                        stub_half     <= 1'b0;
                        stub_index    <= 8'd0;
                        writer_state  <= (first_mask != 6'd0) ? WRITER_STUBS : WRITER_WAIT;
                    end

                WRITER_STUBS:
                    if (issue_write) begin
                        stub_half <= !stub_half;
                        if (stub_half) begin
                            stub_index <= stub_index + 8'd1;
                            if (later_links != 6'd0) begin
                                stub_link     <= lowest_link(later_links);
                            end else begin
                                stub_position <= stub_position + 6'd1;
                                stub_link     <= lowest_link(following_mask);
                                if (following_mask == 6'd0)
                                    writer_state <= WRITER_WAIT;
                            end
                        end
                    end

                WRITER_WAIT:
                    if (record_request_sram) begin
                        record_rank  <= next_rank;
                        record_part  <= 2'd0;
                        record_count <= 6'd0;
                        summary_word <= 3'd1;
                        writer_state <= (event_ranks != 32'd0) ? WRITER_RECORDS : WRITER_SUMMARY;
                    end

                WRITER_RECORDS:
                    if (issue_write) begin
                        record_part <= record_part + 2'd1;
                        if (record_part == 2'd0)
                            remaining_ranks <= remaining_ranks & (remaining_ranks - 32'd1);
                        if (record_part == 2'd1) begin
                            next_rank   <= lowest_rank(remaining_ranks);
                            next_record <= remaining_ranks != 32'd0;
                        end
                        if (record_part == 2'd2) begin
                            record_part  <= 2'd0;
                            record_rank  <= next_rank;
                            record_count <= record_count + 6'd1;
                            if (!next_record)
                                writer_state <= WRITER_SUMMARY;
                        end
                    end

                WRITER_SUMMARY:
                    if (issue_write) begin
                        summary_word <= summary_word + 3'd1;
                        if (summary_word == 3'd7)
                            writer_state <= WRITER_HEADER;
                    end

                WRITER_HEADER:
                    if (issue_write) begin
                        drain_count  <= 2'd0;
                        writer_state <= WRITER_DRAIN;
                    end

                // The done level rises after the header's data cycle, and two
                // cycles after the complete level, which is more than a core
                // cycle, so the core side never sees done without complete.
                WRITER_DRAIN: begin
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd3)
                        writer_state <= WRITER_DONE;
                end

                default:
                    if (!stub_request_sram)
                        writer_state <= WRITER_IDLE;
            endcase

            // The ranks are final long before the record request, so the
            // lowest one has settled in next_rank when it arrives.
            if (writer_state != WRITER_RECORDS) begin
                remaining_ranks <= event_ranks;
                next_rank       <= lowest_rank(remaining_ranks);
            end

            // The core side dropped its request, so the event is abandoned.
            if (!stub_request_sram && writer_state != WRITER_IDLE && writer_state != WRITER_DONE)
                writer_state <= WRITER_IDLE;
        end

        writer_busy <= !sram_reset && writer_state != WRITER_IDLE;
        writer_done <= !sram_reset && writer_state == WRITER_DONE;

        // Item of this cycle
        item_link     <= stub_link;
        item_position <= stub_position;
        item_half     <= stub_half;
        item_part     <= record_part;
        item_odd      <= record_rank[0];
        item_word     <= summary_word;

        if (issue_read) begin
            item_kind         <= ITEM_READ;
            item_read_address <= sram_read_address;
        end else begin
            case (writer_state)
                WRITER_CLEAR: begin
                    item_kind   <= ITEM_CLEAR;
                    item_offset <= 9'd0;
                end
                WRITER_STUBS: begin
                    item_kind   <= ITEM_STUB;
                    item_offset <= STUB_BASE + {stub_index, stub_half};
                    read_row    <= {1'b0, stub_position};
                end
                WRITER_RECORDS: begin
                    item_kind   <= ITEM_RECORD;
                    item_offset <= RECORD_BASE + {3'd0, record_rank, 1'b0} + {4'd0, record_rank}
                                 + {7'd0, record_part};
                    read_row    <= RECORD_ROW + {3'd0, record_rank[4:1]};
                end
                WRITER_SUMMARY: begin
                    item_kind   <= ITEM_SUMMARY;
                    item_offset <= {6'd0, summary_word};
                    read_row    <= END_ROW;
                end
                default: begin
                    item_kind   <= ITEM_HEADER;
                    item_offset <= 9'd0;
                end
            endcase
        end
    end

    // =========================================================================
    // Word formatting
    // =========================================================================

    // The buffer output is registered once more in the fabric, because the
    // block RAM clock-to-output alone takes most of an SRAM cycle.
    reg        fetch_valid;
    reg        fetch_write;
    reg [2:0]  fetch_kind;
    reg [8:0]  fetch_offset;
    reg [2:0]  fetch_link;
    reg [5:0]  fetch_position;
    reg        fetch_half;
    reg [1:0]  fetch_part;
    reg        fetch_odd;
    reg [2:0]  fetch_word;
    reg [18:0] fetch_read_address;

    reg        word_valid;
    reg        word_write;
    reg [2:0]  word_kind;
    reg [8:0]  word_offset;
    reg [2:0]  word_link;
    reg [5:0]  word_position;
    reg        word_half;
    reg [1:0]  word_part;
    reg        word_odd;
    reg [2:0]  word_index;
    reg [18:0] word_read_address;
    reg [143:0] row_data_0;
    reg [143:0] row_data_1;

    always @(posedge sram_clk_int) begin
        fetch_valid        <= item_valid && !sram_reset;
        fetch_write        <= item_write;
        fetch_kind         <= item_kind;
        fetch_offset       <= item_offset;
        fetch_link         <= item_link;
        fetch_position     <= item_position;
        fetch_half         <= item_half;
        fetch_part         <= item_part;
        fetch_odd          <= item_odd;
        fetch_word         <= item_word;
        fetch_read_address <= item_read_address;

        word_valid         <= fetch_valid && !sram_reset;
        word_write         <= fetch_write;
        word_kind          <= fetch_kind;
        word_offset        <= fetch_offset;
        word_link          <= fetch_link;
        word_position      <= fetch_position;
        word_half          <= fetch_half;
        word_part          <= fetch_part;
        word_odd           <= fetch_odd;
        word_index         <= fetch_word;
        word_read_address  <= fetch_read_address;
        row_data_0         <= bank_read[0];
        row_data_1         <= bank_read[1];
    end

    wire [287:0] row_words   = {row_data_1, row_data_0};
    wire [47:0]  stub_word   = row_words[48*word_link +: 48];
    wire [95:0]  record_bits = word_odd ? row_data_1[95:0] : row_data_0[95:0];
    wire [59:0]  end_entry_0 = row_data_0[59:0];

    reg [35:0] word_data;

    always @(*) begin
        case (word_kind)
            ITEM_STUB:
                word_data = {!word_half, word_link, word_position, 2'b00,
                             word_half ? stub_word[23:0] : stub_word[47:24]};
            ITEM_RECORD:
                word_data = {word_part, 2'b00, record_bits[95 - 32*word_part -: 32]};
            ITEM_SUMMARY:
                case (word_index)
                    3'd1:    word_data = {event_accepted, end_entry_0[59:54], end_entry_0[53:48], 18'd0};
                    3'd2:    word_data = {12'd0, end_entry_0[47:24]};
                    3'd3:    word_data = {12'd0, end_entry_0[23:0]};
                    3'd4:    word_data = {event_count[5:0],   event_count[11:6],  event_count[17:12],
                                          event_count[23:18], event_count[29:24], event_count[35:30]};
                    3'd5:    word_data = {event_stored[5:0],   event_stored[11:6],  event_stored[17:12],
                                          event_stored[23:18], event_stored[29:24], event_stored[35:30]};
                    default: word_data = 36'd0;
                endcase
            ITEM_HEADER:
                word_data = {HEADER_MARKER, event_slot, stub_index, record_count, 3'd0,
                             VARIANT != 0, event_start_seen, event_end_seen};
            default:
                word_data = 36'd0;
        endcase
    end

    // =========================================================================
    // SRAM pins
    // =========================================================================

    // Write data and its bus enable run without reset, so a write that was
    // issued before an SRAM reset still gets its data cycle.
    reg        command_read;
    reg        write_pending;
    reg [35:0] write_data;
    reg        write_late;
    reg [35:0] write_late_data;
    reg        read_pending;
    reg        read_capture;
    reg        dq_enable;
    reg [35:0] dq_out;

    initial begin
        write_pending    = 1'b0;
        write_late       = 1'b0;
        dq_enable        = 1'b0;
        read_done_toggle = 1'b0;
    end

    always @(posedge sram_clk_int) begin
        if (sram_reset) begin
            sram_ce_n    <= 1'b1;
            sram_we_n    <= 1'b1;
            sram_oe_n    <= 1'b1;
            command_read <= 1'b0;
            read_pending <= 1'b0;
            read_capture <= 1'b0;
            read_busy    <= 1'b0;
        end else begin
            sram_ce_n    <= !word_valid;
            sram_we_n    <= !(word_valid && word_write);
            command_read <= word_valid && !word_write;
            read_pending <= command_read;
            read_capture <= read_pending;
            sram_oe_n    <= !(command_read || read_pending);

            if (issue_read) begin
                read_busy         <= 1'b1;
                read_issue_toggle <= read_toggle_sram;
            end else if (read_capture) begin
                read_busy <= 1'b0;
            end
        end

        sram_addr <= word_write ? {write_pointer, word_offset} : word_read_address;

        write_pending   <= word_valid && word_write && !sram_reset;
        write_data      <= word_data;
        write_late      <= write_pending;
        write_late_data <= write_data;
        dq_enable       <= write_late;
        dq_out          <= write_late_data;

        // The event is stored once its header command is on the pins, because
        // no reset stops that write. The level is kept through an SRAM reset
        // until the core side drops its request, so that the event is still
        // counted after the release.
        if (!stub_request_sram)
            writer_complete <= 1'b0;
        else if (word_valid && word_write && word_kind == ITEM_HEADER && !sram_reset)
            writer_complete <= 1'b1;

        // The read toggle keeps its value through a reset, so a read that
        // was pending is served after the release.
        if (read_capture && !sram_reset) begin
            read_captured    <= sram_dq;
            read_done_toggle <= read_issue_toggle;
        end
    end

    assign sram_dq = dq_enable ? dq_out : {36{1'bz}};

    assign sram_adv_ld_n = 1'b0;
    assign sram_cke_n    = 1'b0;
    assign sram_bw_n     = 4'b0000;

    // The SRAM clock is inverted, so its rising edge falls in the middle of
    // the address and data window.
    ODDRX1F u_clock_out (
        .SCLK (sram_clk_int),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (sram_clk)
    );

endmodule

`default_nettype wire
