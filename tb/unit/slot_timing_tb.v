// =============================================================================
// slot_timing_tb.v : unit testbench of the transmit slot counter
// =============================================================================

`timescale 1ns/1ps

`default_nettype none

module slot_timing_tb;

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    localparam real    TX_PERIOD    = 8.316;
    localparam real    CORE_PERIOD  = 13.3;
    localparam integer RESET_CYCLES = 8;
    localparam integer DEPTH        = 8192;

    // Limit on marker_capture to tx_cycle 0. The pin edge takes one more
    // cycle to reach marker_capture, which makes four transmit cycles.
    localparam integer MAX_LATENCY  = 4;

    // -------------------------------------------------------------------------
    // Unit under test
    // -------------------------------------------------------------------------

    reg tx_word_clk    = 1'b0;
    reg core_clk       = 1'b0;
    reg tx_reset       = 1'b1;
    reg core_reset     = 1'b1;
    reg marker_capture = 1'b0;

    wire [6:0]  tx_cycle;
    wire [7:0]  tx_slot;
    wire        tx_slot_valid;
    wire        tx_hold;
    wire        phase_error;
    wire [6:0]  tx_cycle_next;
    wire [7:0]  tx_slot_next;
    wire        tx_slot_valid_next;
    wire        tx_hold_next;
    wire [5:0]  core_phase;
    wire [7:0]  core_slot;
    wire        core_slot_valid;
    wire [11:0] core_phase_next;
    wire [15:0] core_slot_next;
    wire [1:0]  core_slot_valid_next;

    slot_timing u_dut (
        .tx_word_clk          (tx_word_clk),
        .tx_reset             (tx_reset),
        .marker_capture       (marker_capture),
        .hold_request         (1'b0),
        .tx_cycle             (tx_cycle),
        .tx_slot              (tx_slot),
        .tx_slot_valid        (tx_slot_valid),
        .tx_hold              (tx_hold),
        .phase_error          (phase_error),
        .tx_cycle_next        (tx_cycle_next),
        .tx_slot_next         (tx_slot_next),
        .tx_slot_valid_next   (tx_slot_valid_next),
        .tx_hold_next         (tx_hold_next),
        .core_clk             (core_clk),
        .core_reset           (core_reset),
        .core_phase           (core_phase),
        .core_slot            (core_slot),
        .core_slot_valid      (core_slot_valid),
        .core_phase_next      (core_phase_next),
        .core_slot_next       (core_slot_next),
        .core_slot_valid_next (core_slot_valid_next)
    );

    always #(TX_PERIOD / 2.0)   tx_word_clk = ~tx_word_clk;
    always #(CORE_PERIOD / 2.0) core_clk    = ~core_clk;

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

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
    // Stimulus and expectation
    // -------------------------------------------------------------------------

    // One word a transmit cycle, written by tests/test_slot_timing.py:
    //   [0]      marker_capture
    //   [1]      tx_cycle is checked
    //   [8:2]    tx_cycle
    //   [9]      tx_slot and tx_slot_valid are checked
    //   [17:10]  tx_slot, checked only while valid
    //   [18]     tx_slot_valid
    reg [31:0] script [0:DEPTH-1];

    string  script_file;
    integer cycles;
    integer expected_errors;

    integer index;
    integer latency;
    integer first_marker;
    integer pulses;
    integer cycle_misses;
    integer slot_misses;
    integer valid_misses;
    integer cycle_checks;
    integer slot_checks;
    reg     error_previous;
    reg [31:0] expected;

    initial begin
        if (!$value$plusargs("script=%s", script_file) ||
            !$value$plusargs("cycles=%d", cycles) ||
            !$value$plusargs("errors=%d", expected_errors)) begin
            $display("FAIL missing +script, +cycles or +errors");
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "slot timing testbench has no script");
        end
        if (cycles < 1 || cycles > DEPTH) begin
            $display("FAIL script length %0d", cycles);
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "slot timing testbench script too long");
        end
        $readmemh(script_file, script, 0, cycles - 1);

        // Reset
        repeat (RESET_CYCLES) @(posedge tx_word_clk);
        tx_reset <= 1'b0;
        @(posedge core_clk);
        core_reset <= 1'b0;

        // Drive and measure latency
        first_marker   = -1;
        latency        = -1;
        pulses         = 0;
        error_previous = 1'b0;
        cycle_misses   = 0;
        slot_misses    = 0;
        valid_misses   = 0;
        cycle_checks   = 0;
        slot_checks    = 0;

        for (index = 0; index < cycles + MAX_LATENCY + 22; index = index + 1) begin
            @(posedge tx_word_clk);
            marker_capture <= (index < cycles) ? script[index][0] : 1'b0;
            if (first_marker < 0 && index < cycles && script[index][0])
                first_marker = index;

            #(TX_PERIOD / 4.0);
            if (phase_error && !error_previous)
                pulses = pulses + 1;
            error_previous = phase_error;

            if (first_marker >= 0 && latency < 0 && tx_cycle == 7'd1 && index > first_marker)
                latency = index - first_marker - 1;

            // Compare
            if (latency >= 0 && index - latency < cycles) begin
                expected = script[index - latency];
                if (expected[1]) begin
                    cycle_checks = cycle_checks + 1;
                    if (tx_cycle !== expected[8:2]) begin
                        cycle_misses = cycle_misses + 1;
                        if (cycle_misses <= 5)
                            $display("INFO cycle %0d: tx_cycle %0d, expected %0d", index - latency,
                                     tx_cycle, expected[8:2]);
                    end
                end
                if (expected[9]) begin
                    slot_checks = slot_checks + 1;
                    if (tx_slot_valid !== expected[18]) begin
                        valid_misses = valid_misses + 1;
                        if (valid_misses <= 5)
                            $display("INFO cycle %0d: tx_slot_valid %b, expected %b", index - latency,
                                     tx_slot_valid, expected[18]);
                    end
                    if (expected[18] && tx_slot !== expected[17:10]) begin
                        slot_misses = slot_misses + 1;
                        if (slot_misses <= 5)
                            $display("INFO cycle %0d: tx_slot %0d, expected %0d", index - latency,
                                     tx_slot, expected[17:10]);
                    end
                end
            end
        end

        // Summary
        $display("INFO latency %0d cycles, %0d cycle checks, %0d slot checks, %0d phase_error pulses",
                 latency, cycle_checks, slot_checks, pulses);
        check(latency >= 0 && latency < MAX_LATENCY, "marker_capture to tx_cycle within budget");
        check(cycle_checks > 0 && cycle_misses == 0, "tx_cycle restarts and wraps");
        check(slot_checks > 0 && slot_misses == 0, "tx_slot in every checked cycle");
        check(slot_checks > 0 && valid_misses == 0, "tx_slot_valid in every checked cycle");
        check(pulses == expected_errors,
              $sformatf("phase_error pulses %0d, expected %0d", pulses, expected_errors));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "slot timing testbench failed");
        $finish;
    end

    initial begin
        #(TX_PERIOD * (DEPTH + 1000));
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "slot timing testbench timed out");
    end

endmodule

`default_nettype wire
