// =============================================================================
// stub_router.v : read schedule and stub router
// =============================================================================

`default_nettype none

module stub_router #(
    parameter integer VARIANT         = 0,
    parameter         RECIPROCAL_FILE = "rtl/eta_reciprocal.hex"
) (
    input  wire                                   clk,
    input  wire                                   reset,

    input  wire [5:0]                             core_phase_next,
    input  wire [7:0]                             core_slot,
    input  wire                                   core_slot_valid_next,

    output wire                                   step_next,
    output wire                                   check_next,
    output wire                                   last_next,

    input  wire [5:0]                             word_present,
    input  wire [17:0]                            word_type,
    input  wire [287:0]                           word,
    input  wire [5:0]                             word_in_range,
    input  wire [5:0]                             done_incomplete,
    input  wire [5:0]                             done_crc_error,

    output reg  [215:0]                           stub_data,
    output reg  [23:0]                            stub_bend,
    output reg  [6*((VARIANT != 0) ? 4 : 6)-1:0]  stub_write,

    output reg                                    counts_valid,
    output reg  [7:0]                             counts_slot,
    output reg  [7:0]                             drop_range,
    output reg  [7:0]                             drop_eta,
    output reg  [7:0]                             drop_capacity,
    output reg  [5:0]                             incomplete,
    output reg  [5:0]                             crc_error,

    output wire                                   spy_valid,
    output wire [7:0]                             spy_slot,
    output wire [5:0]                             spy_position,
    output wire [287:0]                           spy_words,
    output wire [5:0]                             spy_present
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer LINKS     = 6;
    localparam [5:0]   CAPACITY  = 6'd63;
    localparam [5:0]   LAST      = 6'd35;
    localparam [2:0]   TYPE_STUB = 3'd2;

    function [2:0] popcount;
        input [LINKS-1:0] bits;
        integer i;
        begin
            popcount = 3'd0;
            for (i = 0; i < LINKS; i = i + 1)
                popcount = popcount + {2'b00, bits[i]};
        end
    endfunction

    function [7:0] saturate_add;
        input [7:0] count;
        input [5:0] increment;
        reg   [8:0] sum;
        begin
            sum          = {1'b0, count} + {3'b000, increment};
            saturate_add = sum[8] ? 8'hFF : sum[7:0];
        end
    endfunction

    // =========================================================================
    // Read schedule
    // =========================================================================

    // The schedule is computed one cycle ahead from the next slot phase, and
    // the link readers and this unit each register it. The readers of links
    // 4 and 5 keep a copy of their own on the right-hand side of the die.
    wire [5:0] position_next;

    read_schedule u_schedule (
        .clk             (clk),
        .reset           (reset),
        .phase_next      (core_phase_next),
        .slot_valid_next (core_slot_valid_next),
        .step_next       (step_next),
        .check_next      (check_next),
        .last_next       (last_next),
        .position_next   (position_next)
    );

    // Own copy. It carries keep like the readers' copies, because synthesis
    // would otherwise merge it into the copy of one reader.
    reg       read_step;
    reg       read_check;
    reg       read_last;
    reg [5:0] read_position;
    reg [7:0] read_slot;
    reg [7:0] done_slot;

    (* keep *)
    always @(posedge clk) begin
        read_step     <= step_next;
        read_check    <= check_next;
        read_last     <= last_next;
        read_position <= position_next;

        if (read_check && !reset)
            read_slot <= core_slot;
        if (read_last)
            done_slot <= read_slot;
    end

    // =========================================================================
    // Stage 1: words read
    // =========================================================================

    // The link readers hold the words of stage 1 in their own flops.
    reg        s1_valid;
    reg  [5:0] s1_position;

    wire [LINKS-1:0]   s1_present = word_present;
    wire [3*LINKS-1:0] s1_type    = word_type;
    wire [287:0]       s1_word    = word;

    always @(posedge clk) begin
        if (reset)
            s1_valid <= 1'b0;
        else
            s1_valid <= read_step;

        if (read_step)
            s1_position <= read_position;
    end

    assign spy_valid    = s1_valid;
    assign spy_slot     = read_slot;
    assign spy_position = s1_position;
    assign spy_words    = s1_word;
    assign spy_present  = s1_present;

    // =========================================================================
    // Stages 2 to 5: eta assignment
    // =========================================================================

    reg [5:0] s2_position, s3_position, s4_position, s5_position;
    reg       s2_parity,   s3_parity,   s4_parity,   s5_parity;
    reg       s2_valid,    s3_valid,    s4_valid,    s5_valid;

    always @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end

        s2_position <= s1_position;
        s3_position <= s2_position;
        s4_position <= s3_position;
        s5_position <= s4_position;

        s2_parity <= read_slot[0];
        s3_parity <= s2_parity;
        s4_parity <= s3_parity;
        s5_parity <= s4_parity;
    end

    wire [LINKS-1:0]    s5_stub;
    wire [LINKS-1:0]    s5_routed;
    wire [LINKS*NE-1:0] s5_engines;
    wire [LINKS*29-1:0] s5_fields;
    wire [LINKS*4-1:0]  s5_bends;

    genvar link;
    generate
        for (link = 0; link < LINKS; link = link + 1) begin : g_link
            wire [10:0] r     = s1_word[48*link+36 +: 11];
            wire [14:0] phi   = s1_word[48*link+20 +: 15];
            wire [11:0] z     = s1_word[48*link+8  +: 12];
            wire [2:0]  layer = s1_word[48*link+5  +: 3];
            wire [3:0]  bend  = s1_word[48*link+1  +: 4];

            wire is_stub = s1_present[link] && s1_type[3*link +: 3] == TYPE_STUB
                        && s1_position != LAST;

            reg        s2_stub,   s3_stub,   s4_stub,   s5_stub_r;
            reg        s2_range,  s3_range,  s4_range,  s5_range;
            reg [28:0] s2_fields, s3_fields, s4_fields, s5_fields_r;
            reg [3:0]  s2_bend,   s3_bend,   s4_bend,   s5_bend;

            always @(posedge clk) begin
                if (reset) begin
                    s2_stub   <= 1'b0;
                    s3_stub   <= 1'b0;
                    s4_stub   <= 1'b0;
                    s5_stub_r <= 1'b0;
                end else begin
                    s2_stub   <= is_stub;
                    s3_stub   <= s2_stub;
                    s4_stub   <= s3_stub;
                    s5_stub_r <= s4_stub;
                end

                s2_range <= word_in_range[link];
                s3_range <= s2_range;
                s4_range <= s3_range;
                s5_range <= s4_range;

                s2_fields   <= {r, phi, layer};
                s3_fields   <= s2_fields;
                s4_fields   <= s3_fields;
                s5_fields_r <= s4_fields;

                s2_bend <= bend;
                s3_bend <= s2_bend;
                s4_bend <= s3_bend;
                s5_bend <= s4_bend;
            end

            // Eta assignment, four cycles
            router_eta #(
                .VARIANT         (VARIANT),
                .RECIPROCAL_FILE (RECIPROCAL_FILE)
            ) u_eta (
                .clk     (clk),
                .r_half  (r[10:1]),
                .z       (z),
                .engines (s5_engines[NE*link +: NE])
            );

            assign s5_stub[link]            = s5_stub_r;
            assign s5_routed[link]          = s5_stub_r && s5_range;
            assign s5_fields[29*link +: 29] = s5_fields_r;
            assign s5_bends[4*link +: 4]    = s5_bend;
        end
    endgenerate

    // =========================================================================
    // Stage 5: engine capacity and queue writes
    // =========================================================================

    // Within one position the links claim room in link order, so link l sees
    // the requests of links 0 to l - 1 to the same engine.
    wire [3*NE-1:0] capacity_rejects;

    genvar engine;
    generate
        for (engine = 0; engine < NE; engine = engine + 1) begin : g_engine
            wire [LINKS-1:0] request;
            wire [LINKS-1:0] granted;
            reg  [5:0]       room;

            for (link = 0; link < LINKS; link = link + 1) begin : g_request
                wire [2:0] ahead = popcount(request & ((6'd1 << link) - 6'd1));

                assign request[link] = s5_routed[link] && s5_engines[NE*link + engine];
                assign granted[link] = request[link] && room > {3'b000, ahead};
            end

            wire [2:0] requests = popcount(request);
            wire       full     = {3'b000, requests} > room;

            assign capacity_rejects[3*engine +: 3] = full ? requests - room[2:0] : 3'd0;

            always @(posedge clk) begin
                if (reset || (s5_valid && s5_position == 6'd0))
                    room <= CAPACITY;
                else
                    room <= full ? 6'd0 : room - {3'b000, requests};
            end

            always @(posedge clk) begin
                if (reset)
                    stub_write[LINKS*engine +: LINKS] <= {LINKS{1'b0}};
                else
                    stub_write[LINKS*engine +: LINKS] <= granted;
            end
        end
    endgenerate

    generate
        for (link = 0; link < LINKS; link = link + 1) begin : g_entry
            always @(posedge clk) begin
                stub_data[36*link +: 36] <= {s5_parity, s5_position - 6'd1, s5_fields[29*link +: 29]};
                stub_bend[4*link +: 4]   <= s5_bends[4*link +: 4];
            end
        end
    endgenerate

    // =========================================================================
    // Drop counts
    // =========================================================================

    reg             s6_valid;
    reg             s6_first;
    reg [2:0]       s6_range_drops;
    reg [2:0]       s6_eta_drops;
    reg [3*NE-1:0]  s6_capacity_rejects;
    reg [7:0]       range_count;
    reg [7:0]       eta_count;
    reg [7:0]       capacity_count;

    wire [LINKS-1:0] eta_miss;

    generate
        for (link = 0; link < LINKS; link = link + 1) begin : g_miss
            assign eta_miss[link] = s5_routed[link] && s5_engines[NE*link +: NE] == {NE{1'b0}};
        end
    endgenerate

    always @(posedge clk) begin
        s6_valid            <= s5_valid && !reset;
        s6_first            <= s5_position == 6'd0;
        s6_range_drops      <= popcount(s5_stub & ~s5_routed);
        s6_eta_drops        <= popcount(eta_miss);
        s6_capacity_rejects <= capacity_rejects;
    end

    reg [5:0] capacity_sum;
    integer   i;

    always @(*) begin
        capacity_sum = 6'd0;
        for (i = 0; i < NE; i = i + 1)
            capacity_sum = capacity_sum + {3'b000, s6_capacity_rejects[3*i +: 3]};
    end

    always @(posedge clk) begin
        if (reset || (s6_valid && s6_first)) begin
            range_count    <= 8'd0;
            eta_count      <= 8'd0;
            capacity_count <= 8'd0;
        end else if (s6_valid) begin
            range_count    <= saturate_add(range_count,    {3'b000, s6_range_drops});
            eta_count      <= saturate_add(eta_count,      {3'b000, s6_eta_drops});
            capacity_count <= saturate_add(capacity_count, capacity_sum);
        end
    end

    // The last position carries no stub, so the counters are final when its
    // step reaches stage 5 (c = 74) and the strobe falls on c = 75.
    always @(posedge clk) begin
        if (reset)
            counts_valid <= 1'b0;
        else
            counts_valid <= s5_valid && s5_position == LAST;

        if (s5_valid && s5_position == LAST) begin
            counts_slot   <= done_slot;
            drop_range    <= range_count;
            drop_eta      <= eta_count;
            drop_capacity <= capacity_count;
            incomplete    <= done_incomplete;
            crc_error     <= done_crc_error;
        end
    end

endmodule

`default_nettype wire
