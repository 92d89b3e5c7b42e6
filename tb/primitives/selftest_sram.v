// =============================================================================
// selftest_sram.v : SRAM model latency, byte writes, bursts and CKE
// =============================================================================

`timescale 1ps/1ps

module selftest_sram;

    `include "selftest.vh"

    reg clk = 1'b0;
    always #4990 clk = ~clk;

    reg  [18:0] address = 19'h0;
    reg  [35:0] write_data = 36'h0;
    reg         drive = 1'b0;
    reg         ce_n = 1'b1;
    reg         we_n = 1'b1;
    reg         oe_n = 1'b0;
    reg         adv_ld_n = 1'b0;
    reg         cke_n = 1'b0;
    reg  [3:0]  bw_n = 4'hf;
    wire [35:0] dq;

    assign dq = drive ? write_data : 36'hz;

    sram_model u_sram (
        .clk(clk), .address(address), .dq(dq), .ce_n(ce_n), .we_n(we_n), .oe_n(oe_n),
        .adv_ld_n(adv_ld_n), .cke_n(cke_n), .bw_n(bw_n)
    );

    // Inputs change 1 ns after the edge, as from the FPGA pins
    task automatic command(input reg write, input [18:0] at, input [3:0] bytes);
        begin
            @(posedge clk);
            #1000;
            ce_n     = 1'b0;
            we_n     = ~write;
            adv_ld_n = 1'b0;
            address  = at;
            bw_n     = ~bytes;
        end
    endtask

    task automatic deselect;
        begin
            @(posedge clk);
            #1000;
            ce_n     = 1'b1;
            adv_ld_n = 1'b0;
        end
    endtask

    // Read data are sampled just before the third edge after the command
    reg [35:0] captured [0:7];
    integer    capture_count = 0;
    reg        capture_armed [0:3];

    task automatic read_burst(input [18:0] at, input integer words);
        integer n;
        begin
            command(1'b0, at, 4'h0);
            for (n = 1; n < words; n = n + 1) begin
                @(posedge clk);
                #1000 adv_ld_n = 1'b1;
            end
            deselect;
        end
    endtask

    integer n;

    initial begin
        // Writes: data on the bus two edges after each command
        fork
            begin
                command(1'b1, 19'h00010, 4'hf);
                command(1'b1, 19'h00011, 4'hf);
                command(1'b1, 19'h00011, 4'b0101);
                deselect;
            end
            begin
                repeat (3) @(posedge clk);
                #1000 drive = 1'b1; write_data = 36'h1_2345_6789;
                @(posedge clk);
                #1000 write_data = 36'hf_ffff_ffff;
                @(posedge clk);
                #1000 write_data = 36'h0_0000_0000;
                @(posedge clk);
                #1000 drive = 1'b0;
            end
        join
        repeat (3) @(posedge clk);
        check(u_sram.peek(19'h00010) == 36'h1_2345_6789, "full word write");
        check(u_sram.peek(19'h00011) == {9'h1ff, 9'h000, 9'h1ff, 9'h000}, "byte write of lanes 0 and 2");

        // Read latency: a command sampled at edge k drives the bus from 3 ns
        // after edge k + 1 to 1.3 ns after edge k + 2
        command(1'b0, 19'h00010, 4'h0);
        deselect;
        @(posedge clk);
        #2500;
        check(dq !== 36'h1_2345_6789, "read data not yet valid 2.5 ns after edge k + 1");
        #1000;
        check(dq === 36'h1_2345_6789, "read data valid 3.5 ns after edge k + 1");
        @(posedge clk);
        #1000;
        check(dq === 36'h1_2345_6789, "read data held 1 ns after edge k + 2");
        #1000;
        check(dq === 36'hz, "bus released after the hold time");

        // Burst continues at the next address with ADV/LD high
        u_sram.poke(19'h00020, 36'ha);
        u_sram.poke(19'h00021, 36'hb);
        u_sram.poke(19'h00022, 36'hc);
        command(1'b0, 19'h00020, 4'h0);
        @(posedge clk);
        #1000 adv_ld_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
        #500 check(dq === 36'ha, "burst word 0");
        #500 adv_ld_n = 1'b0; ce_n = 1'b1;
        @(posedge clk);
        #500 check(dq === 36'hb, "burst word 1");
        @(posedge clk);
        #500 check(dq === 36'hc, "burst word 2");

        // CKE high freezes the pipeline for three edges
        command(1'b0, 19'h00021, 4'h0);
        @(posedge clk);
        #1000 ce_n = 1'b1; cke_n = 1'b1;
        repeat (3) @(posedge clk);
        #1000 cke_n = 1'b0;
        @(posedge clk);
        #500 check(dq !== 36'hb, "no data one edge after the command while frozen");
        @(posedge clk);
        #500 check(dq === 36'hb, "data two enabled edges after the command");

        // OE high releases the bus
        command(1'b0, 19'h00022, 4'h0);
        deselect;
        oe_n = 1'b1;
        repeat (2) @(posedge clk);
        #4000 check(dq === 36'hz, "OE high releases the bus");
        oe_n = 1'b0;

        check(u_sram.errors == 0, "no protocol errors");
        finish_test;
    end

endmodule
