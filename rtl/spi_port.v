// =============================================================================
// spi_port.v : SPI slave, mode 0, oversampled in the core clock
// =============================================================================

`default_nettype none

module spi_port (
    input  wire        clk,
    input  wire        reset,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,

    output wire [13:0] read_pair_address,
    input  wire [63:0] read_pair_data,

    output reg         bus_write,
    output reg         bus_read,
    output reg  [14:0] bus_address,
    output reg  [31:0] bus_write_data
);

    // =========================================================================
    // Pin synchronizers
    // =========================================================================

    // These flops have no reset, so that a chip select that fell while the
    // port was in reset is seen as already low when the reset ends.
    (* async_reg = "true" *) reg [1:0] sclk_sync;
    (* async_reg = "true" *) reg [1:0] cs_sync;
    (* async_reg = "true" *) reg [1:0] mosi_sync;
    reg                                sclk_last;

    initial begin
        sclk_sync = 2'b00;
        cs_sync   = 2'b11;
        mosi_sync = 2'b00;
        sclk_last = 1'b0;
    end

    always @(posedge clk) begin
        sclk_sync <= {sclk_sync[0], spi_sclk};
        cs_sync   <= {cs_sync[0], spi_cs_n};
        mosi_sync <= {mosi_sync[0], spi_mosi};
        sclk_last <= sclk_sync[1];
    end

    wire selected  = !cs_sync[1];
    wire sclk_rise = sclk_sync[1] && !sclk_last;
    wire mosi_bit  = mosi_sync[1];

    // =========================================================================
    // Transaction
    // =========================================================================

    reg        armed;
    reg        active;
    reg [5:0]  bit_count;
    reg [15:0] command;
    reg [31:0] data_shift;

    wire        is_read      = command[15];
    wire [31:0] read_word    = mosi_bit ? read_pair_data[63:32] : read_pair_data[31:0];
    wire        command_last = bit_count == 6'd15;
    wire        data_last    = bit_count == 6'd47;
    wire        data_phase   = bit_count >= 6'd16 && bit_count <= 6'd47;

    // Address bits [14:1] are complete one SCLK period before the last
    // address bit, so the register file can fetch both candidate words early.
    assign read_pair_address = command[13:0];

    wire unused_shift = data_shift[31];

    // The write strobe starts low, because the boundary registers take a
    // write even while the register file is in reset.
    initial bus_write = 1'b0;

    always @(posedge clk) begin
        bus_write <= 1'b0;
        bus_read  <= 1'b0;

        if (reset) begin
            armed     <= 1'b0;
            active    <= 1'b0;
            bit_count <= 6'd0;
            spi_miso  <= 1'b0;
        end else if (!selected) begin
            armed     <= 1'b1;
            active    <= 1'b0;
            bit_count <= 6'd0;
            spi_miso  <= 1'b0;
        end else if (armed) begin
            armed     <= 1'b0;
            active    <= 1'b1;
        end else if (active && sclk_rise && bit_count != 6'd48) begin
            bit_count <= bit_count + 6'd1;

            if (bit_count < 6'd16)
                command <= {command[14:0], mosi_bit};

            // First data bit
            if (command_last) begin
                data_shift <= read_word;
                spi_miso   <= command[14] && read_word[31];
            end

            // Data bits
            if (data_phase) begin
                data_shift <= {data_shift[30:0], mosi_bit};
                spi_miso   <= is_read && !data_last && data_shift[30];
            end

            // End of transaction
            if (data_last) begin
                bus_address    <= command[14:0];
                bus_write_data <= {data_shift[30:0], mosi_bit};
                bus_write      <= !is_read;
                bus_read       <= is_read;
            end
        end
    end

endmodule

`default_nettype wire
