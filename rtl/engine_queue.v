// =============================================================================
// engine_queue.v : link stub queue storage, one row a position
// =============================================================================

`default_nettype none

module engine_queue #(
    parameter integer WIDTH      = 36,
    parameter integer DEPTH_BITS = 9,
    parameter integer SIDE_WIDTH = 4
) (
    input  wire                  clk,
    input  wire                  write,
    input  wire [DEPTH_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]      write_data,
    input  wire [SIDE_WIDTH-1:0] side_write_data,
    input  wire [DEPTH_BITS-1:0] read_address,
    output reg  [WIDTH-1:0]      read_data,
    input  wire [5:0]            side_read_address,
    output wire [SIDE_WIDTH-1:0] side_read_data
);

    // The engine reads a row only after the edge that wrote it, and rows
    // pending never exceed 64 of the 512 entries, so a read never meets a
    // write to its address except while the head is idle. no_rw_check keeps
    // synthesis from adding collision bypass logic around the block RAM.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1<<DEPTH_BITS)-1];

    always @(posedge clk) begin
        if (write)
            memory[write_address] <= write_data;
    end

    always @(posedge clk) begin
        read_data <= memory[read_address];
    end

    // ---- side store ----
    // Distributed RAM of 64 rows, the most rows ever pending. The engine
    // reads it at the registered head row, so its word arrives with the
    // block RAM word of the same row.
    reg [SIDE_WIDTH-1:0] side [0:63];

    always @(posedge clk) begin
        if (write)
            side[write_address[5:0]] <= side_write_data;
    end

    assign side_read_data = side[side_read_address];

endmodule

`default_nettype wire
