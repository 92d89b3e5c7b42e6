// =============================================================================
// bend_window.v : bend filter table lookup and column window
// =============================================================================

`default_nettype none

module bend_window #(
    parameter integer VARIANT = 0,
    parameter integer COPIES  = 4
) (
    input  wire                   clk,
    input  wire [5:0]             core_phase,

    input  wire                   bend_enable,
    input  wire                   bend_bank,
    input  wire [87:0]            bend_boundaries,
    input  wire                   bend_table_write,
    input  wire [8:0]             bend_table_address,
    input  wire [10:0]            bend_table_data,

    input  wire signed [10:0]     stub_radius,
    input  wire [2:0]             stub_layer,
    input  wire [3:0]             stub_bend,

    output reg  [5*COPIES-1:0]    window_low,
    output reg  [5*COPIES-1:0]    window_high,
    output wire                   window_empty
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam         TABLE_FILE    = (VARIANT != 0) ? "rtl/bend_table_b.hex" : "rtl/bend_table_a.hex";
    localparam         BOUNDARY_FILE = (VARIANT != 0) ? "rtl/bend_boundary_b.hex" : "rtl/bend_boundary_a.hex";
    localparam [5:0]   SAMPLE_PHASE  = 6'd58;
    localparam integer LAST          = NC - 1;
    localparam [4:0]   LAST_COLUMN   = LAST[4:0];
    localparam [5:0]   COLUMNS       = NC[5:0];

    // =========================================================================
    // Slot sample
    // =========================================================================

    // No reset, so that a core reset keeps the settings of the last sample.
    // The power-up values are those of the configured filter.
    reg        enable_sample;
    reg        bank_sample;
    reg [10:0] boundary_sample [0:7];

    initial begin
        enable_sample = 1'b1;
        bank_sample   = 1'b0;
        $readmemh(BOUNDARY_FILE, boundary_sample);
    end

    integer layer;

    always @(posedge clk) begin
        if (core_phase == SAMPLE_PHASE) begin
            enable_sample <= bend_enable;
            bank_sample   <= bend_bank;
            for (layer = 0; layer < 8; layer = layer + 1)
                boundary_sample[layer] <= bend_boundaries[11*layer +: 11];
        end
    end

    // =========================================================================
    // Window table
    // =========================================================================

    // The write path belongs to the register domain, so it has no core reset.
    // The enable starts low, because a write in the first edges would land
    // at an arbitrary address of the configured table.
    reg        table_write;
    reg [8:0]  table_address;
    reg [10:0] table_data;

    initial table_write = 1'b0;

    always @(posedge clk) begin
        table_write   <= bend_table_write;
        table_address <= bend_table_address;
        table_data    <= bend_table_data;
    end

    // Writes go only to the bank not in use, so a lookup never meets a write
    // to its own address and the block RAM needs no collision bypass.
    (* ram_style = "block", no_rw_check *)
    reg [10:0] table_memory [0:511];

    initial begin
        $readmemh(TABLE_FILE, table_memory, 0, 255);
        $readmemh(TABLE_FILE, table_memory, 256, 511);
    end

    always @(posedge clk) begin
        if (table_write)
            table_memory[table_address] <= table_data;
    end

    // ---- lookup ----
    wire signed [10:0] boundary   = boundary_sample[stub_layer];
    wire               ring_class = (stub_radius >= boundary);
    wire [8:0]         lookup     = {bank_sample, stub_layer, ring_class, stub_bend};

    reg [10:0] entry;
    reg        enable_window;

    always @(posedge clk) begin
        entry         <= table_memory[lookup];
        enable_window <= enable_sample;
    end

    // =========================================================================
    // Window
    // =========================================================================

    // The block RAM output comes late without its register, so only one LUT
    // is placed behind it. The empty flag sets low to 31, above every column.
    // A window with lo above hi or beyond the last column selects no column
    // by itself, and the count tests those cases a cycle later.
    wire [4:0] entry_low  = entry[4:0];
    wire [4:0] entry_high = entry[9:5];

    wire [4:0] low  = !enable_window ? 5'd0
                    : entry[10] ? 5'd31
                    : entry_low;
    wire [4:0] high = (!enable_window || entry_high > LAST_COLUMN) ? LAST_COLUMN : entry_high;

    // One copy for each group of columns and one for the count, kept apart
    // as the other engine fan-out registers are
    reg [4:0] count_low;
    reg [4:0] count_high;

    (* keep *)
    always @(posedge clk) begin
        window_low  <= {COPIES{low}};
        window_high <= {COPIES{high}};
        count_low   <= low;
        count_high  <= high;
    end

    assign window_empty = (count_low > count_high) || ({1'b0, count_low} >= COLUMNS);

endmodule

`default_nettype wire
