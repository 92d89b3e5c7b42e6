// =============================================================================
// sram_model.v : 512K x 36 pipelined synchronous SRAM
// =============================================================================

`timescale 1ps/1ps

module sram_model #(
    parameter integer CLOCK_TO_OUTPUT_PS = 3000,
    parameter integer OUTPUT_HOLD_PS     = 1300
) (
    input  wire        clk,
    input  wire [18:0] address,
    inout  wire [35:0] dq,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire        adv_ld_n,
    input  wire        cke_n,
    input  wire [3:0]  bw_n
);

    reg [35:0] memory [0:524287];

    // -------------------------------------------------------------------------
    // Command pipeline
    // -------------------------------------------------------------------------

    // A command sampled at edge n takes its write data at edge n + 2 and drives
    // its read data after edge n + 1 until just after edge n + 2, so reads and
    // writes use the same bus cycle (late write, no turnaround). ADV/LD high
    // continues the previous command at the next address (linear, 2-bit wrap).
    // Byte write enables are taken with the command.
    localparam [1:0] IDLE = 2'd0, READ = 2'd1, WRITE = 2'd2;

    reg [1:0]  stage_operation [0:1];
    reg [18:0] stage_address   [0:1];
    reg [3:0]  stage_bytes     [0:1];
    reg [1:0]  last_operation;
    reg [18:0] burst_address;
    reg [3:0]  burst_bytes;

    reg [35:0] output_data;
    reg [35:0] bus_value;
    reg        bus_enable;
    reg        output_valid;
    reg        driving;

    integer errors;
    integer reads;
    integer writes;
    integer word;

    initial begin
        stage_operation[0] = IDLE;
        stage_operation[1] = IDLE;
        stage_address[0]   = 19'h0;
        stage_address[1]   = 19'h0;
        stage_bytes[0]     = 4'h0;
        stage_bytes[1]     = 4'h0;
        last_operation     = IDLE;
        burst_address      = 19'h0;
        burst_bytes        = 4'h0;
        output_data        = 36'h0;
        output_valid       = 1'b0;
        bus_value          = 36'h0;
        bus_enable         = 1'b0;
        driving            = 1'b0;
        errors             = 0;
        reads              = 0;
        writes             = 0;
        for (word = 0; word < 524288; word = word + 1)
            memory[word] = 36'h0;
    end

    function automatic has_unknown(input [63:0] value);
        has_unknown = (^value === 1'bx);
    endfunction

    reg [1:0]  operation;
    reg [18:0] operation_address;
    reg [3:0]  operation_bytes;
    reg [35:0] merged;
    integer    lane;

    always @(posedge clk) begin
        if (has_unknown({63'h0, cke_n})) begin
            errors = errors + 1;
            $display("%t %m: CKE# unknown", $realtime);
        end else if (!cke_n) begin

            // Write data of the command two edges back
            if (stage_operation[1] == WRITE) begin
                merged = memory[stage_address[1]];
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (!stage_bytes[1][lane])
                        merged[9 * lane +: 9] = dq[9 * lane +: 9];
                if (has_unknown({28'h0, dq}) && stage_bytes[1] != 4'hf) begin
                    errors = errors + 1;
                    $display("%t %m: write data unknown at %h", $realtime, stage_address[1]);
                end
                memory[stage_address[1]] = merged;
                writes = writes + 1;
            end
            // Read data of the command one edge back. Between the output hold
            // and the clock-to-output time the bus carries X, so a capture
            // outside the valid window shows in a four-state run.
            output_valid = (stage_operation[0] == READ);
            if (output_valid) begin
                output_data = memory[stage_address[0]];
                reads       = reads + 1;
                bus_value  <= #(OUTPUT_HOLD_PS) 36'hx;
                bus_value  <= #(CLOCK_TO_OUTPUT_PS) output_data;
                bus_enable <= #(CLOCK_TO_OUTPUT_PS) 1'b1;
            end else begin
                bus_enable <= #(OUTPUT_HOLD_PS) 1'b0;
            end

            // Command phase
            if (has_unknown({60'h0, adv_ld_n, ce_n, we_n, 1'b0})) begin
                errors = errors + 1;
                $display("%t %m: control input unknown", $realtime);
                operation = IDLE;
            end else if (!adv_ld_n) begin
                operation         = ce_n ? IDLE : (we_n ? READ : WRITE);
                operation_address = address;
                operation_bytes   = bw_n;
                if (operation != IDLE && has_unknown({45'h0, address})) begin
                    errors = errors + 1;
                    $display("%t %m: address unknown", $realtime);
                end
            end else begin
                operation         = last_operation;
                operation_address = {burst_address[18:2], burst_address[1:0] + 2'd1};
                operation_bytes   = burst_bytes;
            end
            last_operation = operation;
            burst_address  = operation_address;
            burst_bytes    = operation_bytes;

            stage_operation[1] = stage_operation[0];
            stage_address[1]   = stage_address[0];
            stage_bytes[1]     = stage_bytes[0];
            stage_operation[0] = operation;
            stage_address[0]   = operation_address;
            stage_bytes[0]     = operation_bytes;
        end
    end

    // -------------------------------------------------------------------------
    // Output bus
    // -------------------------------------------------------------------------

    always @(*)
        driving = bus_enable && (oe_n === 1'b0);

    assign dq = driving ? bus_value : 36'hz;

    // Contention: the FPGA drives while the SRAM drives
    always @(negedge clk)
        if (driving && dq !== bus_value) begin
            errors = errors + 1;
            $display("%t %m: bus contention", $realtime);
        end

    // -------------------------------------------------------------------------
    // Backdoor access
    // -------------------------------------------------------------------------

    function automatic [35:0] peek(input [18:0] at);
        peek = memory[at];
    endfunction

    task automatic poke(input [18:0] at, input [35:0] value);
        memory[at] = value;
    endtask

endmodule
