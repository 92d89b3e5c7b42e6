// =============================================================================
// bend_window_tb.v : unit testbench of the bend lookup and column gate
// =============================================================================

`timescale 1ns/1ps

`default_nettype none

module bend_window_tb;

    parameter integer VARIANT = 0;

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    localparam integer NC           = (VARIANT != 0) ? 24 : 16;
    localparam integer NL           = (VARIANT != 0) ? 8 : 6;
    localparam integer GROUPS       = NC / 4;
    localparam integer CLOCK_PERIOD = 10;
    localparam integer SLOT_CYCLES  = 63;
    localparam integer SAMPLE_PHASE = 58;
    localparam integer STUBS        = 4000;

    // Lookup inputs to window outputs
    localparam integer LATENCY      = 2;

    // -------------------------------------------------------------------------
    // Units under test
    // -------------------------------------------------------------------------

    reg               clk             = 1'b0;
    reg  [5:0]        core_phase      = 6'd0;
    reg               bend_enable     = 1'b1;
    reg               bend_bank       = 1'b0;
    reg  [87:0]       bend_boundaries = 88'd0;
    reg               table_write     = 1'b0;
    reg  [8:0]        table_address   = 9'd0;
    reg  [10:0]       table_data      = 11'd0;
    reg  signed [10:0] stub_radius    = 11'sd0;
    reg  [2:0]        stub_layer      = 3'd0;
    reg  [3:0]        stub_bend       = 4'd0;

    wire [5*GROUPS-1:0] window_low;
    wire [5*GROUPS-1:0] window_high;
    wire                window_empty;

    bend_window #(
        .VARIANT (VARIANT),
        .COPIES  (GROUPS)
    ) u_dut (
        .clk                (clk),
        .core_phase         (core_phase),
        .bend_enable        (bend_enable),
        .bend_bank          (bend_bank),
        .bend_boundaries    (bend_boundaries),
        .bend_table_write   (table_write),
        .bend_table_address (table_address),
        .bend_table_data    (table_data),
        .stub_radius        (stub_radius),
        .stub_layer         (stub_layer),
        .stub_bend          (stub_bend),
        .window_low         (window_low),
        .window_high        (window_high),
        .window_empty       (window_empty)
    );

    // The columns see a valid line in every cycle, so line_entered is the
    // window gate alone.
    wire [NC-1:0] entered;

    genvar column;

    generate
        for (column = 0; column < NC; column = column + 1) begin : g_column
            ht_column #(
                .VARIANT (VARIANT),
                .COLUMN  (column)
            ) u_column (
                .clk                    (clk),
                .stub_radius            (11'sd0),
                .base                   (16'd0),
                .line_valid             (1'b1),
                .window_low             (window_low[5*(column/4) +: 5]),
                .window_high            (window_high[5*(column/4) +: 5]),
                .positive               (1'b0),
                .right_row              (8'd0),
                .left_row               (),
                .layer_ahead            ({NL{1'b0}}),
                .stub_index             (8'd0),
                .fill_parity_ahead      (1'b0),
                .generation_ahead       ({((VARIANT != 0) ? 2 : 4){1'b0}}),
                .write_generation_ahead ({((VARIANT != 0) ? 2 : 4){1'b0}}),
                .closed_node_ahead      (8'd0),
                .closed_group_ahead     (4'd0),
                .closed_from_node_ahead (1'b0),
                .sweep_read             (1'b0),
                .sweep_shift            (1'b0),
                .sweep_first            (1'b0),
                .threshold_room_ahead   (4'd0),
                .enable_ahead           (1'b0),
                .fetch_select           (1'b0),
                .list_address           (10'd0),
                .list_select            (1'b0),
                .closed_data            (),
                .candidate_mask         (),
                .candidate_any          (),
                .list_data              (),
                .list_drop              ()
            );

            assign entered[column] = u_column.line_entered;
        end
    endgenerate

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;
    integer errors = 0;

    task automatic check(input reg condition, input string what);
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
                $display("PASS %0s", what);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", what);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Reference
    // -------------------------------------------------------------------------

    reg  [10:0] reference_table [0:511];
    reg  [10:0] reference_boundary [0:7];
    reg         reference_enable;
    reg         reference_bank;

    // Expected outputs by the cycle they appear in
    reg         expect_valid [0:LATENCY];
    reg         expect_empty [0:LATENCY];
    reg  [4:0]  expect_low   [0:LATENCY];
    reg  [4:0]  expect_high  [0:LATENCY];

    task automatic predict(input reg signed [10:0] radius, input reg [2:0] layer, input reg [3:0] bend);
        reg        ring_class;
        reg [10:0] entry;
        reg [4:0]  low;
        reg [4:0]  high;
        reg        empty;
        begin
            ring_class = radius >= $signed(reference_boundary[layer]);
            entry      = reference_table[{reference_bank, layer, ring_class, bend}];
            low        = entry[4:0];
            high       = entry[9:5];
            empty      = entry[10] || low > high || low >= NC;
            if (!reference_enable) begin
                expect_empty[LATENCY] = 1'b0;
                expect_low[LATENCY]   = 5'd0;
                expect_high[LATENCY]  = NC - 1;
            end else begin
                expect_empty[LATENCY] = empty;
                expect_low[LATENCY]   = low;
                expect_high[LATENCY]  = (high > NC - 1) ? NC - 1 : high;
            end
            expect_valid[LATENCY] = 1'b1;
        end
    endtask

    function automatic [NC-1:0] window_columns(input reg empty, input reg [4:0] low, input reg [4:0] high);
        integer c;
        begin
            window_columns = {NC{1'b0}};
            for (c = 0; c < NC; c = c + 1)
                window_columns[c] = !empty && c >= low && c <= high;
        end
    endfunction

    // ---- output compare ----
    integer copy;
    integer compared = 0;

    task automatic compare_outputs;
        reg [NC-1:0] wanted;
        begin
            if (expect_valid[0]) begin
                wanted   = window_columns(expect_empty[0], expect_low[0], expect_high[0]);
                compared = compared + 1;
                if (window_empty !== expect_empty[0] || entered !== wanted) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("INFO mismatch at %0t: empty %b/%b columns %b/%b", $time,
                                 window_empty, expect_empty[0], entered, wanted);
                end
                for (copy = 0; copy < GROUPS; copy = copy + 1)
                    if (!expect_empty[0] && (window_low[5*copy +: 5] !== expect_low[0]
                                          || window_high[5*copy +: 5] !== expect_high[0]))
                        errors = errors + 1;
            end
        end
    endtask

    task automatic shift_expect;
        integer stage;
        begin
            for (stage = 0; stage < LATENCY; stage = stage + 1) begin
                expect_valid[stage] = expect_valid[stage + 1];
                expect_empty[stage] = expect_empty[stage + 1];
                expect_low[stage]   = expect_low[stage + 1];
                expect_high[stage]  = expect_high[stage + 1];
            end
            expect_valid[LATENCY] = 1'b0;
        end
    endtask

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    // Inputs change on the falling edge. A cycle is one rising edge, with
    // the sample taken at the edge that ends phase 58.
    task automatic cycle_end;
        begin
            @(posedge clk);
            if (core_phase == SAMPLE_PHASE) begin
                reference_enable = bend_enable;
                reference_bank   = bend_bank;
                for (copy = 0; copy < 8; copy = copy + 1)
                    reference_boundary[copy] = bend_boundaries[11*copy +: 11];
            end
            @(negedge clk);
            core_phase = (core_phase == SLOT_CYCLES - 1) ? 6'd0 : core_phase + 6'd1;
            shift_expect;
            compare_outputs;
        end
    endtask

    task automatic write_entry(input reg [8:0] address, input reg [10:0] data);
        begin
            table_write   = 1'b1;
            table_address = address;
            table_data    = data;
            reference_table[address] = data;
            cycle_end;
            table_write = 1'b0;
        end
    endtask

    // Entries of every kind: plain, empty flag, lo above hi, lo beyond the
    // last column, hi beyond the last column
    function automatic [10:0] random_entry(input integer kind);
        reg [4:0] low;
        reg [4:0] high;
        begin
            low  = $urandom % NC;
            high = low + $urandom % (NC - low);
            case (kind % 6)
                0:       random_entry = {1'b1, high, low};
                1:       random_entry = {1'b0, low, high};
                2:       random_entry = {1'b0, 5'd31, 5'(NC + $urandom % (32 - NC))};
                3:       random_entry = {1'b0, 5'(NC + $urandom % (32 - NC)), low};
                default: random_entry = {1'b0, high, low};
            endcase
        end
    endfunction

    task automatic random_stub;
        begin
            stub_radius = 11'($urandom % 1601) - 11'sd800;
            stub_layer  = $urandom % 8;
            stub_bend   = $urandom;
            predict(stub_radius, stub_layer, stub_bend);
        end
    endtask

    // ---- power-up contents ----
    reg [10:0] configured_table [0:255];
    reg [10:0] configured_boundary [0:7];
    integer    entry;
    integer    stub;
    integer    slot;

    initial begin
        $readmemh((VARIANT != 0) ? "rtl/bend_table_b.hex" : "rtl/bend_table_a.hex", configured_table);
        $readmemh((VARIANT != 0) ? "rtl/bend_boundary_b.hex" : "rtl/bend_boundary_a.hex",
                  configured_boundary);
        for (entry = 0; entry < 512; entry = entry + 1)
            reference_table[entry] = configured_table[entry % 256];
        for (entry = 0; entry < 8; entry = entry + 1)
            reference_boundary[entry] = configured_boundary[entry];
        reference_enable = 1'b1;
        reference_bank   = 1'b0;
        for (entry = 0; entry <= LATENCY; entry = entry + 1)
            expect_valid[entry] = 1'b0;

        // ---- configured contents before the first sample ----
        @(negedge clk);
        errors   = 0;
        compared = 0;
        for (stub = 0; stub < 40; stub = stub + 1) begin
            random_stub;
            cycle_end;
        end
        repeat (LATENCY) cycle_end;
        check(errors == 0 && compared == 40, "configured table and boundaries apply from power-up");

        // ---- table writes into bank 1 while bank 0 is in use ----
        for (entry = 256; entry < 512; entry = entry + 1)
            write_entry(entry[8:0], random_entry($urandom));
        errors   = 0;
        compared = 0;
        for (stub = 0; stub < 200; stub = stub + 1) begin
            random_stub;
            cycle_end;
        end
        repeat (LATENCY) cycle_end;
        check(errors == 0 && compared == 200, "bank 0 unchanged by writes into bank 1");

        // ---- settings change at the sample only ----
        while (core_phase != 6'd10)
            cycle_end;
        bend_bank = 1'b1;
        for (entry = 0; entry < 8; entry = entry + 1)
            bend_boundaries[11*entry +: 11] = 11'($urandom % 1601) - 11'sd800;
        errors   = 0;
        compared = 0;
        for (slot = 0; slot < 3; slot = slot + 1)
            for (stub = 0; stub < SLOT_CYCLES; stub = stub + 1) begin
                random_stub;
                cycle_end;
            end
        repeat (LATENCY) cycle_end;
        check(errors == 0 && compared == 3 * SLOT_CYCLES, "bank and boundaries taken at the end of c = 58");

        // ---- random windows and boundaries ----
        errors   = 0;
        compared = 0;
        for (stub = 0; stub < STUBS; stub = stub + 1) begin
            if (stub % 500 == 0)
                for (entry = 0; entry < 8; entry = entry + 1)
                    bend_boundaries[11*entry +: 11] = 11'($urandom % 1601) - 11'sd800;
            random_stub;
            cycle_end;
        end
        repeat (LATENCY) cycle_end;
        check(errors == 0 && compared == STUBS,
              $sformatf("window and column gate of %0d random stubs", STUBS));

        // ---- filter off ----
        bend_enable = 1'b0;
        while (core_phase != SAMPLE_PHASE)
            cycle_end;
        errors   = 0;
        compared = 0;
        for (stub = 0; stub < 200; stub = stub + 1) begin
            random_stub;
            cycle_end;
        end
        repeat (LATENCY) cycle_end;
        check(errors == 0 && compared == 200, "filter off from the next sample, every window full");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "bend window testbench failed");
        $finish;
    end

    initial begin
        #(CLOCK_PERIOD * 100000);
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "bend window testbench timed out");
    end

endmodule

`default_nettype wire
