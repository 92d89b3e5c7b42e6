// =============================================================================
// candidate_merger.v : record ranking, frame buffer writes, entry tables
// =============================================================================

`default_nettype none

module candidate_merger #(
    parameter integer VARIANT = 0
) (
    input  wire                                    core_clk,
    input  wire                                    core_reset,

    input  wire [5:0]                              core_phase,
    input  wire [7:0]                              core_slot,
    input  wire                                    core_slot_valid,

    input  wire [12*((VARIANT != 0) ? 4 : 6)-1:0]  candidate_count,
    output reg  [12*((VARIANT != 0) ? 4 : 6)-1:0]  rank_offset,
    input  wire [((VARIANT != 0) ? 4 : 6)-1:0]     record_valid,
    input  wire [5*((VARIANT != 0) ? 4 : 6)-1:0]   record_rank,
    input  wire [96*((VARIANT != 0) ? 4 : 6)-1:0]  record,
    input  wire [8*((VARIANT != 0) ? 4 : 6)-1:0]   drop_list,
    input  wire [8*((VARIANT != 0) ? 4 : 6)-1:0]   drop_bend,

    input  wire                                    counts_valid,
    input  wire [7:0]                              counts_slot,
    input  wire [7:0]                              drop_range,
    input  wire [7:0]                              drop_eta,
    input  wire [7:0]                              drop_capacity,
    input  wire [5:0]                              incomplete,
    input  wire [5:0]                              crc_error,

    output reg                                     record_late,

    output wire [1:0]                              frame_write,
    output wire [17:0]                             frame_write_address,
    output wire [215:0]                            frame_write_data,
    output reg  [3:0]                              page_toggle,

    input  wire                                    tx_word_clk,
    input  wire [17:0]                             frame_address,
    output wire [215:0]                            frame_data
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer LINKS        = 2;
    localparam [14:0]  RECORD_LIMIT = 15'd32;
    localparam integer STORE_WIDTH  = 88;

    // Phases of c = 126, 145, 146, 147 and 190
    localparam [5:0] LIST_PHASE   = 6'd0;
    localparam [5:0] COUNT_PHASE  = 6'd19;
    localparam [5:0] OFFSET_PHASE = 6'd20;
    localparam [5:0] START_PHASE  = 6'd21;
    localparam [5:0] END_PHASE    = 6'd1;

    localparam [6:0] START_ENTRY  = 7'd16;
    localparam [6:0] END_ENTRY    = 7'd17;

    wire slot_begin = (core_phase == 6'd0);

    // -------------------------------------------------------------------------
    // Slot history
    // -------------------------------------------------------------------------

    // A slot may be framed only when core_slot_valid stayed high from its
    // c = 0 up to the start entry, so nothing that began before a core reset
    // or a loss of the slot phase reaches the transmitters.
    reg       running_clean;
    reg [1:0] clean_history;

    always @(posedge core_clk) begin
        if (core_reset) begin
            running_clean <= 1'b0;
            clean_history <= 2'b00;
        end else if (slot_begin) begin
            running_clean <= core_slot_valid;
            clean_history <= {clean_history[0], running_clean};
        end else begin
            running_clean <= running_clean & core_slot_valid;
        end
    end

    wire [7:0] frame_slot  = core_slot - 8'd2;
    wire       frame_clean = clean_history[1] & clean_history[0] & running_clean & core_slot_valid;

    // -------------------------------------------------------------------------
    // Rank offsets and slot totals
    // -------------------------------------------------------------------------

    localparam integer PAIRS = (NE + 1) / 2;

    reg [14:0] pair_sum    [0:PAIRS-1];
    reg [14:0] pair_prefix [0:PAIRS];
    reg [14:0] prefix      [0:NE];
    integer    engine;
    integer    pair;

    // Pairwise tree, three adders deep for six engines
    always @(*) begin
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            if (2 * pair + 1 < NE)
                pair_sum[pair] = {3'b000, candidate_count[24*pair +: 12]}
                               + {3'b000, candidate_count[24*pair + 12 +: 12]};
            else
                pair_sum[pair] = {3'b000, candidate_count[24*pair +: 12]};
        end

        pair_prefix[0] = 15'd0;
        for (pair = 0; pair < PAIRS; pair = pair + 1)
            pair_prefix[pair + 1] = pair_prefix[pair] + pair_sum[pair];

        for (engine = 0; engine < NE; engine = engine + 1) begin
            if (engine % 2 == 0)
                prefix[engine] = pair_prefix[engine / 2];
            else
                prefix[engine] = pair_prefix[engine / 2] + {3'b000, candidate_count[12*(engine-1) +: 12]};
        end
        prefix[NE] = pair_prefix[PAIRS];
    end

    reg [14:0] candidate_total;
    integer    offset_engine;

    always @(posedge core_clk) begin
        if (core_reset) begin
            rank_offset     <= {12*NE{1'b0}};
            candidate_total <= 15'd0;
        end else if (core_phase == COUNT_PHASE) begin
            for (offset_engine = 0; offset_engine < NE; offset_engine = offset_engine + 1)
                rank_offset[12*offset_engine +: 12] <= (prefix[offset_engine] > 15'd4095) ? 12'hFFF
                                                     : prefix[offset_engine][11:0];
            candidate_total <= prefix[NE];
        end
    end

    wire [5:0]  records_total  = (candidate_total >= RECORD_LIMIT) ? 6'd32 : candidate_total[5:0];
    wire [14:0] overflow_full  = candidate_total - RECORD_LIMIT;
    wire [9:0]  overflow_count = (candidate_total <= RECORD_LIMIT) ? 10'd0
                               : (overflow_full > 15'd1023)      ? 10'h3FF
                               : overflow_full[9:0];

    // -------------------------------------------------------------------------
    // Drop counts
    // -------------------------------------------------------------------------

    reg [10:0] list_sum;
    reg [10:0] bend_sum;
    reg [7:0]  list_drops;
    reg [7:0]  bend_drops;

    always @(*) begin
        list_sum = 11'd0;
        bend_sum = 11'd0;
        for (engine = 0; engine < NE; engine = engine + 1) begin
            list_sum = list_sum + {3'b000, drop_list[8*engine +: 8]};
            bend_sum = bend_sum + {3'b000, drop_bend[8*engine +: 8]};
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            list_drops <= 8'd0;
            bend_drops <= 8'd0;
        end else if (core_phase == LIST_PHASE) begin
            list_drops <= (list_sum > 11'd255) ? 8'hFF : list_sum[7:0];
            bend_drops <= (bend_sum > 11'd255) ? 8'hFF : bend_sum[7:0];
        end
    end

    // Router counts, one bank per slot parity, because slot N + 1 reports
    // at c = 138 of slot N, before the end entry of slot N is assembled.
    reg [1:0]  bank_valid;
    reg [7:0]  bank_slot   [0:1];
    reg [35:0] bank_counts [0:1];

    // Kept in flops because a two-word array is mapped to distributed RAM
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            always @(posedge core_clk) begin
                if (core_reset) begin
                    bank_valid[bank] <= 1'b0;
                end else if (counts_valid && counts_slot[0] == bank[0]) begin
                    bank_valid[bank]  <= 1'b1;
                    bank_slot[bank]   <= counts_slot;
                    bank_counts[bank] <= {drop_range, drop_eta, drop_capacity, incomplete, crc_error};
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Start and end entries
    // -------------------------------------------------------------------------

    wire        bank_select  = frame_slot[0];
    wire        counts_found = bank_valid[bank_select] & (bank_slot[bank_select] == frame_slot);
    wire [35:0] router_counts = bank_counts[bank_select];

    wire [47:0] counts_word = {overflow_count, router_counts[35:12], list_drops, records_total};

    wire [107:0] start_entry = {1'b1, 1'b0, frame_slot, records_total, overflow_count, 82'd0};
    wire [107:0] end_entry   = {counts_found, 1'b0, frame_slot, 30'd0, bend_drops, router_counts[11:0],
                                counts_word};

    reg         end_pending;
    reg [107:0] end_hold;
    reg [1:0]   record_page;
    reg         record_enable;

    always @(posedge core_clk) begin
        if (core_reset) begin
            end_pending   <= 1'b0;
            end_hold      <= 108'd0;
            record_page   <= 2'd0;
            record_enable <= 1'b0;
        end else if (core_phase == OFFSET_PHASE) begin
            end_pending   <= frame_clean;
            end_hold      <= end_entry;
            record_page   <= frame_slot[1:0];
            record_enable <= frame_clean;
        end else if (core_phase == LIST_PHASE) begin
            end_pending   <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Record stores
    // -------------------------------------------------------------------------

    // One block RAM store per engine, addressed by rank. An engine's ranks are
    // consecutive from its offset, so head and tail ranks make it a queue, and
    // the head rank gives the link and entry without reading the RAM.

    // A selection reaches the buffer registers one cycle later, so the port is
    // left free two cycles before each fixed entry write (c = 145 and 188).
    wire select_allowed = (core_phase != START_PHASE - 6'd2) && (core_phase != 6'd62);

    wire [NE-1:0]             queue_ready;
    wire [NE-1:0]             queue_parity;
    wire [NE*4-1:0]           queue_entry;
    wire [NE*STORE_WIDTH-1:0] store_data;
    reg  [NE-1:0]             queue_pop;

    genvar link;
    genvar source;
    generate
        for (source = 0; source < NE; source = source + 1) begin : g_store
            // A head is read no earlier than the cycle after its write, so the
            // collision behaviour is free and needs no bypass logic.
            (* ram_style = "block", no_rw_check *)
            reg [STORE_WIDTH-1:0] memory [0:31];
            reg [STORE_WIDTH-1:0] read_data;
            reg [5:0]             head;
            reg [5:0]             tail;

            wire [4:0]  rank = record_rank[5*source +: 5];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [95:0] bits = record[96*source +: 96];
            /* verilator lint_on UNUSEDSIGNAL */

            // The engine number and the zero field are not stored
            always @(posedge core_clk) begin
                if (record_valid[source])
                    memory[rank] <= {bits[92:69], bits[63:0]};
            end

            always @(posedge core_clk)
                read_data <= memory[head[4:0]];

            always @(posedge core_clk) begin
                if (core_reset) begin
                    head <= 6'd0;
                    tail <= 6'd0;
                end else if (core_phase == OFFSET_PHASE) begin
                    head <= (rank_offset[12*source +: 12] > 12'd32) ? 6'd32 : rank_offset[12*source +: 6];
                    tail <= (rank_offset[12*source +: 12] > 12'd32) ? 6'd32 : rank_offset[12*source +: 6];
                end else begin
                    if (record_valid[source])
                        tail <= {1'b0, rank} + 6'd1;
                    if (queue_pop[source])
                        head <= head + 6'd1;
                end
            end

            assign queue_ready[source]                             = (head != tail) & ~head[5];
            assign queue_parity[source]                            = head[0];
            assign queue_entry[4*source +: 4]                      = head[4:1];
            assign store_data[STORE_WIDTH*source +: STORE_WIDTH]   = read_data;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Arbitration
    // -------------------------------------------------------------------------

    // Lowest engine first on each link. The engine with the lowest ready head
    // of a link also holds the lowest waiting rank of that link.
    reg [LINKS-1:0]   link_found;
    reg [LINKS*3-1:0] link_engine;
    integer           port;

    always @(*) begin
        link_found  = {LINKS{1'b0}};
        link_engine = {LINKS*3{1'b0}};
        queue_pop   = {NE{1'b0}};
        for (port = 0; port < LINKS; port = port + 1) begin
            for (engine = NE - 1; engine >= 0; engine = engine - 1) begin
                if (queue_ready[engine] && queue_parity[engine] == port[0]) begin
                    link_found[port]        = select_allowed;
                    link_engine[3*port +: 3] = engine[2:0];
                end
            end
        end
        for (engine = 0; engine < NE; engine = engine + 1)
            queue_pop[engine] = select_allowed & queue_ready[engine]
                              & (link_engine[3*queue_parity[engine] +: 3] == engine[2:0]);
    end

    reg [LINKS-1:0]   read_valid;
    reg [LINKS*3-1:0] read_engine;
    reg [LINKS*4-1:0] read_entry;
    integer           read_port;

    always @(posedge core_clk) begin
        for (read_port = 0; read_port < LINKS; read_port = read_port + 1) begin
            if (core_reset)
                read_valid[read_port] <= 1'b0;
            else
                read_valid[read_port] <= link_found[read_port];
            read_engine[3*read_port +: 3] <= link_engine[3*read_port +: 3];
            read_entry[4*read_port +: 4]  <= queue_entry[4*link_engine[3*read_port +: 3] +: 4];
        end
    end

    // -------------------------------------------------------------------------
    // Walker cycle
    // -------------------------------------------------------------------------

    // Entry i is due in the buffer by walker cycle 19 + floor(7i/2), two core
    // cycles before the transmitter reads it in the latest core phase.
    reg [6:0] walker_cycle;

    always @(posedge core_clk) begin
        if (core_reset)
            walker_cycle <= 7'd127;
        else if (core_phase == START_PHASE - 6'd1)
            walker_cycle <= 7'd0;
        else if (walker_cycle != 7'd127)
            walker_cycle <= walker_cycle + 7'd1;
    end

    // -------------------------------------------------------------------------
    // Write ports
    // -------------------------------------------------------------------------

    reg [LINKS*STORE_WIDTH-1:0] selected;
    reg [LINKS-1:0]             written;
    reg [LINKS*4-1:0]           written_entry;
    reg [LINKS-1:0]             record_aged;
    reg [LINKS-1:0]             buffer_write;
    reg [LINKS*9-1:0]           buffer_address;
    reg [LINKS*108-1:0]         buffer_data;
    integer                     write_port;

    // The write enable starts low, because a start entry written in the
    // first edges would step a page toggle, which no reset clears.
    initial buffer_write = {LINKS{1'b0}};

    always @(*) begin
        for (port = 0; port < LINKS; port = port + 1) begin
            selected[port*STORE_WIDTH +: STORE_WIDTH] = store_data[STORE_WIDTH*read_engine[3*port +: 3] +: STORE_WIDTH];
            record_aged[port] = written[port]
                              & (walker_cycle > 7'd19 + {2'b00, written_entry[4*port +: 4], 1'b0}
                                                      + {3'b000, written_entry[4*port +: 4]}
                                                      + {4'b0000, written_entry[4*port + 1 +: 3]});
        end
    end

    always @(posedge core_clk) begin
        for (write_port = 0; write_port < LINKS; write_port = write_port + 1) begin
            if (core_reset) begin
                buffer_write[write_port]              <= 1'b0;
            end else if (core_phase == START_PHASE - 6'd1) begin
                buffer_write[write_port]              <= frame_clean;
                buffer_address[9*write_port +: 9]     <= {frame_slot[1:0], START_ENTRY};
                buffer_data[108*write_port +: 108]    <= start_entry;
            end else if (core_phase == END_PHASE - 6'd1) begin
                buffer_write[write_port]              <= end_pending & core_slot_valid;
                buffer_address[9*write_port +: 9]     <= {end_hold[99:98], END_ENTRY};
                buffer_data[108*write_port +: 108]    <= end_hold;
            end else begin
                buffer_write[write_port]              <= read_valid[write_port] & record_enable & core_slot_valid;
                written_entry[4*write_port +: 4]      <= read_entry[4*write_port +: 4];
                buffer_address[9*write_port +: 9]     <= {record_page, 3'b000, read_entry[4*write_port +: 4]};
                buffer_data[108*write_port +: 108]    <= {12'd0, read_engine[3*write_port +: 3],
                                                          selected[write_port*STORE_WIDTH + 64 +: 24], 5'd0,
                                                          selected[write_port*STORE_WIDTH +: 64]};
            end
        end
    end

    // -------------------------------------------------------------------------
    // Late record check
    // -------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (core_reset)
            written <= {LINKS{1'b0}};
        else
            written <= read_valid;
    end

    // A record still queued when the next slot sets up its stores is lost.
    // The check starts at the third set-up after a reset. The first meets the
    // reset pointers, and the second those that the first set up from the
    // candidate counts of the first slot after the reset, which rest on bin
    // contents from before the reset (unknown after power-up).
    reg [1:0] setups_done;

    always @(posedge core_clk) begin
        if (core_reset)
            setups_done <= 2'b00;
        else if (core_phase == OFFSET_PHASE)
            setups_done <= {setups_done[0], 1'b1};
    end

    wire stores_left = (core_phase == OFFSET_PHASE) && setups_done[1] && (|queue_ready);

    initial record_late = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset)
            record_late <= 1'b0;
        else
            record_late <= (|record_aged) || stores_left;
    end

    // -------------------------------------------------------------------------
    // Frame buffers
    // -------------------------------------------------------------------------

    assign frame_write         = buffer_write & {LINKS{core_slot_valid}};
    assign frame_write_address = buffer_address;
    assign frame_write_data    = buffer_data;

    // Page write toggles. They have no reset, so that no reset can make an
    // old page look freshly written to the transmitters.
    wire start_written = frame_write[0] && (buffer_address[6:0] == START_ENTRY);

    initial page_toggle = 4'd0;

    always @(posedge core_clk)
        if (start_written)
            page_toggle[buffer_address[8:7]] <= ~page_toggle[buffer_address[8:7]];

    generate
        for (link = 0; link < LINKS; link = link + 1) begin : g_buffer
            merge_frame_buffer u_buffer (
                .write_clk     (core_clk),
                .write_enable  (frame_write[link]),
                .write_address (buffer_address[9*link +: 9]),
                .write_data    (buffer_data[108*link +: 108]),
                .read_clk      (tx_word_clk),
                .read_address  (frame_address[9*link +: 9]),
                .read_data     (frame_data[108*link +: 108])
            );
        end
    endgenerate

endmodule

`default_nettype wire
