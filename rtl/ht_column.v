// =============================================================================
// ht_column.v : one q/pT column, bin line, accumulator, lists
// =============================================================================

`default_nettype none

module ht_column #(
    parameter integer VARIANT = 0,
    parameter integer COLUMN  = 0
) (
    input  wire                                 clk,

    input  wire signed [10:0]                   stub_radius,
    input  wire [15:0]                          base,
    input  wire                                 line_valid,
    input  wire [4:0]                           window_low,
    input  wire [4:0]                           window_high,
    input  wire                                 positive,
    input  wire [7:0]                           right_row,
    output reg  [7:0]                           left_row,
    input  wire [((VARIANT != 0) ? 8 : 6)-1:0]  layer_ahead,
    input  wire [7:0]                           stub_index,
    input  wire                                 fill_parity_ahead,
    input  wire [((VARIANT != 0) ? 2 : 4)-1:0]  generation_ahead,
    input  wire [((VARIANT != 0) ? 2 : 4)-1:0]  write_generation_ahead,

    input  wire [7:0]                           closed_node_ahead,
    input  wire [3:0]                           closed_group_ahead,
    input  wire                                 closed_from_node_ahead,
    input  wire                                 sweep_read,
    input  wire                                 sweep_shift,
    input  wire                                 sweep_first,
    input  wire [3:0]                           threshold_room_ahead,
    input  wire                                 enable_ahead,
    input  wire                                 fetch_select,
    input  wire [9:0]                           list_address,
    input  wire                                 list_select,

    output reg  [4*((VARIANT != 0) ? 11 : 10)-1:0] closed_data,
    output reg  [63:0]                          candidate_mask,
    output reg                                  candidate_any,
    output wire [17:0]                          list_data,
    output reg                                  list_drop
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer CW         = (VARIANT != 0) ? 3 : 4;
    localparam integer GW         = (VARIANT != 0) ? 1 : 2;
    localparam integer BW         = NL + CW;
    localparam integer C1_REDUCED = (VARIANT != 0) ? 53 : 159;
    localparam integer BASE_SHIFT = (VARIANT != 0) ? 8 : 9;
    localparam integer EDGE       = COLUMN - NC / 2;

    // =========================================================================
    // Bin line
    // =========================================================================

    // Left edge of this column in units of b_phi / 4096 divided by the power
    // of two in C1. The right edge is the left edge of the next column.
    localparam integer       EDGE_PRODUCT = -(EDGE * C1_REDUCED);
    localparam signed [17:0] EDGE_FACTOR  = EDGE_PRODUCT[17:0];

    // The multiplier takes the negated factor, so that the edge is a sum. A
    // difference maps to an inverter LUT in front of the carry chain for
    // every product bit.
    wire signed [17:0] radius = {{7{stub_radius[10]}}, stub_radius};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] full_product = radius * EDGE_FACTOR;
    /* verilator lint_on UNUSEDSIGNAL */

    // The base is zero below BASE_SHIFT, so the low product bits only add
    // half a unit to the sum when any of them is set.
    reg  [15:0] product;
    reg         product_round;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] edge_value = {base, 1'b0} + {product, product_round};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        product       <= full_product[BASE_SHIFT +: 16];
        product_round <= |full_product[BASE_SHIFT-1:0];
        left_row      <= edge_value[16:9];
    end

    // -------------------------------------------------------------------------
    // Row decode
    // -------------------------------------------------------------------------

    // The two edge rows differ by at most one, so each bank holds at most one
    // of them and the bins need no ordering. Banks 1 to 3 always take the
    // group of the lower row and bank 0 that of the upper one, because the
    // upper row is in a new group only when it falls in bank 0.
    wire left_in_range  = (left_row[7:6] == 2'b00);
    wire right_in_range = (right_row[7:6] == 2'b00);
    wire second         = left_row[0] ^ right_row[0];
    wire [7:0] row_low  = positive ? right_row : left_row;
    wire [3:0] high_group = positive ? left_row[5:2] : right_row[5:2];
    wire low_in_range   = (row_low[7:6] == 2'b00);
    wire below_zero     = ((left_row == 8'hFF) && (right_row == 8'h00))
                       || ((left_row == 8'h00) && (right_row == 8'hFF));

    // ---- bend window ----
    // Bit v of a mask is set when the bound v admits this column. Indexing a
    // constant maps to LUTs, where a compare would take a carry chain in
    // every column.
    localparam [31:0] LOW_ADMITS  = (32'd2 << COLUMN) - 32'd1;
    localparam [31:0] HIGH_ADMITS = ~((32'd1 << COLUMN) - 32'd1);

    wire line_entered = line_valid && LOW_ADMITS[window_low] && HIGH_ADMITS[window_high];

    reg  [3:0]  touch;
    reg  [3:0]  list_bank;
    reg  [5:0]  list_row;
    reg         list_second;
    reg         list_valid;

    // No reset here, so the bin and list writes start idle
    initial begin
        touch      = 4'd0;
        list_bank  = 4'd0;
        list_valid = 1'b0;
    end

    integer bank;

    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            touch[bank] <= line_entered
                        && ((left_in_range && left_row[1:0] == bank[1:0])
                        || (right_in_range && right_row[1:0] == bank[1:0]));
            list_bank[bank] <= line_entered
                            && ((low_in_range && row_low[1:0] == bank[1:0])
                            || (below_zero && bank == 0));
        end
        list_row    <= low_in_range ? row_low[5:0] : 6'd0;
        list_second <= low_in_range && second;
        list_valid  <= line_entered && (low_in_range || below_zero);
    end

    // =========================================================================
    // Accumulator
    // =========================================================================

    // Buffer state, layer bit and threshold arrive one cycle early and are
    // registered here, because the engine-wide nets are too long and too
    // congested for the read-modify-write cycle. keep stops synthesis from
    // merging the copies of all columns.
    reg            fill_parity;
    reg [2*GW-1:0] generation;
    reg [2*GW-1:0] write_generation;
    reg [NL-1:0]   layer_bit;
    reg [3:0]      threshold_room;
    reg            enable;

    (* keep *)
    always @(posedge clk) begin
        fill_parity      <= fill_parity_ahead;
        generation       <= generation_ahead;
        write_generation <= write_generation_ahead;
        layer_bit        <= layer_ahead;
        threshold_room   <= threshold_room_ahead;
        enable           <= enable_ahead;
    end

    // ---- closed row ----
    // Bank 3 reads one group lower when the row is the first of its group,
    // or when the node word is empty.
    wire [3:0] node_group   = closed_node_ahead[7:4];
    wire       node_below   = closed_from_node_ahead
                           && (closed_node_ahead[0] || closed_node_ahead[3:0] == 4'd0);
    wire [3:0] closed_group = closed_from_node_ahead ? node_group : closed_group_ahead;
    wire [3:0] group_borrow = {node_below && node_group[2:0] == 3'd0, node_below && node_group[1:0] == 2'd0,
                               node_below && !node_group[0], node_below};

    // Each bin holds {generation, map, count} and reads as empty unless its
    // generation is that of its buffer. The sweep writes every empty bin of
    // the closed buffer back one generation. With two bits (A) the bin then
    // still reads as empty at the next fill and may carry any data. With one
    // bit (B) it is the generation of the next fill, so the data is zero.
    wire [3:0]  candidate;
    wire [15:0] list_counts;
    wire [3:0]  list_full;

    genvar b;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [3:0] fill_next   = (b == 0) ? high_group : row_low[5:2];
            wire [3:0] closed_next = (b == 3) ? closed_group ^ group_borrow : closed_group;

            // Each bank has its own copy of the parity and of both buffer
            // addresses, each of which drives about forty loads a bank. The
            // addresses are selected by parity ahead of the registers, which
            // keeps the mux off the read-modify-write path and lets banks 1
            // and 2 share it.
            reg       bank_parity;
            reg [3:0] address0;
            reg [3:0] address1;

            (* keep *)
            always @(posedge clk) begin
                bank_parity <= fill_parity_ahead;
                address0    <= fill_parity_ahead ? closed_next : fill_next;
                address1    <= fill_parity_ahead ? fill_next : closed_next;
            end

            // ---- buffers by parity ----
            wire [GW+BW-1:0] data0;
            wire [GW+BW-1:0] data1;
            wire [BW-1:0]    write_bin0;
            wire [BW-1:0]    write_bin1;
            wire             closed_hit;
            wire             scrub = sweep_read && !closed_hit;

            ht_bin_ram #(.WIDTH (GW + BW)) u_buffer0 (
                .clk           (clk),
                .write         (bank_parity ? scrub : touch[b]),
                .write_address (address0),
                .write_data    ({write_generation[GW-1:0], write_bin0}),
                .read_address  (address0),
                .read_data     (data0)
            );

            ht_bin_ram #(.WIDTH (GW + BW)) u_buffer1 (
                .clk           (clk),
                .write         (bank_parity ? touch[b] : scrub),
                .write_address (address1),
                .write_data    ({write_generation[GW +: GW], write_bin1}),
                .read_address  (address1),
                .read_data     (data1)
            );

            // Each buffer is compared with its own generation ahead of the
            // parity select, which keeps the compare off the read-modify-write
            // path that the walker address reaches through the read mux.
            wire          hit0  = (data0[BW +: GW] == generation[GW-1:0]);
            wire          hit1  = (data1[BW +: GW] == generation[GW +: GW]);
            wire [BW-1:0] bin0  = hit0 ? data0[BW-1:0] : {BW{1'b0}};
            wire [BW-1:0] bin1  = hit1 ? data1[BW-1:0] : {BW{1'b0}};

            assign closed_hit = bank_parity ? hit0 : hit1;

            // ---- read-modify-write ----
            wire [CW-1:0] count0     = bin0[CW-1:0];
            wire [CW-1:0] count1     = bin1[CW-1:0];
            wire [CW-1:0] count      = bank_parity ? count1 : count0;

            // A single generation bit cannot tell a stale bin from a cleared
            // one, so in B the closed buffer is written with zero data. The
            // increment is formed per buffer, which maps to fewer LUTs there.
            if (GW == 1) begin : g_update
                wire increment0 = list_bank[b] && !(&count0);
                wire increment1 = list_bank[b] && !(&count1);

                assign write_bin0 = bank_parity ? {BW{1'b0}}
                                  : {bin0[BW-1:CW] | layer_bit, count0 + {{(CW-1){1'b0}}, increment0}};
                assign write_bin1 = bank_parity ? {bin1[BW-1:CW] | layer_bit, count1 + {{(CW-1){1'b0}}, increment1}}
                                  : {BW{1'b0}};
            end else begin : g_update
                wire [NL-1:0] fill_map  = bank_parity ? bin1[BW-1:CW] : bin0[BW-1:CW];
                wire          increment = list_bank[b] && !(&count);

                assign write_bin0 = {fill_map | layer_bit, count + {{(CW-1){1'b0}}, increment}};
                assign write_bin1 = write_bin0;
            end

            wire [3:0]    count_wide;

            if (CW == 4) begin : g_count
                assign count_wide = count;
            end else begin : g_count
                assign count_wide = {1'b0, count};
            end

            // The list depth is the largest count, and only the list bank is
            // flagged, so the full test is made per bank ahead of the OR.
            assign list_counts[4*b +: 4] = list_bank[b] ? count_wide : 4'd0;
            assign list_full[b]          = list_bank[b] && (&count);

            // ---- closed buffer ----
            // An empty bin, or any bin while the walker reads another column,
            // is cleared through the flip-flop reset. The walker then selects
            // columns by an OR, and the data path is a plain parity mux.
            always @(posedge clk) begin
                if (!fetch_select || !closed_hit)
                    closed_data[BW*b +: BW] <= {BW{1'b0}};
                else
                    closed_data[BW*b +: BW] <= bank_parity ? data0[BW-1:0] : data1[BW-1:0];
            end

            wire [BW-1:0] closed_bin = closed_data[BW*b +: BW];

            // ---- threshold ----
            // threshold_room is 16 minus the threshold, so the carry out of
            // the sum is the comparison.
            reg [3:0] layers;
            integer   layer;
            always @(*) begin
                layers = 4'd0;
                for (layer = 0; layer < NL; layer = layer + 1)
                    layers = layers + {3'd0, closed_bin[CW + layer]};
            end

            // A writes the carry out in LUTs, because a chain this short takes
            // ten sites once nextpnr has added its start and end cells, and A
            // needs the sites to legalise. B keeps the chain, whose LUT form
            // cost it the engine's timing margin.
            wire margin;

            if (VARIANT == 0) begin : g_margin
                wire [3:0] carry_generate  = layers & threshold_room;
                wire [3:1] carry_propagate = layers[3:1] | threshold_room[3:1];

                assign margin = carry_generate[3]
                             || (carry_propagate[3] && carry_generate[2])
                             || (&carry_propagate[3:2] && carry_generate[1])
                             || (&carry_propagate[3:1] && carry_generate[0]);
            end else begin : g_margin
                /* verilator lint_off UNUSEDSIGNAL */
                wire [4:0] sum = {1'b0, layers} + {1'b0, threshold_room};
                /* verilator lint_on UNUSEDSIGNAL */

                assign margin = sum[4];
            end

            assign candidate[b] = enable && margin;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Sweep
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (sweep_shift) begin
            candidate_mask <= {candidate, candidate_mask[63:4]};
            candidate_any  <= (candidate_any && !sweep_first) || (|candidate);
        end
    end

    // =========================================================================
    // Bin list
    // =========================================================================

    wire [3:0] list_count = list_counts[3:0] | list_counts[7:4] | list_counts[11:8] | list_counts[15:12];

    reg       list_valid_4;
    reg [3:0] list_count_4;
    reg [5:0] list_row_4;
    reg       list_parity_4;
    reg       list_flag_4;

    // A list bank is flagged only together with list_valid. The write
    // drops the full case one stage later, off the bin RAM path.
    always @(posedge clk) begin
        list_valid_4  <= list_valid;
        list_drop     <= |list_full;
        list_count_4  <= list_count;
        list_row_4    <= list_row;
        list_parity_4 <= fill_parity;
        list_flag_4   <= list_second;
    end

    // Second stage next to the block RAM, which is written a cycle later
    reg       list_write;
    reg [8:0] list_write_address;
    reg [3:0] list_byte;
    reg       list_flag;

    always @(posedge clk) begin
        list_write         <= list_valid_4 && !list_drop;
        list_write_address <= {list_parity_4, list_row_4, list_count_4[3:2]};
        list_byte          <= 4'b0001 << list_count_4[1:0];
        list_flag          <= list_flag_4;
    end

    wire [8:0]  list_entry = {list_flag, stub_index};
    wire [35:0] list_word  = {4{list_entry}};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] list_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign list_data = list_out[17:0];

    // Written 512 x 36 with one byte lane per list slot, read 1024 x 18, so
    // one read returns slots 2m (bits 8:0) and 2m + 1 (bits 17:9). The
    // output latch is reset while the walker reads another column.
    PDPW16KD #(
        .DATA_WIDTH_W (36),
        .DATA_WIDTH_R (18),
        .REGMODE      ("NOREG"),
        .RESETMODE    ("SYNC"),
        .CSDECODE_W   ("0b000"),
        .CSDECODE_R   ("0b000"),
        .GSR          ("DISABLED")
    ) u_list (
        .DI35 (list_word[35]), .DI34 (list_word[34]), .DI33 (list_word[33]), .DI32 (list_word[32]),
        .DI31 (list_word[31]), .DI30 (list_word[30]), .DI29 (list_word[29]), .DI28 (list_word[28]),
        .DI27 (list_word[27]), .DI26 (list_word[26]), .DI25 (list_word[25]), .DI24 (list_word[24]),
        .DI23 (list_word[23]), .DI22 (list_word[22]), .DI21 (list_word[21]), .DI20 (list_word[20]),
        .DI19 (list_word[19]), .DI18 (list_word[18]), .DI17 (list_word[17]), .DI16 (list_word[16]),
        .DI15 (list_word[15]), .DI14 (list_word[14]), .DI13 (list_word[13]), .DI12 (list_word[12]),
        .DI11 (list_word[11]), .DI10 (list_word[10]), .DI9  (list_word[9]),  .DI8  (list_word[8]),
        .DI7  (list_word[7]),  .DI6  (list_word[6]),  .DI5  (list_word[5]),  .DI4  (list_word[4]),
        .DI3  (list_word[3]),  .DI2  (list_word[2]),  .DI1  (list_word[1]),  .DI0  (list_word[0]),
        .ADW8 (list_write_address[8]), .ADW7 (list_write_address[7]), .ADW6 (list_write_address[6]),
        .ADW5 (list_write_address[5]), .ADW4 (list_write_address[4]), .ADW3 (list_write_address[3]),
        .ADW2 (list_write_address[2]), .ADW1 (list_write_address[1]), .ADW0 (list_write_address[0]),
        .BE3  (list_byte[3]), .BE2 (list_byte[2]), .BE1 (list_byte[1]), .BE0 (list_byte[0]),
        .CEW  (list_write),
        .CLKW (clk),
        .CSW2 (1'b0), .CSW1 (1'b0), .CSW0 (1'b0),
        .ADR13 (list_address[9]), .ADR12 (list_address[8]), .ADR11 (list_address[7]),
        .ADR10 (list_address[6]), .ADR9  (list_address[5]), .ADR8  (list_address[4]),
        .ADR7  (list_address[3]), .ADR6  (list_address[2]), .ADR5  (list_address[1]),
        .ADR4  (list_address[0]), .ADR3  (1'b0), .ADR2 (1'b0), .ADR1 (1'b0), .ADR0 (1'b0),
        .CER  (1'b1),
        .OCER (1'b1),
        .CLKR (clk),
        .CSR2 (1'b0), .CSR1 (1'b0), .CSR0 (1'b0),
        .RST  (!list_select),
        .DO35 (list_out[35]), .DO34 (list_out[34]), .DO33 (list_out[33]), .DO32 (list_out[32]),
        .DO31 (list_out[31]), .DO30 (list_out[30]), .DO29 (list_out[29]), .DO28 (list_out[28]),
        .DO27 (list_out[27]), .DO26 (list_out[26]), .DO25 (list_out[25]), .DO24 (list_out[24]),
        .DO23 (list_out[23]), .DO22 (list_out[22]), .DO21 (list_out[21]), .DO20 (list_out[20]),
        .DO19 (list_out[19]), .DO18 (list_out[18]), .DO17 (list_out[17]), .DO16 (list_out[16]),
        .DO15 (list_out[15]), .DO14 (list_out[14]), .DO13 (list_out[13]), .DO12 (list_out[12]),
        .DO11 (list_out[11]), .DO10 (list_out[10]), .DO9  (list_out[9]),  .DO8  (list_out[8]),
        .DO7  (list_out[7]),  .DO6  (list_out[6]),  .DO5  (list_out[5]),  .DO4  (list_out[4]),
        .DO3  (list_out[3]),  .DO2  (list_out[2]),  .DO1  (list_out[1]),  .DO0  (list_out[0])
    );

endmodule

`default_nettype wire
