// =============================================================================
// ht_walker.v : candidate order and stub list readout
// =============================================================================

`default_nettype none

module ht_walker #(
    parameter integer VARIANT = 0,
    parameter integer ENGINE  = 0
) (
    input  wire                                              clk,
    input  wire                                              reset,
    input  wire [5:0]                                        core_phase,

    // Only bits 63:60 of each mask are read, while the sweep shifts them in.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [64*((VARIANT != 0) ? 24 : 16)-1:0]          masks,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [((VARIANT != 0) ? 24 : 16)-1:0]             nonempty,
    input  wire [4*((VARIANT != 0) ? 11 : 10)*((VARIANT != 0) ? 24 : 16)-1:0] closed_data,
    input  wire [18*((VARIANT != 0) ? 24 : 16)-1:0]          list_data,
    input  wire                                              closed_parity,
    input  wire [11:0]                                       candidate_count,
    input  wire [11:0]                                       rank_offset,

    output wire [8*((VARIANT != 0) ? 24 : 16)-1:0]           node_data,
    output wire [3:0]                                        closed_group_ahead,
    output wire                                              closed_from_node_ahead,
    output reg  [((VARIANT != 0) ? 24 : 16)-1:0]             fetch_select,
    output reg  [9:0]                                        list_address,
    output wire [((VARIANT != 0) ? 24 : 16)-1:0]             list_select,
    output reg                                               record_valid,
    output reg  [4:0]                                        record_rank,
    output reg  [95:0]                                       record,
    output reg                                               readout_late
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer CW          = (VARIANT != 0) ? 3 : 4;
    localparam integer BW          = NL + CW;
    localparam [3:0]   DEPTH       = (VARIANT != 0) ? 4'd7 : 4'd15;
    localparam integer COLUMN_BITS = (NC > 16) ? 5 : 4;
    localparam integer ENTRY_WIDTH = COLUMN_BITS + 6 + NL + 2*CW;

    integer source;

    function [3:0] widen;
        input [CW-1:0] value;
        integer        position;
        begin
            widen = 4'd0;
            for (position = 0; position < CW; position = position + 1)
                widen[position] = value[position];
        end
    endfunction

    function [4:0] widen_column;
        input [COLUMN_BITS-1:0] value;
        integer                 position;
        begin
            widen_column = 5'd0;
            for (position = 0; position < COLUMN_BITS; position = position + 1)
                widen_column[position] = value[position];
        end
    endfunction

    // Group steps written out, so they stay off the carry chains
    function [3:0] minus_one;
        input [3:0] value;
        begin
            minus_one = {value[3] ^ !(value[2] | value[1] | value[0]),
                         value[2] ^ !(value[1] | value[0]),
                         value[1] ^ !value[0], !value[0]};
        end
    endfunction

    function [3:0] plus_one;
        input [3:0] value;
        begin
            plus_one = {value[3] ^ (value[2] & value[1] & value[0]),
                        value[2] ^ (value[1] & value[0]),
                        value[1] ^ value[0], !value[0]};
        end
    endfunction

    // -------------------------------------------------------------------------
    // Schedule
    // -------------------------------------------------------------------------

    wire [3:0] phase_plus_two = {core_phase[3] ^ (core_phase[2] & core_phase[1]),
                                 core_phase[2] ^ core_phase[1], !core_phase[1], core_phase[0]};
    wire [3:0] sweep_row      = (core_phase == 6'd61) ? 4'd0
                              : (core_phase == 6'd62) ? 4'd1 : phase_plus_two;
    wire       capture_clear  = (core_phase == 6'd0);
    wire       order_init     = (core_phase == 6'd16);
    wire       walker_start   = (core_phase == 6'd20);

    // Windows are flags set and cleared on single phases, which keeps the
    // range compares off the carry chains. They cover phases 61 to 15
    // (sweep_load), 1 to 16 (capture), 17 to 57 (order_run) and 21 to 57
    // (walker_run). Rows 0 to 3 and 4 to 7 are swept a second time at
    // phases 14 and 15, so that a phase restart at 61 or 62 still leaves
    // every bin of the closed buffer swept before its next fill.
    reg sweep_load;
    reg capture;
    reg order_run;
    reg walker_run;

    wire walker_run_next = walker_start || (walker_run && core_phase != 6'd57);

    // Kept, like every flag that has copies of the stop decision below
    (* keep *)
    always @(posedge clk) begin
        sweep_load <= (core_phase == 6'd60) || (sweep_load && core_phase != 6'd15);
        capture    <= capture_clear || (capture && core_phase != 6'd16);
        order_run  <= order_init || (order_run && core_phase != 6'd57);
        walker_run <= walker_run_next;
    end

    // =========================================================================
    // Candidate words
    // =========================================================================

    // The sweep shifts row group i of every mask into bits 63:60 during
    // phase i + 1. Each nonempty group is kept as a list node {i, word} at
    // address one above the group before it (address 0 for the first group),
    // so a node read at g + 1 returns the next nonempty group after g. tail
    // ends one above the last nonempty group of the column.
    //
    // The node holds i rather than i + 1, which keeps the decrement off the
    // path from the node read to the closed rows of the columns.
    wire [3:0]      capture_group = minus_one(core_phase[3:0]);
    wire [4*NC-1:0] node_tails;
    wire [3:0]      node_read;

    genvar column;

    generate
        for (column = 0; column < NC; column = column + 1) begin : g_words
            wire [3:0] word  = masks[64*column + 60 +: 4];
            wire       found = capture && (|word);

            reg [7:0] nodes [0:15];
            reg [3:0] tail;

            // Nodes start as group 15 with an empty word, as a zeroed node
            // read when it held i + 1. A slot cut short by a phase restart
            // can read a node it did not write.
            integer address;

            initial begin
                for (address = 0; address < 16; address = address + 1)
                    nodes[address] = 8'hF0;
            end

            always @(posedge clk) begin
                if (found)
                    nodes[tail] <= {capture_group, word};
                if (capture_clear)
                    tail <= 4'd0;
                else if (found)
                    tail <= core_phase[3:0];
            end

            assign node_data[8*column +: 8]  = nodes[node_read];
            assign node_tails[4*column +: 4] = tail;
        end
    endgenerate

    // =========================================================================
    // Candidate order
    // =========================================================================

    // ---- column scan ----
    reg  [NC-1:0] pending;
    reg  [NC-1:0] next_select;
    reg           next_present;

    // One lowest-bit search serves the start and every later column.
    wire [NC-1:0] pending_after = order_init ? nonempty : pending & ~next_select;
    wire [NC-1:0] after_lowest  = pending_after & (~pending_after + 1'b1);

    // ---- current group ----
    // entry_word holds the rows not yet emitted. Once it is empty the entry
    // still names the node that follows it, so the next group is read
    // without a gap. The column and address of that node are registered
    // when the node is emitted to keep the list read off the select logic.
    // An emit from the entry leaves them as they are.
    reg  [NC-1:0] entry_select;
    reg  [3:0]    entry_group;
    reg  [3:0]    entry_word;
    reg           entry_last;
    reg  [NC-1:0] successor_select;
    reg  [3:0]    successor_address;

    assign node_read = successor_address;

    reg [7:0] node;
    reg [3:0] node_tail;

    always @(*) begin
        node      = 8'd0;
        node_tail = 4'd0;
        for (source = 0; source < NC; source = source + 1) begin
            node      = node      | (node_data[8*source +: 8]  & {8{successor_select[source]}});
            node_tail = node_tail | (node_tails[4*source +: 4] & {4{successor_select[source]}});
        end
    end

    wire successor_present = !entry_last || next_present;
    wire successor_last    = (node[7:4] == minus_one(node_tail));

    // ---- emit ----
    wire          use_entry      = (entry_word != 4'd0);
    wire [NC-1:0] source_select  = use_entry ? entry_select : successor_select;
    wire [3:0]    source_group   = use_entry ? entry_group  : node[7:4];
    wire [3:0]    source_word    = use_entry ? entry_word   : node[3:0];
    wire          source_last    = use_entry ? entry_last   : successor_last;
    wire          source_present = use_entry || successor_present;

    // Lowest row of the word and the rows after it
    wire [1:0] source_bit   = {!source_word[0] && !source_word[1] && (source_word[2] || source_word[3]),
                               !source_word[0] && (source_word[1] || (!source_word[2] && source_word[3]))};
    wire [3:0] source_rest  = {source_word[3] && (source_word[2] || source_word[1] || source_word[0]),
                               source_word[2] && (source_word[1] || source_word[0]),
                               source_word[1] && source_word[0], 1'b0};

    // A candidate reaches the queue head three cycles after it is emitted,
    // so eight in flight cover a walker that takes one every cycle. The
    // limit is tested on bit 3 to keep it off a carry chain.
    reg  [3:0] queued;
    wire       emit     = order_run && source_present && !queued[3];
    wire       new_head = emit && !use_entry && entry_last;

    always @(posedge clk) begin
        if (order_init) begin
            pending      <= pending_after;
            next_select  <= after_lowest;
            next_present <= |pending_after;
            entry_word        <= 4'd0;
            entry_last        <= 1'b1;
            successor_select  <= after_lowest;
        end else if (emit) begin
            entry_select      <= source_select;
            entry_group       <= source_group;
            entry_word        <= source_rest;
            entry_last        <= source_last;
            if (!use_entry)
                successor_select <= !successor_last ? successor_select : new_head ? after_lowest : next_select;
            if (new_head) begin
                pending      <= pending_after;
                next_select  <= after_lowest;
                next_present <= |pending_after;
            end
        end
    end

    always @(posedge clk) begin
        if (order_init)
            successor_address <= 4'd0;
        else if (emit && !use_entry)
            successor_address <= successor_last ? 4'd0 : plus_one(node[7:4]);
    end

    // -------------------------------------------------------------------------
    // Bin fetch
    // -------------------------------------------------------------------------

    // Row R - 1 is in bank 3 of the group below when R is a multiple of 4.
    // Every column keeps its closed bins during the sweep, and only the
    // fetched column afterwards.
    reg          fetch_valid;
    reg [5:0]    fetch_row;

    // Every column registers its closed row itself, from its own node on an
    // emit from a node, which keeps the node OR and the route across the
    // engine off the bin RAM address. Only the fetched column uses its row,
    // so the others may load theirs. An emit from the entry repeats the
    // group of its node.
    assign closed_group_ahead     = sweep_load ? sweep_row : entry_group;
    assign closed_from_node_ahead = !sweep_load && !use_entry;

    always @(posedge clk) begin
        fetch_valid  <= emit && !reset;
        fetch_select <= sweep_load ? {NC{1'b1}} : source_select;
        fetch_row    <= {source_group, source_bit};
    end

    // ---- column read ----
    reg          read_valid;
    reg [NC-1:0] read_select;
    reg [5:0]    read_bin_row;

    always @(posedge clk) begin
        read_valid   <= fetch_valid && !reset;
        read_select  <= fetch_select;
        read_bin_row <= fetch_row;
    end

    // ---- column select ----
    // Columns not fetched hold zero, so an OR selects the fetched one.
    reg [4*BW-1:0] fetched;
    reg [COLUMN_BITS-1:0] read_bin_column;

    always @(*) begin
        fetched         = {4*BW{1'b0}};
        read_bin_column = {COLUMN_BITS{1'b0}};
        for (source = 0; source < NC; source = source + 1) begin
            fetched         = fetched | closed_data[4*BW*source +: 4*BW];
            read_bin_column = read_bin_column | (read_select[source] ? source[COLUMN_BITS-1:0]
                                                                      : {COLUMN_BITS{1'b0}});
        end
    end

    wire [1:0]    bank_row    = read_bin_row[1:0];
    wire [1:0]    bank_below  = read_bin_row[1:0] - 2'd1;
    wire [BW-1:0] bin_row     = fetched[BW*bank_row +: BW];
    wire [CW-1:0] bin_below   = fetched[BW*bank_below +: CW];
    wire [CW-1:0] count_below = (read_bin_row == 6'd0) ? {CW{1'b0}} : bin_below;

    // Entries keep the narrow column number and counts of the variant.
    wire [ENTRY_WIDTH-1:0] new_entry = {read_bin_column, read_bin_row, bin_row, count_below};

    // -------------------------------------------------------------------------
    // Candidate queue
    // -------------------------------------------------------------------------

    reg [ENTRY_WIDTH-1:0] queue [0:15];
    reg [3:0]             queue_write;
    reg [3:0]             queue_read;

    always @(posedge clk) begin
        if (read_valid)
            queue[queue_write] <= new_entry;
    end

    wire                   head_valid = (queue_write != queue_read);
    wire [ENTRY_WIDTH-1:0] head       = queue[queue_read];

    wire [4:0]    head_column = widen_column(head[ENTRY_WIDTH-1 -: COLUMN_BITS]);
    wire [5:0]    head_row    = head[2*CW+NL +: 6];
    wire [NL-1:0] head_map    = head[2*CW +: NL];
    wire [3:0]    head_count  = widen(head[CW +: CW]);
    wire [3:0]    head_below  = widen(head[0 +: CW]);
    wire [3:0]    head_pairs  = {1'b0, head_count[3:1]} + {3'd0, head_count[0]};
    wire [3:0]    below_pairs = {1'b0, head_below[3:1]} + {3'd0, head_below[0]};
    wire [2:0]    head_last   = head_pairs[2:0] - 3'd1;

    // ---- pair counts as flags ----
    // Decoded from the counts, because compares of the sums would each
    // take a carry chain.
    wire head_row_empty   = (head_count == 4'd0);
    wire head_below_empty = (head_below == 4'd0);
    wire head_row_one     = (head_count[3:2] == 2'd0) && (head_count[1] ^ head_count[0]);
    wire head_below_one   = (head_below[3:2] == 2'd0) && (head_below[1] ^ head_below[0]);
    wire head_row_more    = head_count[3] || head_count[2] || (head_count[1] && head_count[0]);

    wire [5:0]    head_lower  = head_row - 6'd1;
    wire [5:0]    head_first  = head_row_empty ? head_lower : head_row;

    reg [NC-1:0] head_select;

    always @(*) begin
        for (source = 0; source < NC; source = source + 1)
            head_select[source] = (head_column == source[4:0]);
    end

    // =========================================================================
    // Walker
    // =========================================================================

    // ---- rank window ----
    wire [5:0] offset_clamped = (|rank_offset[11:5]) ? 6'd32 : rank_offset[5:0];
    wire [5:0] rank_room      = 6'd32 - offset_clamped;
    wire       count_small    = (candidate_count[11:6] == 6'd0) && (candidate_count[5:0] < rank_room);
    wire [5:0] walk_total     = count_small ? candidate_count[5:0] : rank_room;

    // ---- read deadline ----
    // A read in the next cycle is allowed while the core phase is below
    // DL(k) + 19. The first term of DL(k) comes from a table, values past
    // phase 57 are held at 63. The second term, 56 - rest(k) - phase, is the
    // room counter.
    function [5:0] pair_limit;
        input [3:0] half;
        begin
            case (half)
                4'd0:    pair_limit = 6'd30;
                4'd1:    pair_limit = 6'd33;
                4'd2:    pair_limit = 6'd37;
                4'd3:    pair_limit = 6'd40;
                4'd4:    pair_limit = 6'd44;
                4'd5:    pair_limit = 6'd47;
                4'd6:    pair_limit = 6'd51;
                4'd7:    pair_limit = 6'd54;
                4'd8:    pair_limit = 6'd58;
                4'd9:    pair_limit = 6'd61;
                default: pair_limit = 6'd63;
            endcase
        end
    endfunction

    // The same for rank k + 1, as a table of k
    function [5:0] pair_limit_after;
        input [4:0] rank_value;
        integer     entry;
        begin
            pair_limit_after = 6'd63;
            for (entry = 0; entry < 31; entry = entry + 1)
                if (rank_value == entry[4:0])
                    pair_limit_after = pair_limit(entry[4:1] + {3'd0, entry[0]});
        end
    endfunction

    // -------------------------------------------------------------------------
    // Current candidate
    // -------------------------------------------------------------------------

    reg          current_valid;
    reg          current_fetch;
    reg [NC-1:0] current_select;
    reg [4:0]    current_column;
    reg [5:0]    current_row;
    reg [5:0]    current_lower;
    reg [NL-1:0] current_map;
    reg [3:0]    current_count;
    reg [3:0]    current_below;
    reg [2:0]    last_pair;
    reg [4:0]    rank;
    reg [5:0]    left;
    reg          allowed;
    reg          fetch_stop;
    reg          first_fetch;
    reg          walk_nonzero;

    reg signed [6:0] room;

    // ---- read of this cycle ----
    reg [17:0] read_word;
    reg [3:0]  row_left;
    reg [3:0]  below_left;
    reg        read_in_row;
    reg        read_second;
    reg        read_last;
    reg [3:0]  collected;
    reg        collected_six;
    reg        collected_seven;
    reg [63:0] indices;

    // ---- list read issued now ----
    reg        issue_in_row;
    reg [5:0]  issue_row;
    reg [2:0]  issue_pair;

    wire current_full = (current_count == DEPTH) || (current_below == DEPTH);

    // Two pairs left in the lists together. Neither count wraps, because a
    // read with one pair left is always the last.
    wire two_left = (row_left == 4'd2 && below_left == 4'd0) || (row_left == 4'd1 && below_left == 4'd1)
                 || (row_left == 4'd0 && below_left == 4'd2);

    wire       bin_first   = read_in_row || read_word[8];
    wire       bin_second  = read_second && (read_in_row || read_word[17]);
    wire [3:0] count_one   = collected + {3'd0, bin_first};
    wire       take_second = bin_second && (count_one != 4'd8);
    wire       misfit      = bin_second && collected_seven && bin_first;
    wire [3:0] count_two   = count_one + {3'd0, take_second};

    // ---- stop ----
    // Factored so that the two flags of the list word, which arrive late,
    // enter only the last two terms. With six or seven indices collected,
    // a read can complete eight. The flags are given in the order
    // {walker_run, current_valid, current_fetch, fetch_stop, read_last,
    // allowed, read_in_row, read_second, collected_six, collected_seven,
    // read_word[17], read_word[8]}.
    function stop_of;
        input [11:0] flags;
        reg running, valid, fetching, fetch_end, last, allow, in_row, second;
        reg six, seven, second_full, first_full, near_eight, early, on_data, full;
        begin
            {running, valid, fetching, fetch_end, last, allow, in_row, second,
             six, seven, second_full, first_full} = flags;
            near_eight = seven || (six && second);
            early      = running && valid
                      && (fetching ? fetch_end : (last || !allow || (in_row && near_eight)));
            on_data    = running && valid && !fetching && near_eight;
            full       = seven ? (first_full || (second && second_full)) : (first_full && second_full);
            stop_of    = early || (on_data && full);
        end
    endfunction

    // The stop decides the list read, the index slots and the record, and
    // the rest of the walker state, three groups that synthesis and the
    // placer would otherwise gather on one wide net across the engine. Each
    // group takes its decision from its own copy of the flags (below), so
    // that the route across the engine lies between flops. The copies take
    // the same next values as the flags, so the three decisions are equal
    // in every cycle and the walker keeps its timing. The two flags of the
    // list word are not copied: their flops end the list read's OR across
    // the columns, which has no time for more loads.
    localparam integer COPY_LIST  = 0;
    localparam integer COPY_SLOTS = 1;
    localparam integer COPY_STATE = 2;

    wire [9:0]      flags_next;
    reg  [3*10-1:0] flags_copy;

    wire stop_list  = stop_of({flags_copy[10*COPY_LIST  +: 10], read_word[17], read_word[8]});
    wire stop_slots = stop_of({flags_copy[10*COPY_SLOTS +: 10], read_word[17], read_word[8]});
    wire stop       = stop_of({flags_copy[10*COPY_STATE +: 10], read_word[17], read_word[8]});

    wire       record_trunc = current_full
                         || (current_fetch ? (row_left != 4'd0 || below_left != 4'd0)
                                           : (misfit || !read_last));
    wire [3:0] record_count = current_fetch ? 4'd0 : count_two;

    // ---- index slots ----
    // A read fills slot collected and, with a second index, the slot after
    // it. The two differ in parity, so every slot picks from one of two
    // shared bytes and each index bit is a single LUT.
    wire       slot_write  = walker_run && current_valid && !current_fetch;
    wire [7:0] first_index = bin_first ? read_word[7:0] : read_word[16:9];
    wire [7:0] even_index  = collected[0] ? read_word[16:9] : first_index;
    wire [7:0] odd_index   = collected[0] ? first_index : read_word[16:9];

    reg [63:0] indices_next;
    integer    slot;

    always @(*) begin
        indices_next = indices;
        for (slot = 0; slot < 8; slot = slot + 1)
            if (slot_write && ((bin_first && collected == slot[3:0])
                           || (take_second && count_one == slot[3:0])))
                indices_next[63 - 8*slot -: 8] = slot[0] ? odd_index : even_index;
    end

    // ---- next candidate ----
    wire pop_next    = walker_start || stop;
    wire next_wanted = walker_start || (left != 6'd0);
    wire next_loaded = next_wanted && head_valid;
    wire take_head   = pop_next && next_loaded;

    wire [5:0] limit_now   = pair_limit(rank[4:1]);
    wire [5:0] limit_next  = pair_limit_after(rank);
    wire       room_left   = !room[6];

    // One decrement serves the pop and the read cycles. pop_next only
    // selects its result, which keeps it off the carry chain.
    wire signed [6:0] room_down = room - 7'sd1;
    wire       allow_now   = (core_phase < limit_now)  && room_left && (room[5:0] != 6'd0);
    wire       allow_next  = (core_phase < limit_next) && room_left;
    wire       pop_allowed = walker_start || allow_next;

    always @(posedge clk) begin
        if (reset || order_init) begin
            queue_write <= 4'd0;
            queue_read  <= 4'd0;
            queued      <= 4'd0;
        end else begin
            if (read_valid)
                queue_write <= queue_write + 4'd1;
            if (take_head)
                queue_read  <= queue_read + 4'd1;
            queued <= queued + {3'd0, emit} - {3'd0, take_head};
        end
    end

    // ---- list read, two cycles ahead of its use ----
    wire pop_list = walker_start || stop_list;

    always @(*) begin
        if (pop_list)
            list_address = {closed_parity, head_first, 3'd0};
        else
            list_address = {closed_parity, issue_row, issue_pair};
    end

    // The list output of every other column is reset in the same edge.
    reg [17:0] list_word;

    assign list_select = pop_list ? head_select : current_select;

    always @(*) begin
        list_word = 18'd0;
        for (source = 0; source < NC; source = source + 1)
            list_word = list_word | list_data[18*source +: 18];
    end

    (* keep *)
    always @(posedge clk) begin
        read_word <= list_word;
    end

    // ---- stop flags, next values ----
    // Computed once, and taken by the walker's flags and their copies.
    reg current_valid_next;
    reg current_fetch_next;
    reg fetch_stop_next;
    reg read_last_next;
    reg allowed_next;
    reg read_in_row_next;
    reg read_second_next;
    reg collected_six_next;
    reg collected_seven_next;

    always @(*) begin
        current_valid_next   = current_valid;
        current_fetch_next   = current_fetch;
        fetch_stop_next      = fetch_stop;
        read_last_next       = read_last;
        allowed_next         = allowed;
        read_in_row_next     = read_in_row;
        read_second_next     = read_second;
        collected_six_next   = collected_six;
        collected_seven_next = collected_seven;

        if (reset) begin
            current_valid_next = 1'b0;
        end else if (pop_next) begin
            current_valid_next   = next_loaded && (!walker_start || walk_total != 6'd0);
            current_fetch_next   = 1'b1;
            allowed_next         = pop_allowed;
            fetch_stop_next      = !pop_allowed || (head_row_empty && head_below_empty);
            read_in_row_next     = !head_row_empty;
            read_second_next     = head_row_empty ? (|head_below[3:1]) : (|head_count[3:1]);
            read_last_next       = (head_row_one && head_below_empty) || (head_row_empty && head_below_one);
            collected_six_next   = 1'b0;
            collected_seven_next = 1'b0;
        end else if (walker_run && current_valid) begin
            current_fetch_next   = 1'b0;
            allowed_next         = allow_now;
            if (!current_fetch) begin
                read_in_row_next = |row_left[3:1];
                read_second_next = (|row_left[3:1]) ? !(row_left == 4'd2 && current_count[0])
                                                    : !(two_left && current_below[0]);
                read_last_next   = two_left;
            end
            collected_six_next   = !current_fetch && (count_two == 4'd6);
            collected_seven_next = !current_fetch && (count_two == 4'd7);
        end else if (!walker_run) begin
            current_valid_next = 1'b0;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        current_valid   <= current_valid_next;
        current_fetch   <= current_fetch_next;
        fetch_stop      <= fetch_stop_next;
        read_last       <= read_last_next;
        allowed         <= allowed_next;
        read_in_row     <= read_in_row_next;
        read_second     <= read_second_next;
        collected_six   <= collected_six_next;
        collected_seven <= collected_seven_next;
    end

    assign flags_next = {walker_run_next, current_valid_next, current_fetch_next, fetch_stop_next,
                         read_last_next, allowed_next, read_in_row_next, read_second_next,
                         collected_six_next, collected_seven_next};

    // The keep on each process, and on the processes of the flags, stops
    // synthesis from merging the copies into each other or into the flags
    // (slot_copy.v).
    genvar copy;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : g_flags
            (* keep *)
            always @(posedge clk)
                flags_copy[10*copy +: 10] <= flags_next;
        end
    endgenerate

    // ---- list read state ----
    always @(posedge clk) begin
        if (!reset) begin
            if (pop_list) begin
                current_select  <= head_select;
                current_lower   <= head_lower;
                last_pair       <= head_last;
                issue_in_row    <= head_row_more;
                issue_row       <= head_row_more ? head_row : head_lower;
                issue_pair      <= head_row_one ? 3'd0 : 3'd1;
            end else if (flags_copy[10*COPY_LIST + 9] && flags_copy[10*COPY_LIST + 8]) begin
                if (issue_in_row && (issue_pair == last_pair)) begin
                    issue_in_row <= 1'b0;
                    issue_row    <= current_lower;
                    issue_pair   <= 3'd0;
                end else begin
                    issue_pair   <= issue_pair + 3'd1;
                end
            end
        end
    end

    // ---- index slots ----
    wire pop_slots = walker_start || stop_slots;

    always @(posedge clk) begin
        if (!reset) begin
            if (pop_slots)
                indices <= {64{1'b1}};
            else if (flags_copy[10*COPY_SLOTS + 9] && flags_copy[10*COPY_SLOTS + 8])
                indices <= indices_next;
        end
    end

    // ---- walker state ----
    initial readout_late = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            first_fetch   <= 1'b0;
            readout_late  <= 1'b0;
        end else begin
            first_fetch  <= walker_start;
            readout_late <= 1'b0;
            if (walker_start)
                walk_nonzero <= (walk_total != 6'd0);

            // Every candidate bin holds a list entry in row R or R - 1, so
            // the first candidate can never stop at its fetch.
            if (first_fetch && ((!current_valid && walk_nonzero) || stop))
                readout_late <= 1'b1;

            if (pop_next) begin
                current_column  <= head_column;
                current_row     <= head_row;
                current_map     <= head_map;
                current_count   <= head_count;
                current_below   <= head_below;
                rank            <= walker_start ? rank_offset[4:0] : rank + 5'd1;
                left            <= walker_start ? walk_total - 6'd1 : left - {5'd0, next_loaded};
                room            <= walker_start ? 7'sd36 - $signed({1'b0, walk_total})
                                 : next_loaded  ? room : room_down;
                row_left        <= head_pairs;
                below_left      <= below_pairs;
                collected       <= 4'd0;
                if (stop && next_wanted && !head_valid)
                    readout_late <= 1'b1;
            end else if (walker_run && current_valid) begin
                room          <= room_down;

                if (!current_fetch) begin
                    row_left    <= (row_left != 4'd0) ? row_left - 4'd1 : 4'd0;
                    if (row_left == 4'd0)
                        below_left <= below_left - 4'd1;
                end

                collected       <= current_fetch ? 4'd0 : count_two;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Record
    // -------------------------------------------------------------------------

    wire [7:0]       record_map = {{(8-NL){1'b0}}, current_map};
    localparam [2:0] ENGINE_ID  = ENGINE[2:0];

    // The record loads in every cycle and is read only with record_valid,
    // which keeps the stop off the enables of its 101 flops.
    always @(posedge clk) begin
        record_valid <= stop_slots && !reset;
        record_rank  <= rank;
        record       <= {ENGINE_ID, current_column, current_row, record_map,
                         record_count, record_trunc, 5'd0, indices_next};
    end

endmodule

`default_nettype wire
