// =============================================================================
// merge_frame_buffer.v : dual-clock 512 x 108 frame buffer
// =============================================================================

`default_nettype none

module merge_frame_buffer (
    input  wire         write_clk,
    input  wire         write_enable,
    input  wire [8:0]   write_address,
    input  wire [107:0] write_data,

    input  wire         read_clk,
    input  wire [8:0]   read_address,
    output reg  [107:0] read_data
);

    // The block RAM output register is enabled, so read data take three read
    // clock cycles from the address. The array clock-to-output alone does not
    // meet the transmit word clock into a fabric flop.
    wire [107:0] ram_data;

    initial read_data = 108'd0;

    // Configuration clears every entry, so an unwritten page reads invalid.
    // The 36-bit read uses the pseudo dual-port primitive, whose one output
    // register mode covers both halves of the word. A true dual-port block
    // at width 36 takes the upper half through port A's register mode.
    genvar block;
    generate
        for (block = 0; block < 3; block = block + 1) begin : g_block
            wire [35:0] data_in = write_data[36*block +: 36];
            wire [35:0] data_out;

            PDPW16KD #(
                .DATA_WIDTH_W (36),
                .DATA_WIDTH_R (36),
                .REGMODE      ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_W   ("0b000"),
                .CSDECODE_R   ("0b000"),
                .GSR          ("DISABLED")
            ) u_ram (
                .DI35 (data_in[35]), .DI34 (data_in[34]), .DI33 (data_in[33]), .DI32 (data_in[32]),
                .DI31 (data_in[31]), .DI30 (data_in[30]), .DI29 (data_in[29]), .DI28 (data_in[28]),
                .DI27 (data_in[27]), .DI26 (data_in[26]), .DI25 (data_in[25]), .DI24 (data_in[24]),
                .DI23 (data_in[23]), .DI22 (data_in[22]), .DI21 (data_in[21]), .DI20 (data_in[20]),
                .DI19 (data_in[19]), .DI18 (data_in[18]), .DI17 (data_in[17]), .DI16 (data_in[16]),
                .DI15 (data_in[15]), .DI14 (data_in[14]), .DI13 (data_in[13]), .DI12 (data_in[12]),
                .DI11 (data_in[11]), .DI10 (data_in[10]), .DI9  (data_in[9]), .DI8  (data_in[8]),
                .DI7  (data_in[7]), .DI6  (data_in[6]), .DI5  (data_in[5]), .DI4  (data_in[4]),
                .DI3  (data_in[3]), .DI2  (data_in[2]), .DI1  (data_in[1]), .DI0  (data_in[0]),
                .ADW8 (write_address[8]), .ADW7 (write_address[7]), .ADW6 (write_address[6]),
                .ADW5 (write_address[5]), .ADW4 (write_address[4]), .ADW3 (write_address[3]),
                .ADW2 (write_address[2]), .ADW1 (write_address[1]), .ADW0 (write_address[0]),
                .BE3  (1'b1), .BE2 (1'b1), .BE1 (1'b1), .BE0 (1'b1),
                .CEW  (write_enable),
                .CLKW (write_clk),
                .CSW2 (1'b0), .CSW1 (1'b0), .CSW0 (1'b0),
                .ADR13 (read_address[8]), .ADR12 (read_address[7]), .ADR11 (read_address[6]),
                .ADR10 (read_address[5]), .ADR9  (read_address[4]), .ADR8  (read_address[3]),
                .ADR7  (read_address[2]), .ADR6  (read_address[1]), .ADR5  (read_address[0]),
                .ADR4  (1'b0), .ADR3 (1'b0), .ADR2 (1'b0), .ADR1 (1'b0), .ADR0 (1'b0),
                .CER  (1'b1),
                .OCER (1'b1),
                .CLKR (read_clk),
                .CSR2 (1'b0), .CSR1 (1'b0), .CSR0 (1'b0),
                .RST  (1'b0),
                .DO35 (data_out[35]), .DO34 (data_out[34]), .DO33 (data_out[33]), .DO32 (data_out[32]),
                .DO31 (data_out[31]), .DO30 (data_out[30]), .DO29 (data_out[29]), .DO28 (data_out[28]),
                .DO27 (data_out[27]), .DO26 (data_out[26]), .DO25 (data_out[25]), .DO24 (data_out[24]),
                .DO23 (data_out[23]), .DO22 (data_out[22]), .DO21 (data_out[21]), .DO20 (data_out[20]),
                .DO19 (data_out[19]), .DO18 (data_out[18]), .DO17 (data_out[17]), .DO16 (data_out[16]),
                .DO15 (data_out[15]), .DO14 (data_out[14]), .DO13 (data_out[13]), .DO12 (data_out[12]),
                .DO11 (data_out[11]), .DO10 (data_out[10]), .DO9  (data_out[9]), .DO8  (data_out[8]),
                .DO7  (data_out[7]), .DO6  (data_out[6]), .DO5  (data_out[5]), .DO4  (data_out[4]),
                .DO3  (data_out[3]), .DO2  (data_out[2]), .DO1  (data_out[1]), .DO0  (data_out[0])
            );

            assign ram_data[36*block +: 36] = data_out;
        end
    endgenerate

    always @(posedge read_clk)
        read_data <= ram_data;

endmodule

`default_nettype wire
