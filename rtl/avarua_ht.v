// =============================================================================
// avarua_ht.v : track finder top level, both variants
// =============================================================================

`default_nettype none

module avarua_ht #(
    parameter integer VARIANT = 0
) (
    input  wire        bunch_clk,
    input  wire        bunch_clk_tx,
    input  wire        slot_marker,
    input  wire        reset_n,
    output wire [3:0]  status,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    input  wire [5:0]  rx_clk,
    input  wire [23:0] rx_data,

    output wire [1:0]  tx_clk,
    output wire [7:0]  tx_data,

    output wire        sram_clk,
    output wire [18:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire        sram_cke_n,
    output wire [3:0]  sram_bw_n
);

/* verilator lint_off UNUSEDPARAM */
`include "avarua_params.vh"
/* verilator lint_on UNUSEDPARAM */

    // Counter pulses that the register file takes from the frame entries
    /* verilator lint_off PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    wire core_clk;
    wire sram_clk_int;
    wire tx_bit_clk;
    wire tx_word_clk;
    wire monitor_clk;
    wire core_pll_locked;
    wire tx_pll_locked;

    board_clocks u_clocks (
        .bunch_clk       (bunch_clk),
        .bunch_clk_tx    (bunch_clk_tx),
        .core_clk        (core_clk),
        .sram_clk_int    (sram_clk_int),
        .tx_bit_clk      (tx_bit_clk),
        .tx_word_clk     (tx_word_clk),
        .monitor_clk     (monitor_clk),
        .core_pll_locked (core_pll_locked),
        .tx_pll_locked   (tx_pll_locked)
    );

    wire [5:0] link_word_clk;
    wire       reference_lost;
    wire [5:0] link_clock_lost;

    wire monitor_reset_n;

    reset_sync u_monitor_reset (
        .clk           (monitor_clk),
        .async_reset_n (reset_n),
        .reset_n       (monitor_reset_n)
    );

    clock_monitor u_monitor (
        .monitor_clk     (monitor_clk),
        .monitor_reset_n (monitor_reset_n),
        .reference_clk    (bunch_clk),
        .reference_tx_clk (bunch_clk_tx),
        .link_clk         (link_word_clk),
        .reference_lost  (reference_lost),
        .link_clock_lost (link_clock_lost)
    );

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    wire soft_reset_core;
    wire soft_reset_transmit;
    wire soft_reset_sram;
    wire [5:0] soft_reset_link;

    wire register_reset_n;
    wire core_reset_n;
    wire tx_reset_n;
    wire timing_reset_n;
    wire sram_reset_n;

    reset_sync u_register_reset (
        .clk           (core_clk),
        .async_reset_n (reset_n & core_pll_locked),
        .reset_n       (register_reset_n)
    );

    reset_sync u_core_reset (
        .clk           (core_clk),
        .async_reset_n (reset_n & core_pll_locked & ~soft_reset_core),
        .reset_n       (core_reset_n)
    );

    reset_sync u_tx_reset (
        .clk           (tx_word_clk),
        .async_reset_n (reset_n & tx_pll_locked & ~soft_reset_transmit),
        .reset_n       (tx_reset_n)
    );

    reset_sync u_timing_reset (
        .clk           (tx_word_clk),
        .async_reset_n (reset_n & tx_pll_locked & ~reference_lost),
        .reset_n       (timing_reset_n)
    );

    reset_sync u_sram_reset (
        .clk           (sram_clk_int),
        .async_reset_n (reset_n & core_pll_locked & ~soft_reset_sram),
        .reset_n       (sram_reset_n)
    );

    wire register_reset = ~register_reset_n;
    wire core_reset     = ~core_reset_n;
    wire tx_reset       = ~tx_reset_n;
    wire timing_reset   = ~timing_reset_n;
    wire sram_reset     = ~sram_reset_n;

    // -------------------------------------------------------------------------
    // Slot timing
    // -------------------------------------------------------------------------

    wire        tx_slot_valid;
    wire        phase_error;
    wire [6:0]  tx_cycle_next;
    wire [7:0]  tx_slot_next;
    wire        tx_slot_valid_next;
    wire        tx_hold_next;
    wire [7:0]  core_slot;
    wire        core_slot_valid;
    wire [11:0] core_phase_next;
    wire [15:0] core_slot_next;
    wire [1:0]  core_slot_valid_next;

    // Every unit takes its reset one clock after the synchronizer, from a
    // local copy next to its loads (slot_copy in the core domain), and the
    // slot timing does the same. The core side has one copy for each half
    // of the die: side 0 serves links 0 to 3, the router, the engines, the
    // register file and the spy, side 1 links 4 and 5 and the merger.
    reg timing_core_reset;
    reg timing_tx_reset;

    // Asserted from power-up, like the synchronizers they copy
    initial begin
        timing_core_reset = 1'b1;
        timing_tx_reset   = 1'b1;
    end

    (* keep *)
    always @(posedge core_clk)
        timing_core_reset <= core_reset;

    (* keep *)
    always @(posedge tx_word_clk)
        timing_tx_reset <= timing_reset;

    // The marker is sampled in its I/O cell on the falling word clock edge,
    // half a word period after the edge that coincides with its launch, and
    // Q1 presents it at the next rising edge, in the fabric cycle in which a
    // rising-edge fabric flop would have taken it. Out-of-context runs of the
    // slot timing cannot place an I/O cell, so the cell stays at the top.
    wire marker_capture;

    IDDRX1F u_marker_capture (
        .D    (slot_marker),
        .SCLK (tx_word_clk),
        .RST  (1'b0),
        .Q0   (),
        .Q1   (marker_capture)
    );

    slot_timing #(
        .VARIANT (VARIANT)
    ) u_timing (
        .tx_word_clk     (tx_word_clk),
        .tx_reset        (timing_tx_reset),
        .marker_capture  (marker_capture),
        .hold_request    (reference_lost),
        .tx_cycle        (),
        .tx_slot         (),
        .tx_slot_valid   (tx_slot_valid),
        .tx_hold         (),
        .phase_error     (phase_error),
        .tx_cycle_next      (tx_cycle_next),
        .tx_slot_next       (tx_slot_next),
        .tx_slot_valid_next (tx_slot_valid_next),
        .tx_hold_next       (tx_hold_next),
        .core_clk        (core_clk),
        .core_reset      (timing_core_reset),
        .core_phase           (),
        .core_slot            (core_slot),
        .core_slot_valid      (core_slot_valid),
        .core_phase_next      (core_phase_next),
        .core_slot_next       (core_slot_next),
        .core_slot_valid_next (core_slot_valid_next)
    );

    // -------------------------------------------------------------------------
    // Registers and SPI
    // -------------------------------------------------------------------------

    wire [3:0]    threshold;
    wire [NE-1:0] engine_enable;
    wire [5:0]    link_enable;
    wire [5:0]    tap_manual;
    wire [41:0]   tap_value;
    wire          spy_enable;
    wire          spy_freeze;

    wire [5:0]    link_up;
    wire [5:0]    link_trained;
    wire [5:0]    link_aligned;
    wire [167:0]  lane_taps;
    wire [5:0]    link_overflow;

    wire [1:0]    frame_write;
    wire [17:0]   frame_write_address;
    wire [215:0]  frame_write_data;
    wire [1:0]    not_ready_pulse;
    wire [2:0]    schedule_flags;

    wire          spy_frozen;
    wire          spy_busy;
    wire [9:0]    spy_write_pointer;
    wire          spy_event_written;
    wire          sram_read_request;
    wire [18:0]   sram_read_address;
    wire          sram_read_valid;
    wire [35:0]   sram_read_data;

    wire          bend_enable;
    wire          bend_bank;
    wire [87:0]   bend_boundaries;
    wire          bend_table_write;
    wire [8:0]    bend_table_address;
    wire [10:0]   bend_table_data;

    register_file #(
        .VARIANT (VARIANT)
    ) u_registers (
        .clk                 (core_clk),
        .reset               (register_reset),
        .spi_sclk            (spi_sclk),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .threshold           (threshold),
        .engine_enable       (engine_enable),
        .link_enable         (link_enable),
        .tap_manual          (tap_manual),
        .tap_value           (tap_value),
        .soft_reset_core     (soft_reset_core),
        .soft_reset_transmit (soft_reset_transmit),
        .soft_reset_sram     (soft_reset_sram),
        .soft_reset_link     (soft_reset_link),
        .spy_enable          (spy_enable),
        .spy_freeze          (spy_freeze),
        .core_phase_next     (core_phase_next[5:0]),
        .bend_enable         (bend_enable),
        .bend_bank           (bend_bank),
        .bend_boundaries     (bend_boundaries),
        .bend_table_write    (bend_table_write),
        .bend_table_address  (bend_table_address),
        .bend_table_data     (bend_table_data),
        .link_up             (link_up),
        .link_trained        (link_trained),
        .link_aligned        (link_aligned),
        .lane_taps           (lane_taps),
        .link_clock_lost     (link_clock_lost),
        .link_overflow_pulse (link_overflow),
        .core_pll_locked     (core_pll_locked),
        .tx_pll_locked       (tx_pll_locked),
        .reference_lost      (reference_lost),
        .tx_slot_valid       (tx_slot_valid),
        .core_slot_valid     (core_slot_valid),
        .core_slot           (core_slot),
        .frame_write         (frame_write[0]),
        .frame_write_address (frame_write_address[8:0]),
        .frame_write_data    (frame_write_data[107:0]),
        .tx_word_clk         (tx_word_clk),
        .not_ready_pulse     (not_ready_pulse),
        .phase_error_pulse   (phase_error),
        .spy_frozen          (spy_frozen),
        .spy_busy            (spy_busy),
        .spy_write_pointer   (spy_write_pointer),
        .spy_event_written   (spy_event_written),
        .schedule_flags      (schedule_flags),
        .sram_read_request   (sram_read_request),
        .sram_read_address   (sram_read_address),
        .sram_read_valid     (sram_read_valid),
        .sram_read_data      (sram_read_data)
    );

    // -------------------------------------------------------------------------
    // Link receivers
    // -------------------------------------------------------------------------

    wire [5:0]   head_valid;
    wire [17:0]  head_type;
    wire [287:0] head_word;
    wire [5:0]   head_pop;

    wire         step_next;
    wire         check_next;
    wire         last_next;
    wire [5:0]   word_present;
    wire [17:0]  word_type;
    wire [287:0] word;
    wire [5:0]   word_in_range;
    wire [5:0]   done_incomplete;
    wire [5:0]   done_crc_error;

    genvar link;
    generate
        for (link = 0; link < 6; link = link + 1) begin : g_receiver
            localparam integer SIDE = (link < 4) ? 0 : 1;

            wire       link_core_reset;
            wire [5:0] link_phase;
            wire [7:0] link_slot;

            slot_copy u_control (
                .clk             (core_clk),
                .reset_in        (core_reset),
                .phase_next      (core_phase_next[6*SIDE +: 6]),
                .slot_next       (core_slot_next[8*SIDE +: 8]),
                .slot_valid_next (core_slot_valid_next[SIDE]),
                .reset           (link_core_reset),
                .phase           (link_phase),
                .slot            (link_slot),
                .slot_valid      ()
            );

            // Link 5 keeps its history and crossing FIFO in distributed RAM.
            // nextpnr serves block RAM clocks from eight global networks only,
            // and the core, SRAM, transmit word and other five link clocks
            // already take all eight.
            link_receiver #(
                .VARIANT     (VARIANT),
                .LINK        (link),
                .DISTRIBUTED ((link == 5) ? 1 : 0)
            ) u_receiver (
                .rx_clk_pin       (rx_clk[link]),
                .rx_data_pins     (rx_data[4*link +: 4]),
                .core_clk         (core_clk),
                .core_reset       (link_core_reset),
                .link_reset       (soft_reset_link[link]),
                .clock_lost       (link_clock_lost[link]),
                .board_reset      (~reset_n),
                .head_valid       (head_valid[link]),
                .head_type        (head_type[3*link +: 3]),
                .head_word        (head_word[48*link +: 48]),
                .head_pop         (head_pop[link]),
                .link_up          (link_up[link]),
                .tap_manual       (tap_manual[link]),
                .tap_value        (tap_value[7*link +: 7]),
                .lane_taps        (lane_taps[28*link +: 28]),
                .trained          (link_trained[link]),
                .aligned          (link_aligned[link]),
                .crc_errors_pulse (),
                .frames_pulse     (),
                .overflow_pulse   (link_overflow[link]),
                .word_clk         (link_word_clk[link])
            );

            // Read schedule, the router's on the left and a local copy on
            // the right, so that no schedule path crosses the die
            wire reader_step_next;
            wire reader_check_next;
            wire reader_last_next;

            if (SIDE == 0) begin : g_shared_schedule
                assign reader_step_next  = step_next;
                assign reader_check_next = check_next;
                assign reader_last_next  = last_next;
            end else begin : g_own_schedule
                read_schedule u_schedule (
                    .clk             (core_clk),
                    .reset           (link_core_reset),
                    .phase_next      (core_phase_next[6*SIDE +: 6]),
                    .slot_valid_next (core_slot_valid_next[SIDE]),
                    .step_next       (reader_step_next),
                    .check_next      (reader_check_next),
                    .last_next       (reader_last_next),
                    .position_next   ()
                );
            end

            // Header check and pop beside the FIFO head
            link_reader #(
                .VARIANT (VARIANT)
            ) u_reader (
                .clk              (core_clk),
                .reset            (link_core_reset),
                .step_next        (reader_step_next),
                .check_next       (reader_check_next),
                .last_next        (reader_last_next),
                .slot_valid_next  (core_slot_valid_next[SIDE]),
                .core_phase       (link_phase),
                .core_slot        (link_slot),
                .link_enable      (link_enable[link]),
                .head_valid       (head_valid[link]),
                .head_type        (head_type[3*link +: 3]),
                .head_word        (head_word[48*link +: 48]),
                .head_pop         (head_pop[link]),
                .link_up          (link_up[link]),
                .word_present     (word_present[link]),
                .word_type        (word_type[3*link +: 3]),
                .word             (word[48*link +: 48]),
                .word_in_range    (word_in_range[link]),
                .done_incomplete  (done_incomplete[link]),
                .done_crc_error   (done_crc_error[link])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Stub router
    // -------------------------------------------------------------------------

    wire [215:0]    stub_data;
    wire [23:0]     stub_bend;
    wire [6*NE-1:0] stub_write;
    wire            counts_valid;
    wire [7:0]      counts_slot;
    wire [7:0]      drop_range;
    wire [7:0]      drop_eta;
    wire [7:0]      drop_capacity;
    wire [5:0]      incomplete;
    wire [5:0]      crc_error;
    wire            spy_valid;
    wire [7:0]      spy_slot;
    wire [5:0]      spy_position;
    wire [287:0]    spy_words;
    wire [5:0]      spy_present;

    wire       router_reset;
    wire [7:0] router_slot;

    slot_copy u_router_control (
        .clk             (core_clk),
        .reset_in        (core_reset),
        .phase_next      (core_phase_next[5:0]),
        .slot_next       (core_slot_next[7:0]),
        .slot_valid_next (core_slot_valid_next[0]),
        .reset           (router_reset),
        .phase           (),
        .slot            (router_slot),
        .slot_valid      ()
    );

    stub_router #(
        .VARIANT (VARIANT)
    ) u_router (
        .clk                  (core_clk),
        .reset                (router_reset),
        .core_phase_next      (core_phase_next[5:0]),
        .core_slot            (router_slot),
        .core_slot_valid_next (core_slot_valid_next[0]),
        .step_next            (step_next),
        .check_next           (check_next),
        .last_next            (last_next),
        .word_present         (word_present),
        .word_type            (word_type),
        .word                 (word),
        .word_in_range        (word_in_range),
        .done_incomplete      (done_incomplete),
        .done_crc_error       (done_crc_error),
        .stub_data            (stub_data),
        .stub_bend            (stub_bend),
        .stub_write           (stub_write),
        .counts_valid         (counts_valid),
        .counts_slot          (counts_slot),
        .drop_range           (drop_range),
        .drop_eta             (drop_eta),
        .drop_capacity        (drop_capacity),
        .incomplete           (incomplete),
        .crc_error            (crc_error),
        .spy_valid            (spy_valid),
        .spy_slot             (spy_slot),
        .spy_position         (spy_position),
        .spy_words            (spy_words),
        .spy_present          (spy_present)
    );

    // -------------------------------------------------------------------------
    // HT engines
    // -------------------------------------------------------------------------

    wire [12*NE-1:0] candidate_count;
    wire [12*NE-1:0] rank_offset;
    wire [NE-1:0]    record_valid;
    wire [5*NE-1:0]  record_rank;
    wire [96*NE-1:0] record;
    wire [8*NE-1:0]  drop_list;
    wire [8*NE-1:0]  drop_bend;
    wire [NE-1:0]    queue_overrun;
    wire [NE-1:0]    readout_late;

    genvar engine;
    generate
        for (engine = 0; engine < NE; engine = engine + 1) begin : g_engine
            wire       engine_reset;
            wire [5:0] engine_phase;
            wire [7:0] engine_slot;
            wire       engine_slot_valid;

            slot_copy u_control (
                .clk             (core_clk),
                .reset_in        (core_reset),
                .phase_next      (core_phase_next[5:0]),
                .slot_next       (core_slot_next[7:0]),
                .slot_valid_next (core_slot_valid_next[0]),
                .reset           (engine_reset),
                .phase           (engine_phase),
                .slot            (engine_slot),
                .slot_valid      (engine_slot_valid)
            );

            ht_engine #(
                .VARIANT (VARIANT),
                .ENGINE  (engine)
            ) u_engine (
                .clk                (core_clk),
                .reset              (engine_reset),
                .core_phase         (engine_phase),
                .core_slot          (engine_slot),
                .core_slot_valid    (engine_slot_valid),
                .threshold          (threshold),
                .enable             (engine_enable[engine]),
                .stub_write         (stub_write[6*engine +: 6]),
                .stub_data          (stub_data),
                .stub_bend          (stub_bend),
                .bend_enable        (bend_enable),
                .bend_bank          (bend_bank),
                .bend_boundaries    (bend_boundaries),
                .bend_table_write   (bend_table_write),
                .bend_table_address (bend_table_address),
                .bend_table_data    (bend_table_data),
                .candidate_count    (candidate_count[12*engine +: 12]),
                .rank_offset        (rank_offset[12*engine +: 12]),
                .record_valid       (record_valid[engine]),
                .record_rank        (record_rank[5*engine +: 5]),
                .record             (record[96*engine +: 96]),
                .drop_list          (drop_list[8*engine +: 8]),
                .drop_bend          (drop_bend[8*engine +: 8]),
                .queue_overrun      (queue_overrun[engine]),
                .readout_late       (readout_late[engine])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Merger and frame buffers
    // -------------------------------------------------------------------------

    wire [17:0]  frame_address;
    wire [215:0] frame_data;
    wire [3:0]   page_toggle;
    wire         record_late;

    wire       merger_reset;
    wire [5:0] merger_phase;
    wire [7:0] merger_slot;
    wire       merger_slot_valid;

    slot_copy u_merger_control (
        .clk             (core_clk),
        .reset_in        (core_reset),
        .phase_next      (core_phase_next[11:6]),
        .slot_next       (core_slot_next[15:8]),
        .slot_valid_next (core_slot_valid_next[1]),
        .reset           (merger_reset),
        .phase           (merger_phase),
        .slot            (merger_slot),
        .slot_valid      (merger_slot_valid)
    );

    candidate_merger #(
        .VARIANT (VARIANT)
    ) u_merger (
        .core_clk            (core_clk),
        .core_reset          (merger_reset),
        .core_phase          (merger_phase),
        .core_slot           (merger_slot),
        .core_slot_valid     (merger_slot_valid),
        .candidate_count     (candidate_count),
        .rank_offset         (rank_offset),
        .record_valid        (record_valid),
        .record_rank         (record_rank),
        .record              (record),
        .drop_list           (drop_list),
        .drop_bend           (drop_bend),
        .counts_valid        (counts_valid),
        .counts_slot         (counts_slot),
        .drop_range          (drop_range),
        .drop_eta            (drop_eta),
        .drop_capacity       (drop_capacity),
        .incomplete          (incomplete),
        .crc_error           (crc_error),
        .record_late         (record_late),
        .frame_write         (frame_write),
        .frame_write_address (frame_write_address),
        .frame_write_data    (frame_write_data),
        .page_toggle         (page_toggle),
        .tx_word_clk         (tx_word_clk),
        .frame_address       (frame_address),
        .frame_data          (frame_data)
    );

    // -------------------------------------------------------------------------
    // Output transmitters
    // -------------------------------------------------------------------------

    genvar output_link;
    generate
        for (output_link = 0; output_link < 2; output_link = output_link + 1) begin : g_transmitter
            // Local copies of the reset, one word cycle after the
            // synchronizer, and of the slot count, loaded from its next value
            reg       transmit_reset;
            reg [6:0] transmit_cycle;
            reg [7:0] transmit_slot;
            reg       transmit_slot_valid;
            reg       transmit_hold;

            initial transmit_reset = 1'b1;

            (* keep *)
            always @(posedge tx_word_clk) begin
                transmit_reset      <= tx_reset;
                transmit_cycle      <= tx_cycle_next;
                transmit_slot       <= tx_slot_next;
                transmit_slot_valid <= tx_slot_valid_next;
                transmit_hold       <= tx_hold_next;
            end

            link_transmitter #(
                .VARIANT (VARIANT),
                .LINK    (output_link)
            ) u_transmitter (
                .tx_word_clk     (tx_word_clk),
                .tx_bit_clk      (tx_bit_clk),
                .tx_reset        (transmit_reset),
                .tx_cycle        (transmit_cycle),
                .tx_slot         (transmit_slot),
                .tx_slot_valid   (transmit_slot_valid),
                .tx_hold         (transmit_hold),
                .not_ready       (not_ready_pulse[output_link]),
                .frame_address   (frame_address[9*output_link +: 9]),
                .frame_data      (frame_data[108*output_link +: 108]),
                .page_toggle     (page_toggle),
                .tx_clk_pin      (tx_clk[output_link]),
                .tx_data_pins    (tx_data[4*output_link +: 4])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Spy capture and SRAM
    // -------------------------------------------------------------------------

    wire spy_reset;

    slot_copy u_spy_control (
        .clk             (core_clk),
        .reset_in        (core_reset),
        .phase_next      (core_phase_next[5:0]),
        .slot_next       (core_slot_next[7:0]),
        .slot_valid_next (core_slot_valid_next[0]),
        .reset           (spy_reset),
        .phase           (),
        .slot            (),
        .slot_valid      ()
    );

    spy_sram #(
        .VARIANT (VARIANT)
    ) u_spy (
        .core_clk            (core_clk),
        .core_reset          (spy_reset),
        .register_reset      (register_reset),
        .spy_enable          (spy_enable),
        .spy_freeze          (spy_freeze),
        .spy_frozen          (spy_frozen),
        .spy_busy            (spy_busy),
        .spy_write_pointer   (spy_write_pointer),
        .spy_event_written   (spy_event_written),
        .spy_valid           (spy_valid),
        .spy_slot            (spy_slot),
        .spy_position        (spy_position),
        .spy_words           (spy_words),
        .spy_present         (spy_present),
        .frame_write         (frame_write),
        .frame_write_address (frame_write_address),
        .frame_write_data    (frame_write_data),
        .sram_read_request   (sram_read_request),
        .sram_read_address   (sram_read_address),
        .sram_read_valid     (sram_read_valid),
        .sram_read_data      (sram_read_data),
        .sram_clk_int        (sram_clk_int),
        .sram_reset          (sram_reset),
        .sram_clk            (sram_clk),
        .sram_addr           (sram_addr),
        .sram_dq             (sram_dq),
        .sram_ce_n           (sram_ce_n),
        .sram_we_n           (sram_we_n),
        .sram_oe_n           (sram_oe_n),
        .sram_adv_ld_n       (sram_adv_ld_n),
        .sram_cke_n          (sram_cke_n),
        .sram_bw_n           (sram_bw_n)
    );

    // -------------------------------------------------------------------------
    // Schedule flags
    // -------------------------------------------------------------------------

    // Each flag comes from a flop in its unit and is high for one cycle at
    // every fault. The register file registers the ORs once more.
    assign schedule_flags = {|readout_late, record_late, |queue_overrun};

    // -------------------------------------------------------------------------
    // Status pins
    // -------------------------------------------------------------------------

    // The pin takes the transmit valid bit from a flop of its own, so that
    // the slot timing's flop is not drawn towards the pin.
    reg status_transmit_valid;

    (* keep *)
    always @(posedge tx_word_clk)
        status_transmit_valid <= tx_slot_valid_next;

    assign status = {core_slot_valid, status_transmit_valid, &link_up, core_pll_locked & tx_pll_locked};

    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
