// =============================================================================
// ht_engine.v : eta engine, queues, Hough columns, readout
// =============================================================================

`default_nettype none

module ht_engine #(
    parameter integer VARIANT = 0,
    parameter integer ENGINE  = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [5:0]   core_phase,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   core_slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         core_slot_valid,
    input  wire [3:0]   threshold,
    input  wire         enable,

    input  wire [5:0]   stub_write,
    input  wire [215:0] stub_data,
    input  wire [23:0]  stub_bend,

    input  wire         bend_enable,
    input  wire         bend_bank,
    input  wire [87:0]  bend_boundaries,
    input  wire         bend_table_write,
    input  wire [8:0]   bend_table_address,
    input  wire [10:0]  bend_table_data,

    output wire [11:0]  candidate_count,
    input  wire [11:0]  rank_offset,
    output wire         record_valid,
    output wire [4:0]   record_rank,
    output wire [95:0]  record,
    output reg  [7:0]   drop_list,
    output reg  [7:0]   drop_bend,

    output reg          queue_overrun,
    output wire         readout_late
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer BW         = NL + ((VARIANT != 0) ? 3 : 4);
    localparam integer GW         = (VARIANT != 0) ? 1 : 2;
    localparam integer C1_REDUCED = (VARIANT != 0) ? 53 : 159;
    localparam integer BASE_SHIFT = (VARIANT != 0) ? 8 : 9;
    localparam integer GROUPS     = NC / 4;

    // Window switch one cycle ahead of the first take at c = 58
    localparam [5:0] SWITCH_PHASE = 6'd56;
    localparam [5:0] EPOCH_PHASE  = 6'd61;
    localparam [5:0] DROP_PHASE   = 6'd62;

    // =========================================================================
    // Link queues
    // =========================================================================

    // The router writes every link of one word position in the same cycle, so
    // the six queues share one row pointer, and a row taken in link order
    // gives (position, link) order without comparing queue heads. A link
    // without a stub in the row leaves a don't-care entry.
    wire [5:0] parity_bits = {stub_data[215], stub_data[179], stub_data[143],
                              stub_data[107], stub_data[71],  stub_data[35]};
    wire       row_in      = |stub_write;

    reg  [8:0] row_write;
    reg  [8:0] row_read;
    reg  [8:0] head_row;
    wire       use_head;
    wire [8:0] head_address = use_head ? row_read : head_row;

    wire [215:0] head_data;
    wire [23:0]  head_bend;
    reg  [5:0]   take;

    genvar link;

    generate
        for (link = 0; link < 6; link = link + 1) begin : g_queue
            engine_queue #(
                .WIDTH      (36),
                .DEPTH_BITS (9)
            ) u_queue (
                .clk               (clk),
                .write             (row_in),
                .write_address     (row_write),
                .write_data        (stub_data[36*link +: 36]),
                .side_write_data   (stub_bend[4*link +: 4]),
                .read_address      (head_address),
                .read_data         (head_data[36*link +: 36]),
                .side_read_address (head_row[5:0]),
                .side_read_data    (head_bend[4*link +: 4])
            );
        end
    endgenerate

    // ---- row masks ----
    reg  [6:0] rows [0:63];

    always @(posedge clk) begin
        if (row_in)
            rows[row_write[5:0]] <= {|(stub_write & parity_bits), stub_write};
    end

    wire       row_present = (row_write != row_read);
    wire [6:0] row_head    = rows[row_read[5:0]];
    wire       row_full    = row_in && (row_write[5:0] + 6'd1 == row_read[5:0]);

    // -------------------------------------------------------------------------
    // Take
    // -------------------------------------------------------------------------

    reg       window_parity;
    reg       window_open;
    reg       flushing;
    reg [8:0] flush_limit;
    reg [5:0] remaining;

    wire head_current = row_present && (row_head[6] == window_parity);
    wire head_stale   = row_present && (!core_slot_valid
                     || (flushing && row_read != flush_limit && !head_current));

    assign use_head = core_slot_valid && window_open && (remaining == 6'd0) && head_current;

    wire [5:0] choice         = !core_slot_valid ? 6'd0
                              : (remaining != 6'd0) ? remaining
                              : use_head ? row_head[5:0] : 6'd0;
    wire [5:0] lowest         = choice & (~choice + 6'd1);
    wire [5:0] remaining_next = choice & ~lowest;

    always @(posedge clk) begin
        head_row <= head_address;
    end

    // Start values at the reset values. The reset is synchronous, so
    // without them the first edges could start a line into the bins or
    // raise the flag.
    initial begin
        take          = 6'd0;
        queue_overrun = 1'b0;
    end

    always @(posedge clk) begin
        if (reset) begin
            take          <= 6'd0;
            row_write     <= 9'd0;
            row_read      <= 9'd0;
            remaining     <= 6'd0;
            window_parity <= 1'b0;
            window_open   <= 1'b0;
            flushing      <= 1'b0;
            flush_limit   <= 9'd0;
            queue_overrun <= 1'b0;
        end else begin
            take          <= lowest;
            queue_overrun <= 1'b0;

            if (row_in)
                row_write <= row_write + 9'd1;
            if (use_head || head_stale)
                row_read <= row_read + 9'd1;

            // Stubs of the closing slot still queued here are discarded and
            // flagged, so that they cannot block the next slot. A window opens
            // only on a valid slot, because after a reset or a lost reference
            // window_parity can match the first valid slot, whose stubs would
            // then be taken before their window.
            if (core_phase == SWITCH_PHASE) begin
                window_parity <= core_slot[0];
                window_open   <= core_slot_valid;
                flushing      <= 1'b1;
                flush_limit   <= row_write + {8'd0, row_in};
                remaining     <= 6'd0;
                if (remaining_next != 6'd0)
                    queue_overrun <= 1'b1;
            end else begin
                remaining <= remaining_next;
                if (!row_present || row_read == flush_limit || head_current)
                    flushing <= 1'b0;
            end

            if ((head_stale && core_slot_valid) || row_full)
                queue_overrun <= 1'b1;
        end
    end

    // =========================================================================
    // Stub pipeline
    // =========================================================================

    // ---- taken entry ----
    reg        taken_valid;
    reg [34:0] taken_entry;
    reg [3:0]  taken_bend;
    reg [2:0]  taken_link;

    initial taken_valid = 1'b0;

    reg [34:0] take_data;
    reg [3:0]  take_bend;
    reg [2:0]  take_link;
    integer    index;

    always @(*) begin
        take_data = 35'd0;
        take_bend = 4'd0;
        take_link = 3'd0;
        for (index = 0; index < 6; index = index + 1) begin
            take_data = take_data | (head_data[36*index +: 35] & {35{take[index]}});
            take_bend = take_bend | (head_bend[4*index +: 4] & {4{take[index]}});
            take_link = take_link | (take[index] ? index[2:0] : 3'd0);
        end
    end

    always @(posedge clk) begin
        taken_valid <= |take;
        taken_entry <= take_data;
        taken_bend  <= take_bend;
        taken_link  <= take_link;
    end

    wire [5:0]         taken_position = taken_entry[34:29];
    wire signed [10:0] taken_radius   = taken_entry[28:18];
    wire signed [14:0] taken_phi      = taken_entry[17:3];
    wire [2:0]         taken_layer    = taken_entry[2:0];

    // ---- edge base and index ----
    // Row offset of 32 folded in as phi + 8192 before the scaling.
    wire signed [15:0] phi_offset = {taken_phi[14], taken_phi} + 16'sd8192;

    reg                 line_valid_1;
    reg [15:0]          base;
    reg                 positive_1;
    reg [2:0]           layer_1;
    reg [7:0]           index_1;

    initial line_valid_1 = 1'b0;

    always @(posedge clk) begin
        line_valid_1 <= taken_valid;
        base         <= phi_offset;
        positive_1   <= !taken_radius[10] && (taken_radius != 11'sd0);
        layer_1      <= taken_layer;
        index_1      <= {taken_link, 5'd0} + {4'd0, taken_link, 1'b0} + {2'd0, taken_position};
    end

    reg          line_valid_2;
    reg          positive_2;
    reg [NL-1:0] layer_ahead;
    reg [7:0]    index_2;

    initial line_valid_2 = 1'b0;

    always @(posedge clk) begin
        line_valid_2 <= line_valid_1;
        positive_2   <= positive_1;
        layer_ahead  <= {{(NL-1){1'b0}}, 1'b1} << layer_1;
        index_2      <= index_1;
    end

    // ---- right edge of the last column ----
    // Negated factor and a plain sum, as in the columns
    localparam integer       END_PRODUCT = -((NC / 2) * C1_REDUCED);
    localparam signed [17:0] END_FACTOR  = END_PRODUCT[17:0];

    wire signed [17:0] radius_wide = {{7{taken_radius[10]}}, taken_radius};
    reg  [15:0]        end_product;
    reg                end_round;
    reg  [7:0]         end_row;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] end_full  = radius_wide * END_FACTOR;
    wire [16:0]        end_value = {base, 1'b0} + {end_product, end_round};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        end_product <= end_full[BASE_SHIFT +: 16];
        end_round   <= |end_full[BASE_SHIFT-1:0];
        end_row     <= end_value[16:9];
    end

    // ---- bend window ----
    wire [5*GROUPS-1:0] window_low;
    wire [5*GROUPS-1:0] window_high;
    wire                window_empty;

    bend_window #(
        .VARIANT (VARIANT),
        .COPIES  (GROUPS)
    ) u_bend (
        .clk                (clk),
        .core_phase         (core_phase),
        .bend_enable        (bend_enable),
        .bend_bank          (bend_bank),
        .bend_boundaries    (bend_boundaries),
        .bend_table_write   (bend_table_write),
        .bend_table_address (bend_table_address),
        .bend_table_data    (bend_table_data),
        .stub_radius        (taken_radius),
        .stub_layer         (taken_layer),
        .stub_bend          (taken_bend),
        .window_low         (window_low),
        .window_high        (window_high),
        .window_empty       (window_empty)
    );

    // =========================================================================
    // Slot schedule
    // =========================================================================

    reg       fill_parity;
    reg       sweep_read;
    reg       sweep_shift;
    reg       sweep_first;

    initial sweep_read = 1'b0;

    // Shift and first-group flags leave reset high, as after phase 62, so the
    // masks take zeros through the reset and the first sweep shifts 16 times.
    // Reset low, that sweep missed its first shift and kept the nonempty
    // bits and one mask group from before the reset.
    always @(posedge clk) begin
        if (reset) begin
            sweep_read  <= 1'b0;
            sweep_shift <= 1'b1;
            sweep_first <= 1'b1;
        end else begin
            sweep_read  <= (core_phase >= 6'd61) || (core_phase <= 6'd15);
            sweep_shift <= (core_phase == 6'd62) || (core_phase <= 6'd14);
            sweep_first <= (core_phase == 6'd62);
        end
    end

    // ---- sweep in step ----
    // A sweep finds no candidate unless the slot before it began at a wrap
    // from phase 62 and ran to phase 61 without a reset. After a core reset
    // or a phase restart the buffer it reads was filled out of step, and its
    // walk would overrun the restarted schedule.
    reg last_phase;
    reg slot_in_step;
    reg sweep_in_step;

    always @(posedge clk) begin
        last_phase <= (core_phase == 6'd62);

        if (reset) begin
            slot_in_step  <= 1'b0;
            sweep_in_step <= 1'b0;
        end else if (core_phase == 6'd0) begin
            slot_in_step  <= last_phase;
        end else if (core_phase == 6'd61) begin
            sweep_in_step <= slot_in_step;
        end
    end

    wire walk_late;

    // ---- sweep settings ----
    // Sampled once a slot with sweep_in_step, because a register write
    // during the sweep would otherwise split the rows between two values.
    reg [3:0] sweep_threshold_room;
    reg       sweep_enable;

    always @(posedge clk) begin
        if (core_phase == 6'd61) begin
            sweep_threshold_room <= (threshold == 4'd0) ? 4'd15 : 4'd0 - threshold;
            sweep_enable         <= enable;
        end
    end

    // Registered in every column
    wire [3:0] threshold_room_ahead = sweep_threshold_room;
    wire       enable_ahead         = sweep_enable && sweep_in_step && !reset;

    // ---- buffer generations ----
    // Not reset, because the bins in distributed RAM keep their generation
    // through a core reset and the counters must stay in step with them.
    // The core phase is held at 0 in reset, so no switch happens there.
    reg            fill_parity_ahead;
    reg [2*GW-1:0] generation_ahead;
    reg [2*GW-1:0] write_generation_ahead;

    initial begin
        fill_parity_ahead      = 1'b0;
        generation_ahead       = {2*GW{1'b0}};
        write_generation_ahead = {2*GW{1'b0}};
        fill_parity            = 1'b0;
    end

    // The buffer that starts to fill steps its generation. The closed one
    // is written one generation back by the sweep.
    localparam [GW-1:0] GENERATION_STEP = 1;

    wire          switching        = (core_phase == EPOCH_PHASE - 6'd1);
    wire          parity_next      = fill_parity_ahead ^ switching;
    wire [GW-1:0] generation0      = generation_ahead[GW-1:0];
    wire [GW-1:0] generation1      = generation_ahead[GW +: GW];
    wire [GW-1:0] generation0_next = (switching && fill_parity_ahead) ? generation0 + GENERATION_STEP
                                                                       : generation0;
    wire [GW-1:0] generation1_next = (switching && !fill_parity_ahead) ? generation1 + GENERATION_STEP
                                                                        : generation1;

    always @(posedge clk) begin
        fill_parity_ahead      <= parity_next;
        generation_ahead       <= {generation1_next, generation0_next};
        write_generation_ahead <= parity_next ? {generation1_next, generation0_next - GENERATION_STEP}
                                              : {generation1_next - GENERATION_STEP, generation0_next};
        fill_parity            <= fill_parity_ahead;
    end

    // ---- list inputs ----
    reg [7:0]    index_3;
    reg [7:0]    index_4;
    reg [7:0]    index_5;

    always @(posedge clk) begin
        index_3    <= index_2;
        index_4    <= index_3;
        index_5    <= index_4;
    end

    // =========================================================================
    // Columns
    // =========================================================================

    wire [8*NC-1:0]     node_data;
    wire [3:0]          closed_group_ahead;
    wire                closed_from_node_ahead;
    wire [NC-1:0]       fetch_select;
    wire [9:0]          list_address;
    wire [NC-1:0]       list_select;
    wire [NC*4*BW-1:0]  closed_data;
    wire [NC*64-1:0]    masks;
    wire [NC-1:0]       nonempty;
    wire [NC*18-1:0]    list_data;
    wire [NC-1:0]       list_drop;
    // The left edge of column 0 is used inside that column only.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8*NC+7:0]     edge_rows;
    /* verilator lint_on UNUSEDSIGNAL */

    assign edge_rows[8*NC +: 8] = end_row;

    genvar column;

    generate
        for (column = 0; column < NC; column = column + 1) begin : g_column
            ht_column #(
                .VARIANT (VARIANT),
                .COLUMN  (column)
            ) u_column (
                .clk               (clk),
                .stub_radius       (taken_radius),
                .base              (base),
                .line_valid        (line_valid_2),
                .window_low        (window_low[5*(column/4) +: 5]),
                .window_high       (window_high[5*(column/4) +: 5]),
                .positive          (positive_2),
                .right_row         (edge_rows[8*column + 8 +: 8]),
                .left_row          (edge_rows[8*column +: 8]),
                .layer_ahead       (layer_ahead),
                .stub_index        (index_5),
                .fill_parity_ahead (fill_parity_ahead),
                .generation_ahead       (generation_ahead),
                .write_generation_ahead (write_generation_ahead),
                .closed_node_ahead (node_data[8*column +: 8]),
                .closed_group_ahead     (closed_group_ahead),
                .closed_from_node_ahead (closed_from_node_ahead),
                .sweep_read        (sweep_read),
                .sweep_shift       (sweep_shift),
                .sweep_first       (sweep_first),
                .threshold_room_ahead (threshold_room_ahead),
                .enable_ahead      (enable_ahead),
                .fetch_select      (fetch_select[column]),
                .list_address      (list_address),
                .list_select       (list_select[column]),
                .closed_data       (closed_data[4*BW*column +: 4*BW]),
                .candidate_mask    (masks[64*column +: 64]),
                .candidate_any     (nonempty[column]),
                .list_data         (list_data[18*column +: 18]),
                .list_drop         (list_drop[column])
            );
        end
    endgenerate

    // =========================================================================
    // Counts
    // =========================================================================

    // ---- list drops ----
    reg [4:0] drops_now;
    reg [8:0] drops_sum;
    reg [7:0] drops;
    integer   dropping;

    always @(*) begin
        drops_now = 5'd0;
        for (dropping = 0; dropping < NC; dropping = dropping + 1)
            drops_now = drops_now + {4'd0, list_drop[dropping]};
        drops_sum = {1'b0, drops} + {4'd0, drops_now};
    end

    wire [7:0] drops_saturated = drops_sum[8] ? 8'hFF : drops_sum[7:0];

    always @(posedge clk) begin
        if (reset) begin
            drops     <= 8'd0;
            drop_list <= 8'd0;
        end else if (core_phase == DROP_PHASE) begin
            drops     <= 8'd0;
            drop_list <= drops_saturated;
        end else begin
            drops     <= drops_saturated;
        end
    end

    // ---- bend drops ----
    // The empty window is known three cycles after the take. It is counted
    // two cycles later, with the list drops of the same stub, because the
    // stubs taken at c = 58 and 59 would otherwise close into the count of
    // the slot before.
    reg       bend_drop_4;
    reg       bend_drop_5;
    reg [7:0] bend_drops;

    always @(posedge clk) begin
        bend_drop_4 <= line_valid_2 && window_empty;
        bend_drop_5 <= bend_drop_4;
    end

    wire [8:0] bend_sum       = {1'b0, bend_drops} + {8'd0, bend_drop_5};
    wire [7:0] bend_saturated = bend_sum[8] ? 8'hFF : bend_sum[7:0];

    always @(posedge clk) begin
        if (reset) begin
            bend_drops <= 8'd0;
            drop_bend  <= 8'd0;
        end else if (core_phase == DROP_PHASE) begin
            bend_drops <= 8'd0;
            drop_bend  <= bend_saturated;
        end else begin
            bend_drops <= bend_saturated;
        end
    end

    // ---- candidates ----
    reg [4:0]  group_total [0:GROUPS-1];
    reg [4:0]  group_sum   [0:GROUPS-1];
    reg [7:0]  candidates_now;
    reg [11:0] candidates;
    integer    group;
    integer    member;

    always @(*) begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            group_total[group] = 5'd0;
            for (member = 0; member < 16; member = member + 1)
                group_total[group] = group_total[group]
                                   + {4'd0, masks[64*(4*group + member/4) + 60 + member%4]};
        end
    end

    integer total;

    always @(posedge clk) begin
        for (total = 0; total < GROUPS; total = total + 1)
            group_sum[total] <= group_total[total];
    end

    integer summand;

    always @(*) begin
        candidates_now = 8'd0;
        for (summand = 0; summand < GROUPS; summand = summand + 1)
            candidates_now = candidates_now + {3'd0, group_sum[summand]};
    end

    always @(posedge clk) begin
        if (reset || core_phase == 6'd1)
            candidates <= 12'd0;
        else if (core_phase >= 6'd2 && core_phase <= 6'd17)
            candidates <= candidates + {4'd0, candidates_now};
    end

    assign candidate_count = candidates;

    // =========================================================================
    // Readout
    // =========================================================================

    ht_walker #(
        .VARIANT (VARIANT),
        .ENGINE  (ENGINE)
    ) u_walker (
        .clk             (clk),
        .reset           (reset),
        .core_phase      (core_phase),
        .masks           (masks),
        .nonempty        (nonempty),
        .closed_data     (closed_data),
        .list_data       (list_data),
        .closed_parity   (!fill_parity),
        .candidate_count (candidates),
        .rank_offset     (rank_offset),
        .node_data       (node_data),
        .closed_group_ahead     (closed_group_ahead),
        .closed_from_node_ahead (closed_from_node_ahead),
        .fetch_select    (fetch_select),
        .list_address    (list_address),
        .list_select     (list_select),
        .record_valid    (record_valid),
        .record_rank     (record_rank),
        .record          (record),
        .readout_late    (walk_late)
    );

    // A walk that a phase restart cut can find its queue empty, so the flag
    // is kept to slots that began at a wrap from phase 62. The gate sits
    // after the walker's flop, off its stop paths.
    assign readout_late = walk_late & slot_in_step;

endmodule

`default_nettype wire
