// =============================================================================
// async_fifo.v : dual-clock FIFO with first-word-fall-through head
// =============================================================================

`default_nettype none

module async_fifo #(
    parameter integer WIDTH       = 51,
    parameter integer ADDR_BITS   = 9,
    parameter integer DISTRIBUTED = 0
) (
    input  wire             write_clk,
    input  wire             write_reset,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             full,

    input  wire             read_clk,
    input  wire             read_reset,
    output reg              head_valid,
    output wire [WIDTH-1:0] head_data,
    input  wire             head_pop
);

    localparam integer DEPTH = 1 << ADDR_BITS;

    function [ADDR_BITS:0] to_gray;
        input [ADDR_BITS:0] binary;
        begin
            to_gray = binary ^ (binary >> 1);
        end
    endfunction

    // Pointer increments are written as plain logic because a carry chain
    // costs an extra feed cell after packing.
    function [ADDR_BITS:0] increment;
        input [ADDR_BITS:0] value;
        input               enable;
        integer             index;
        reg                 carry;
        begin
            carry = enable;
            for (index = 0; index <= ADDR_BITS; index = index + 1) begin
                increment[index] = value[index] ^ carry;
                carry            = carry & value[index];
            end
        end
    endfunction

    function [ADDR_BITS:0] advance_two;
        input [ADDR_BITS:0] value;
        integer             index;
        reg                 carry;
        begin
            carry          = 1'b1;
            advance_two[0] = value[0];
            for (index = 1; index <= ADDR_BITS; index = index + 1) begin
                advance_two[index] = value[index] ^ carry;
                carry              = carry & value[index];
            end
        end
    endfunction

    reg [ADDR_BITS:0] write_gray;
    reg [ADDR_BITS:0] read_gray;

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    reg [ADDR_BITS:0] write_pointer;
    reg [ADDR_BITS:0] write_gray_ahead;
    reg               full_flag;

    (* async_reg = "true" *)
    reg [ADDR_BITS:0] read_gray_meta;
    (* async_reg = "true" *)
    reg [ADDR_BITS:0] read_gray_sync;

    // Full pattern of a read pointer in Gray code
    function [ADDR_BITS:0] full_gray;
        input [ADDR_BITS:0] gray;
        begin
            full_gray = {~gray[ADDR_BITS:ADDR_BITS-1], gray[ADDR_BITS-2:0]};
        end
    endfunction

    // The full flag is registered from the next write pointer, so the write
    // enable does not wait for the pointer compare. It uses the synchronized
    // read pointer of the previous cycle and therefore clears one cycle later
    // than a direct compare, which matters only when the router stops reading.
    wire write_accept = write_enable && !full_flag;

    assign full = full_flag;


    always @(posedge write_clk) begin
        if (write_reset) begin
            write_pointer    <= {(ADDR_BITS + 1){1'b0}};
            write_gray       <= {(ADDR_BITS + 1){1'b0}};
            write_gray_ahead <= to_gray({{ADDR_BITS{1'b0}}, 1'b1});
            read_gray_meta   <= {(ADDR_BITS + 1){1'b0}};
            read_gray_sync   <= {(ADDR_BITS + 1){1'b0}};
            full_flag        <= 1'b0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            if (write_accept) begin
                write_pointer    <= increment(write_pointer, 1'b1);
                write_gray       <= write_gray_ahead;
                write_gray_ahead <= to_gray(advance_two(write_pointer));
                full_flag        <= (write_gray_ahead == full_gray(read_gray_sync));
            end else begin
                full_flag        <= (write_gray == full_gray(read_gray_sync));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    // The head and the entry behind it are held in flops, and the memory is
    // read one entry ahead of them, so a pop only enables those flops and
    // selects the next memory address. The pop decision is made from the
    // registered head in the same cycle, and the memory output, the pointer
    // increment and the empty compare stay out of that path.
    reg [ADDR_BITS:0]   read_pointer_ahead;
    reg [ADDR_BITS-1:0] fetch_pointer;
    reg [ADDR_BITS:0]   fetch_pointer_ahead;
    reg [ADDR_BITS:0]   fetch_gray;
    reg [1:0]           loaded;
    reg [WIDTH-1:0]     head_register;
    reg [WIDTH-1:0]     next_register;
    reg [WIDTH-1:0]     fetch_data;

    (* async_reg = "true" *)
    reg [ADDR_BITS:0] write_gray_meta;
    (* async_reg = "true" *)
    reg [ADDR_BITS:0] write_gray_sync;

    // Fetch address: the first entry not held in a flop
    wire pop         = head_pop && head_valid;
    wire fetch_fresh = (fetch_gray != write_gray_sync);
    wire fetch_take  = fetch_fresh && (!loaded[1] || head_pop);

    wire [ADDR_BITS-1:0] fetch_address = fetch_take ? fetch_pointer_ahead[ADDR_BITS-1:0] : fetch_pointer;
    wire [1:0]           loaded_next   = loaded - {1'b0, pop} + {1'b0, fetch_take};

    // -------------------------------------------------------------------------
    // Memory
    // -------------------------------------------------------------------------

    // In distributed RAM the write clock reaches only slice clock inputs,
    // which nextpnr can serve from any of the sixteen global networks.
    // Read by synthesis only, through the attribute
    /* verilator lint_off UNUSEDPARAM */
    localparam MEMORY_STYLE = (DISTRIBUTED != 0) ? "distributed" : "block";
    /* verilator lint_on UNUSEDPARAM */

    (* ram_style = MEMORY_STYLE *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge write_clk)
        if (write_accept)
            memory[write_pointer[ADDR_BITS-1:0]] <= write_data;

    // An entry is fetched at the earliest in the cycle in which its pointer
    // leaves the synchronizer, more than one core cycle after its write.
    always @(posedge read_clk)
        fetch_data <= memory[fetch_address];

    // -------------------------------------------------------------------------
    // Pointers and head flops
    // -------------------------------------------------------------------------

    always @(posedge read_clk) begin
        if (read_reset) begin
            read_pointer_ahead  <= {{ADDR_BITS{1'b0}}, 1'b1};
            read_gray           <= {(ADDR_BITS + 1){1'b0}};
            fetch_pointer       <= {ADDR_BITS{1'b0}};
            fetch_pointer_ahead <= {{ADDR_BITS{1'b0}}, 1'b1};
            fetch_gray          <= {(ADDR_BITS + 1){1'b0}};
            write_gray_meta     <= {(ADDR_BITS + 1){1'b0}};
            write_gray_sync     <= {(ADDR_BITS + 1){1'b0}};
            loaded              <= 2'd0;
            head_valid          <= 1'b0;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;

            if (pop) begin
                read_pointer_ahead <= increment(read_pointer_ahead, 1'b1);
                read_gray          <= to_gray(read_pointer_ahead);
            end

            if (fetch_take) begin
                fetch_pointer       <= fetch_pointer_ahead[ADDR_BITS-1:0];
                fetch_pointer_ahead <= increment(fetch_pointer_ahead, 1'b1);
                fetch_gray          <= to_gray(fetch_pointer_ahead);
            end

            loaded     <= loaded_next;
            head_valid <= (loaded_next != 2'd0);
        end
    end

    // Head and entry behind it
    always @(posedge read_clk) begin
        if (head_pop || loaded == 2'd0)
            head_register <= loaded[1] ? next_register : fetch_data;
        if (head_pop || !loaded[1])
            next_register <= fetch_data;
    end

    assign head_data = head_register;

endmodule

`default_nettype wire
