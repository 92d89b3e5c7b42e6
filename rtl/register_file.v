// =============================================================================
// register_file.v : control registers, counters and SPI access
// =============================================================================

`default_nettype none

module register_file #(
    parameter integer VARIANT = 0
) (
    input  wire                                  clk,
    input  wire                                  reset,

    input  wire                                  spi_sclk,
    input  wire                                  spi_cs_n,
    input  wire                                  spi_mosi,
    output wire                                  spi_miso,

    output wire [3:0]                            threshold,
    output wire [((VARIANT != 0) ? 4 : 6)-1:0]   engine_enable,
    output wire [5:0]                            link_enable,
    output wire [5:0]                            tap_manual,
    output wire [41:0]                           tap_value,
    output wire                                  soft_reset_core,
    output wire                                  soft_reset_transmit,
    output wire                                  soft_reset_sram,
    output wire [5:0]                            soft_reset_link,
    output wire                                  spy_enable,
    output wire                                  spy_freeze,

    input  wire [5:0]                            core_phase_next,
    output wire                                  bend_enable,
    output wire                                  bend_bank,
    output wire [87:0]                           bend_boundaries,
    output reg                                   bend_table_write,
    output reg  [8:0]                            bend_table_address,
    output reg  [10:0]                           bend_table_data,

    input  wire [5:0]                            link_up,
    input  wire [5:0]                            link_trained,
    input  wire [5:0]                            link_aligned,
    input  wire [167:0]                          lane_taps,
    input  wire [5:0]                            link_clock_lost,
    input  wire [5:0]                            link_overflow_pulse,
    input  wire                                  core_pll_locked,
    input  wire                                  tx_pll_locked,
    input  wire                                  reference_lost,
    input  wire                                  tx_slot_valid,
    input  wire                                  core_slot_valid,
    input  wire [7:0]                            core_slot,

    input  wire                                  frame_write,
    input  wire [8:0]                            frame_write_address,
    input  wire [107:0]                          frame_write_data,

    input  wire                                  tx_word_clk,
    input  wire [1:0]                            not_ready_pulse,
    input  wire                                  phase_error_pulse,

    input  wire                                  spy_frozen,
    input  wire                                  spy_busy,
    input  wire [9:0]                            spy_write_pointer,
    input  wire                                  spy_event_written,

    input  wire [2:0]                            schedule_flags,

    output reg                                   sram_read_request,
    output reg  [18:0]                           sram_read_address,
    input  wire                                  sram_read_valid,
    input  wire [35:0]                           sram_read_data
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    // =========================================================================
    // Register addresses
    // =========================================================================

    localparam integer ADDRESS_ID             = 'h00;
    localparam integer ADDRESS_CONTROL        = 'h01;
    localparam integer ADDRESS_THRESHOLD      = 'h02;
    localparam integer ADDRESS_ENGINE_ENABLE  = 'h03;
    localparam integer ADDRESS_LINK_ENABLE    = 'h04;
    localparam integer ADDRESS_LINK_STATUS    = 'h05;
    localparam integer ADDRESS_CLOCK_STATUS   = 'h06;
    localparam integer ADDRESS_SCHEDULE       = 'h07;
    localparam integer ADDRESS_SPY_CONTROL    = 'h08;
    localparam integer ADDRESS_SPY_STATUS     = 'h09;
    localparam integer ADDRESS_SRAM_ADDRESS   = 'h0A;
    localparam integer ADDRESS_SRAM_DATA_LOW  = 'h0B;
    localparam integer ADDRESS_SRAM_DATA_HIGH = 'h0C;
    localparam integer ADDRESS_BEND_CONTROL   = 'h0D;
    localparam integer ADDRESS_BEND_STATUS    = 'h0E;
    localparam integer ADDRESS_BEND_TABLE     = 'h0F;
    localparam integer ADDRESS_BEND_BOUNDARY  = 'h60;
    localparam integer ADDRESS_LINKS          = 'h20;

    localparam [31:0] ID_VALUE = {16'h4854, 8'h04, 8'd0 + VARIANT[7:0]};

    localparam integer TOTALS     = 12;
    localparam integer LINK_STEPS = 18;
    localparam integer OVERFLOWS  = 6;
    localparam integer COUNTERS   = TOTALS + LINK_STEPS + OVERFLOWS + 2;
    localparam integer PULSES     = 11;

    localparam [3:0] THRESHOLD_RESET = 4'd5;

    // =========================================================================
    // SPI port
    // =========================================================================

    wire [13:0] read_pair_address;
    reg  [63:0] read_pair_data;
    wire        bus_write;
    wire        bus_read;
    wire [14:0] bus_address;
    wire [31:0] bus_write_data;

    spi_port u_spi (
        .clk               (clk),
        .reset             (reset),
        .spi_sclk          (spi_sclk),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .read_pair_address (read_pair_address),
        .read_pair_data    (read_pair_data),
        .bus_write         (bus_write),
        .bus_read          (bus_read),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data)
    );

    wire       bus_in_range = bus_address[14:7] == 8'd0;
    wire [6:0] bus_register = bus_address[6:0];

    wire register_write = bus_write && bus_in_range;

    function selects;
        input [6:0]   register;
        input integer address;
        begin
            selects = {25'd0, register} == address;
        end
    endfunction

    // =========================================================================
    // Configuration registers
    // =========================================================================

    reg          control_core;
    reg          control_transmit;
    reg          control_sram;
    reg  [5:0]   control_link;
    reg  [3:0]   threshold_value;
    reg  [NE-1:0] engine_enable_value;
    reg  [5:0]   link_enable_value;
    reg  [5:0]   tap_manual_setting;
    reg  [41:0]  tap_setting;
    reg          spy_enable_value;
    reg          spy_freeze_value;
    reg          auto_increment;

    wire clear_all = register_write && selects(bus_register, ADDRESS_CONTROL) && bus_write_data[31];

    always @(posedge clk) begin
        if (reset) begin
            control_core        <= 1'b0;
            control_transmit    <= 1'b0;
            control_sram        <= 1'b0;
            control_link        <= 6'd0;
            threshold_value     <= THRESHOLD_RESET;
            engine_enable_value <= {NE{1'b1}};
            link_enable_value   <= 6'h3F;
            spy_enable_value    <= 1'b1;
            spy_freeze_value    <= 1'b0;
        end else begin
            if (register_write && selects(bus_register, ADDRESS_CONTROL)) begin
                control_core     <= bus_write_data[0];
                control_transmit <= bus_write_data[1];
                control_sram     <= bus_write_data[2];
                control_link     <= bus_write_data[13:8];
            end

            if (register_write && selects(bus_register, ADDRESS_THRESHOLD))
                threshold_value <= bus_write_data[3:0];

            if (register_write && selects(bus_register, ADDRESS_ENGINE_ENABLE))
                engine_enable_value <= bus_write_data[NE-1:0];

            if (register_write && selects(bus_register, ADDRESS_LINK_ENABLE))
                link_enable_value <= bus_write_data[5:0];

            if (register_write && selects(bus_register, ADDRESS_SPY_CONTROL)) begin
                spy_enable_value <= bus_write_data[0];
                spy_freeze_value <= bus_write_data[1];
            end
        end
    end

    // Link tap controls
    genvar link;
    generate
        for (link = 0; link < 6; link = link + 1) begin : g_tap
            always @(posedge clk) begin
                if (reset) begin
                    tap_manual_setting[link]         <= 1'b0;
                    tap_setting[7*link +: 7]   <= 7'd0;
                end else if (register_write && selects(bus_register, ADDRESS_LINKS + 8 * link)) begin
                    tap_manual_setting[link]         <= bus_write_data[16];
                    tap_setting[7*link +: 7]   <= bus_write_data[6:0];
                end
            end
        end
    endgenerate

    assign soft_reset_core     = control_core;
    assign soft_reset_transmit = control_transmit;
    assign soft_reset_sram     = control_sram;
    assign soft_reset_link     = control_link;
    assign threshold           = threshold_value;
    assign engine_enable       = engine_enable_value;
    assign link_enable         = link_enable_value;
    assign tap_manual          = tap_manual_setting;
    assign tap_value           = tap_setting;
    assign spy_enable          = spy_enable_value;
    assign spy_freeze          = spy_freeze_value;

    // =========================================================================
    // Bend filter
    // =========================================================================

    localparam BOUNDARY_FILE = (VARIANT != 0) ? "rtl/bend_boundary_b.hex" : "rtl/bend_boundary_a.hex";
    localparam [5:0] SAMPLE_PHASE = 6'd58;

    reg        bend_enable_value;
    reg        bend_bank_value;
    reg        bend_refused;
    reg        bank_in_use;
    reg        sample_cycle;
    (* ram_style = "registers" *)
    reg [10:0] boundary [0:15];

    // Boundaries keep their configured values through every reset
    initial begin
        $readmemh(BOUNDARY_FILE, boundary, 0, 7);
        $readmemh(BOUNDARY_FILE, boundary, 8, 15);
        bank_in_use      = 1'b0;
        sample_cycle     = 1'b0;
        bend_table_write = 1'b0;
    end

    // A write is accepted only into the bank that is neither selected nor in
    // use, so no table changes under a slot that reads it.
    wire bend_table_request    = register_write && selects(bus_register, ADDRESS_BEND_TABLE);
    wire bend_boundary_request = register_write && bus_register[6:4] == ADDRESS_BEND_BOUNDARY[6:4];
    wire request_bank          = bend_table_request ? bus_write_data[24] : bus_register[3];
    wire bank_free             = request_bank != bend_bank_value && request_bank != bank_in_use;
    wire bend_request          = bend_table_request || bend_boundary_request;

    // The engines sample at the end of the same cycle
    always @(posedge clk) begin
        sample_cycle <= core_phase_next == SAMPLE_PHASE;
        if (sample_cycle)
            bank_in_use <= bend_bank_value;
    end

    always @(posedge clk) begin
        if (reset) begin
            bend_enable_value <= 1'b1;
            bend_bank_value   <= 1'b0;
            bend_refused      <= 1'b0;
            bend_table_write  <= 1'b0;
        end else begin
            bend_table_write <= bend_table_request && bank_free;

            if (register_write && selects(bus_register, ADDRESS_BEND_CONTROL)) begin
                bend_enable_value <= bus_write_data[0];
                bend_bank_value   <= bus_write_data[1];
            end

            if (clear_all || (register_write && selects(bus_register, ADDRESS_BEND_STATUS)))
                bend_refused <= 1'b0;
            else if (bend_request && !bank_free)
                bend_refused <= 1'b1;
        end

        bend_table_address <= {bus_write_data[24], bus_write_data[23:16]};
        bend_table_data    <= bus_write_data[10:0];

        if (bend_boundary_request && bank_free)
            boundary[{bus_register[3], bus_register[2:0]}] <= bus_write_data[10:0];
    end

    genvar layer;
    generate
        for (layer = 0; layer < 8; layer = layer + 1) begin : g_boundary
            assign bend_boundaries[11*layer +: 11] = boundary[{bend_bank_value, layer[2:0]}];
        end
    endgenerate

    assign bend_enable = bend_enable_value;
    assign bend_bank   = bend_bank_value;

    // =========================================================================
    // SRAM read window
    // =========================================================================

    wire data_low_read = bus_read && bus_in_range && bus_register == ADDRESS_SRAM_DATA_LOW[6:0];

    always @(posedge clk) begin
        sram_read_request <= 1'b0;

        if (reset) begin
            sram_read_address <= 19'd0;
            auto_increment    <= 1'b0;
        end else if (register_write && selects(bus_register, ADDRESS_SRAM_ADDRESS)) begin
            sram_read_address <= bus_write_data[18:0];
            auto_increment    <= bus_write_data[31];
            sram_read_request <= 1'b1;
        end else if (data_low_read && auto_increment) begin
            sram_read_address <= sram_read_address + 19'd1;
            sram_read_request <= 1'b1;
        end
    end

    // =========================================================================
    // Status synchronizers
    // =========================================================================

    (* async_reg = "true" *) reg [9:0] status_sync_0;
    (* async_reg = "true" *) reg [9:0] status_sync_1;

    always @(posedge clk) begin
        status_sync_0 <= {link_clock_lost, tx_slot_valid, reference_lost, tx_pll_locked, core_pll_locked};
        status_sync_1 <= status_sync_0;
    end

    wire [3:0] clock_flags     = status_sync_1[3:0];
    wire [5:0] clock_lost_flags = status_sync_1[9:4];

    // =========================================================================
    // Status snapshot
    // =========================================================================

    // The read table takes the status of the links, the slot timing and the
    // spy from a copy made every core cycle, so its multiplexer is placed
    // here and not pulled towards the sources across the die.
    reg [5:0]   link_up_status;
    reg [5:0]   link_trained_status;
    reg [5:0]   link_aligned_status;
    reg [167:0] lane_taps_status;
    reg         slot_valid_status;
    reg [7:0]   slot_status;
    reg         spy_frozen_status;
    reg         spy_busy_status;
    reg [9:0]   spy_pointer_status;
    reg         sram_valid_status;
    reg [35:0]  sram_data_status;

    (* keep *)
    always @(posedge clk) begin
        link_up_status      <= link_up;
        link_trained_status <= link_trained;
        link_aligned_status <= link_aligned;
        lane_taps_status    <= lane_taps;
        slot_valid_status   <= core_slot_valid;
        slot_status         <= core_slot;
        spy_frozen_status   <= spy_frozen;
        spy_busy_status     <= spy_busy;
        spy_pointer_status  <= spy_write_pointer;
        sram_valid_status   <= sram_read_valid;
        sram_data_status    <= sram_read_data;
    end

    // =========================================================================
    // Transmit events
    // =========================================================================

    // Each pulse becomes a toggle in the transmit domain. The toggles have no
    // reset, because a reset of either side would count a false event.
    reg [2:0] tx_toggle;

    initial tx_toggle = 3'd0;

    always @(posedge tx_word_clk)
        tx_toggle <= tx_toggle ^ {phase_error_pulse, not_ready_pulse};

    (* async_reg = "true" *) reg [2:0] tx_toggle_sync_0;
    (* async_reg = "true" *) reg [2:0] tx_toggle_sync_1;
    reg [2:0]                          tx_toggle_last;

    initial begin
        tx_toggle_sync_0 = 3'd0;
        tx_toggle_sync_1 = 3'd0;
        tx_toggle_last   = 3'd0;
    end

    always @(posedge clk) begin
        tx_toggle_sync_0 <= tx_toggle;
        tx_toggle_sync_1 <= tx_toggle_sync_0;
        tx_toggle_last   <= tx_toggle_sync_1;
    end

    wire [2:0] tx_event = tx_toggle_sync_1 ^ tx_toggle_last;

    // =========================================================================
    // Event inputs
    // =========================================================================

    // The pulses and the end entry writes are registered once, so the pending
    // counts and the pass start stay local. The keep stops synthesis from
    // sharing these flops and their decode with the merger and the spy.
    reg [9:0]  event_pulse;
    reg        entry_write;
    reg [6:0]  entry_address;
    reg        entry_end;
    reg [67:0] entry_counts;
    reg [2:0]  schedule_event;

    initial schedule_event = 3'd0;

    (* keep *)
    always @(posedge clk) begin
        event_pulse    <= {link_overflow_pulse, spy_event_written, tx_event};
        entry_write    <= frame_write;
        entry_address  <= frame_write_address[6:0];
        entry_end      <= frame_write_data[107];
        entry_counts   <= frame_write_data[67:0];
        schedule_event <= schedule_flags;
    end

    // =========================================================================
    // Schedule status
    // =========================================================================

    // A flag that arrives in the cycle of a clear stays set, so that no
    // fault goes unreported.
    reg [2:0] schedule_status;

    wire schedule_clear = clear_all || (register_write && selects(bus_register, ADDRESS_SCHEDULE));

    always @(posedge clk) begin
        if (reset)
            schedule_status <= 3'd0;
        else
            schedule_status <= (schedule_clear ? 3'd0 : schedule_status) | schedule_event;
    end

    // =========================================================================
    // Slot counts
    // =========================================================================

    wire unused_inputs = &{1'b0, frame_write_address[8:7], frame_write_data[106:68],
                           bus_write_data[30:19]};

    wire end_entry = entry_write && entry_address == 7'd17 && entry_end;

    wire       pass_start;
    reg        slot_pending;
    reg [67:0] slot_counts;

    always @(posedge clk) begin
        if (end_entry)
            slot_counts <= entry_counts;

        if (reset)
            slot_pending <= 1'b0;
        else if (end_entry)
            slot_pending <= 1'b1;
        else if (pass_start)
            slot_pending <= 1'b0;
    end

    // Event pulses wait in small saturating counts until the next pass
    wire [PULSES-1:0] pulse = {|schedule_event, event_pulse};
    reg  [3:0]        pulse_pending [0:PULSES-1];
    reg  [3:0]        pulse_taken   [0:PULSES-1];
    reg               pulse_any;

    integer kind;
    integer entry;

    always @(*) begin
        pulse_any = 1'b0;
        for (kind = 0; kind < PULSES; kind = kind + 1)
            pulse_any = pulse_any | (pulse_pending[kind] != 4'd0);
    end

    genvar source;
    generate
        for (source = 0; source < PULSES; source = source + 1) begin : g_pulse
            always @(posedge clk) begin
                if (reset) begin
                    pulse_pending[source] <= 4'd0;
                    pulse_taken[source]   <= 4'd0;
                end else if (pass_start) begin
                    pulse_pending[source] <= {3'd0, pulse[source]};
                    pulse_taken[source]   <= pulse_pending[source];
                end else if (pulse[source] && pulse_pending[source] != 4'hF) begin
                    pulse_pending[source] <= pulse_pending[source] + 4'd1;
                end
            end
        end
    endgenerate

    // =========================================================================
    // Counter memory
    // =========================================================================

    // Register address of each counter, in pass order
    localparam [7*COUNTERS-1:0] COUNTER_ADDRESSES = {
        7'h1D, 7'h1C,
        7'h4D, 7'h45, 7'h3D, 7'h35, 7'h2D, 7'h25,
        7'h4C, 7'h4B, 7'h4A, 7'h44, 7'h43, 7'h42, 7'h3C, 7'h3B, 7'h3A,
        7'h34, 7'h33, 7'h32, 7'h2C, 7'h2B, 7'h2A, 7'h24, 7'h23, 7'h22,
        7'h1B, 7'h1A, 7'h19, 7'h18, 7'h17, 7'h16, 7'h15, 7'h14, 7'h13,
        7'h12, 7'h11, 7'h10
    };

    reg                 pass_active;
    reg  [5:0]          pass_index;
    reg  [6:0]          pass_address;
    reg                 read_valid;
    reg  [5:0]          read_index;
    reg  [6:0]          read_address;
    reg                 read_cleared;
    reg                 held_valid;
    reg  [5:0]          held_index;
    reg  [6:0]          held_address;
    reg                 held_cleared;
    reg  [31:0]         held_value;
    reg  [10:0]         held_step;
    reg                 update_valid;
    reg  [5:0]          update_index;
    reg  [6:0]          update_address;
    reg  [31:0]         update_value;
    reg                 update_cleared;
    reg                 current_slot;
    reg  [67:0]         current_counts;
    reg  [COUNTERS-1:0] clear_request;

    assign pass_start = !reset && !pass_active && (slot_pending || pulse_any || clear_request != {COUNTERS{1'b0}});

    wire [5:0] pass_next = pass_start ? 6'd0 : pass_index + 6'd1;

    always @(posedge clk) begin
        if (reset) begin
            pass_active <= 1'b0;
            pass_index  <= 6'd0;
        end else if (pass_start) begin
            pass_active <= 1'b1;
            pass_index  <= 6'd0;
        end else if (pass_active) begin
            pass_index  <= pass_index + 6'd1;
            if (pass_index == COUNTERS[5:0] - 6'd1)
                pass_active <= 1'b0;
        end

        pass_address <= COUNTER_ADDRESSES[7*pass_next +: 7];

        if (pass_start) begin
            current_slot   <= slot_pending;
            current_counts <= slot_counts;
        end
    end

    (* ram_style = "block" *)
    reg [31:0] counter_memory [0:127];
    reg [31:0] counter_read;
    reg [31:0] window_read;
    reg        window_word;
    reg        window_word_last;

    integer address;

    initial
        for (address = 0; address < 128; address = address + 1)
            counter_memory[address] = 32'd0;

    always @(posedge clk) begin
        if (update_valid)
            counter_memory[update_address] <= update_value;
        counter_read <= counter_memory[pass_address];
        window_read  <= counter_memory[{read_pair_address[5:0], window_word}];
    end

    // =========================================================================
    // Counter update
    // =========================================================================

    wire [9:0] slot_overflow = current_counts[47:38];
    wire [5:0] slot_records  = current_counts[5:0];
    wire [5:0] slot_crc      = current_counts[53:48];
    wire [5:0] slot_missing  = current_counts[59:54];

    // Frames, CRC errors and incomplete slots of each link, in pass order
    reg [3*6-1:0] link_steps;

    always @(*) begin
        for (entry = 0; entry < 6; entry = entry + 1)
            link_steps[3*entry +: 3] = {slot_missing[entry], slot_crc[entry], !slot_missing[entry]};
    end

    wire [4:0] link_step_index = read_index[4:0] - TOTALS[4:0];

    reg [10:0] step;

    always @(*) begin
        case (read_index)
            6'd0:    step = 11'd1;
            6'd1:    step = {5'd0, slot_records} + {1'b0, slot_overflow};
            6'd2:    step = {5'd0, slot_records};
            6'd3:    step = {1'b0, slot_overflow};
            6'd4:    step = {3'd0, current_counts[37:30]};
            6'd5:    step = {3'd0, current_counts[29:22]};
            6'd6:    step = {3'd0, current_counts[21:14]};
            6'd7:    step = {3'd0, current_counts[13:6]};
            6'd37:   step = {3'd0, current_counts[67:60]};
            default: step = (link_step_index < LINK_STEPS[4:0]) ? {10'd0, link_steps[link_step_index]} : 11'd0;
        endcase
        if (!current_slot)
            step = 11'd0;

        // Event counts, taken whether or not the pass carries a slot
        case (read_index)
            6'd8:    step = {7'd0, pulse_taken[0]};
            6'd9:    step = {7'd0, pulse_taken[1]};
            6'd10:   step = {7'd0, pulse_taken[2]};
            6'd11:   step = {7'd0, pulse_taken[3]};
            6'd30:   step = {7'd0, pulse_taken[4]};
            6'd31:   step = {7'd0, pulse_taken[5]};
            6'd32:   step = {7'd0, pulse_taken[6]};
            6'd33:   step = {7'd0, pulse_taken[7]};
            6'd34:   step = {7'd0, pulse_taken[8]};
            6'd35:   step = {7'd0, pulse_taken[9]};
            6'd36:   step = {7'd0, pulse_taken[10]};
            default: ;
        endcase
    end

    // Read, hold, add, write back. A counter with a clear request restarts
    // from zero, and the counts still waiting for it are added to the zero.
    // The hold stage registers the memory read and the step, so that the
    // read, the 32-bit add and the write each have a core cycle of their own.
    always @(posedge clk) begin
        read_valid     <= pass_active && !reset;
        read_index     <= pass_index;
        read_address   <= pass_address;
        read_cleared   <= clear_request[pass_index];

        held_valid     <= read_valid && !reset;
        held_index     <= read_index;
        held_address   <= read_address;
        held_cleared   <= read_cleared;
        held_value     <= read_cleared ? 32'd0 : counter_read;
        held_step      <= step;

        update_valid   <= held_valid && !reset;
        update_index   <= held_index;
        update_address <= held_address;
        update_cleared <= held_cleared;
        update_value   <= held_value + {21'd0, held_step};
    end

    // A clear that arrives after its counter was read in a pass stays
    // requested for the next pass, so it wins over that pass's counts.
    genvar counter;
    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_clear
            wire cleared = register_write && bus_register == COUNTER_ADDRESSES[7*counter +: 7];

            always @(posedge clk) begin
                if (reset || clear_all || cleared)
                    clear_request[counter] <= 1'b1;
                else if (update_valid && update_cleared && update_index == counter)
                    clear_request[counter] <= 1'b0;
            end
        end
    endgenerate

    // =========================================================================
    // Read data
    // =========================================================================

    // The window alternates between the two words of the addressed pair.
    reg [63:0] window_pair;

    always @(posedge clk) begin
        window_word      <= !window_word && !reset;
        window_word_last <= window_word;
        if (window_word_last)
            window_pair[63:32] <= window_read;
        else
            window_pair[31:0]  <= window_read;
    end

    reg [32*128-1:0] read_table;
    reg [127:0]      counter_word;
    reg [127:0]      cleared_word;

    always @(*) begin
        read_table   = {32*128{1'b0}};
        counter_word = 128'd0;
        cleared_word = 128'd0;

        read_table[32*ADDRESS_ID             +: 32] = ID_VALUE;
        read_table[32*ADDRESS_CONTROL        +: 32] = {18'd0, control_link, 5'd0, control_sram,
                                                       control_transmit, control_core};
        read_table[32*ADDRESS_THRESHOLD      +: 32] = {28'd0, threshold_value};
        read_table[32*ADDRESS_ENGINE_ENABLE  +: 32] = {{(32-NE){1'b0}}, engine_enable_value};
        read_table[32*ADDRESS_LINK_ENABLE    +: 32] = {26'd0, link_enable_value};
        read_table[32*ADDRESS_LINK_STATUS    +: 32] = {2'd0, clock_lost_flags, 2'd0, link_aligned_status,
                                                       2'd0, link_trained_status, 2'd0, link_up_status};
        read_table[32*ADDRESS_CLOCK_STATUS   +: 32] = {16'd0, slot_status, 3'd0, slot_valid_status,
                                                       clock_flags};
        read_table[32*ADDRESS_SCHEDULE       +: 32] = {29'd0, schedule_status};
        read_table[32*ADDRESS_SPY_CONTROL    +: 32] = {30'd0, spy_freeze_value, spy_enable_value};
        read_table[32*ADDRESS_SPY_STATUS     +: 32] = {6'd0, spy_pointer_status, 14'd0, spy_busy_status,
                                                       spy_frozen_status};
        read_table[32*ADDRESS_SRAM_ADDRESS   +: 32] = {auto_increment, 12'd0, sram_read_address};
        read_table[32*ADDRESS_SRAM_DATA_LOW  +: 32] = sram_data_status[31:0];
        read_table[32*ADDRESS_SRAM_DATA_HIGH +: 32] = {sram_valid_status, 27'd0, sram_data_status[35:32]};
        read_table[32*ADDRESS_BEND_CONTROL   +: 32] = {30'd0, bend_bank_value, bend_enable_value};
        read_table[32*ADDRESS_BEND_STATUS    +: 32] = {23'd0, bank_in_use, 7'd0, bend_refused};

        for (entry = 0; entry < 16; entry = entry + 1)
            read_table[32*(ADDRESS_BEND_BOUNDARY + entry) +: 32] = {21'd0, boundary[entry]};

        for (entry = 0; entry < 6; entry = entry + 1) begin
            read_table[32*(ADDRESS_LINKS + 8*entry)     +: 32] = {15'd0, tap_manual_setting[entry], 9'd0,
                                                                  tap_setting[7*entry +: 7]};
            read_table[32*(ADDRESS_LINKS + 8*entry + 1) +: 32] = {1'b0, lane_taps_status[28*entry + 21 +: 7],
                                                                  1'b0, lane_taps_status[28*entry + 14 +: 7],
                                                                  1'b0, lane_taps_status[28*entry + 7  +: 7],
                                                                  1'b0, lane_taps_status[28*entry      +: 7]};
        end

        // A counter waiting for its clear reads as zero
        for (entry = 0; entry < COUNTERS; entry = entry + 1) begin
            counter_word[COUNTER_ADDRESSES[7*entry +: 7]] = 1'b1;
            cleared_word[COUNTER_ADDRESSES[7*entry +: 7]] = clear_request[entry];
        end
    end

    // The pair address is registered before the table select, and the
    // select is split in two registered levels, eight pairs each, so that
    // the route from the status sources across the die and the wide select
    // fall in different cycles. The table value then lags the address by
    // three core cycles, and the counter window still by four, against at
    // least seven between two SCLK rises.
    reg        pair_in_range;
    reg  [5:0] pair_index;
    reg        pair_in_range_late;
    reg  [5:0] pair_index_late;

    always @(posedge clk) begin
        pair_in_range      <= read_pair_address[13:6] == 8'd0;
        pair_index         <= read_pair_address[5:0];
        pair_in_range_late <= pair_in_range;
        pair_index_late    <= pair_index;
    end

    reg [64*8-1:0] group_table;
    integer        group;

    always @(posedge clk) begin
        for (group = 0; group < 8; group = group + 1)
            group_table[64*group +: 64] <= read_table[64*(8*group + {29'd0, pair_index[2:0]}) +: 64];
    end

    wire [1:0]  pair_counter = counter_word[2*pair_index_late +: 2];
    wire [1:0]  pair_cleared = cleared_word[2*pair_index_late +: 2];
    wire [63:0] pair_table   = group_table[64*pair_index_late[5:3] +: 64];

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_pair
            always @(posedge clk) begin
                if (!pair_in_range_late || (pair_counter[half] && pair_cleared[half]))
                    read_pair_data[32*half +: 32] <= 32'd0;
                else if (pair_counter[half])
                    read_pair_data[32*half +: 32] <= window_pair[32*half +: 32];
                else
                    read_pair_data[32*half +: 32] <= pair_table[32*half +: 32];
            end
        end
    endgenerate

endmodule

`default_nettype wire
