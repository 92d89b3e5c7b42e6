// =============================================================================
// slot_timing.v : slot marker capture and slot phase for both domains
// =============================================================================

`default_nettype none

module slot_timing #(
    parameter integer VARIANT = 0
) (
    // Transmit domain
    input  wire       tx_word_clk,
    input  wire       tx_reset,
    input  wire       marker_capture,
    input  wire       hold_request,
    output reg  [6:0] tx_cycle,
    output reg  [7:0] tx_slot,
    output reg        tx_slot_valid,
    output reg        tx_hold,
    output reg        phase_error,
    output reg  [6:0] tx_cycle_next,
    output reg  [7:0] tx_slot_next,
    output reg        tx_slot_valid_next,
    output wire       tx_hold_next,

    // Core domain
    input  wire       core_clk,
    input  wire       core_reset,
    output wire [5:0]  core_phase,
    output wire [7:0]  core_slot,
    output wire        core_slot_valid,
    output wire [11:0] core_phase_next,
    output wire [15:0] core_slot_next,
    output wire [1:0]  core_slot_valid_next
);

    /* verilator lint_off UNUSEDPARAM */
    `include "avarua_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam [6:0] LAST_CYCLE      = 7'd107;
    localparam [6:0] LONG_CHECK      = 7'd3;
    localparam [6:0] MIDDLE_CYCLE    = 7'd53;
    localparam [2:0] ERROR_SPACING   = 3'd5;
    localparam [2:0] RESTART_SLOTS   = 3'd4;
    localparam [5:0] LAST_PHASE      = 6'd62;
    localparam [6:0] TOGGLE_TIMEOUT  = 7'd64;

    // -------------------------------------------------------------------------
    // Marker capture
    // -------------------------------------------------------------------------

    // marker_capture comes from the marker's I/O cell, sampled on the falling
    // edge and presented at the next rising edge. The retiming flop after it
    // moves tx_cycle 0 to the fourth word cycle after the marker edge, which
    // puts core cycle 0 between 4.3 and 6.3 core cycles after it, inside the
    // window the core schedule uses.
    reg marker_retimed;
    reg marker_previous;

    always @(posedge tx_word_clk) begin
        marker_retimed  <= marker_capture;
        marker_previous <= marker_retimed;
    end

    wire marker_rise = marker_retimed & ~marker_previous;

    // -------------------------------------------------------------------------
    // Transmit slot counter
    // -------------------------------------------------------------------------

    reg       marker_seen;
    reg       marker_taken;
    reg       slot_marked;
    reg [6:0] candidate_cycle;
    reg       candidate_live;
    reg       candidate_match;
    reg       cycle_wrap;
    reg       early_half;
    reg       number_valid;
    reg       number_valid_next;
    reg [2:0] restart_guard;
    reg [2:0] restart_guard_next;
    reg       guard_clear;
    reg [1:0] hold_sync;

    wire out_of_phase = marker_rise & ~cycle_wrap;

    // A marker out of phase is taken only when one came at the same cycle a
    // slot before and neither slot started with a marker in phase. Once the
    // number is valid any other marker is ignored, so the count runs free.
    // The cycle decodes are registered one cycle ahead, to keep them off
    // the next values that the transmitters copy.
    wire confirm_ready   = candidate_live & candidate_match & ~slot_marked;
    wire confirm         = out_of_phase & confirm_ready;
    wire restart         = marker_rise & (~number_valid | confirm);
    wire slot_start      = restart | (marker_seen & cycle_wrap);

    // A confirmed restart in the second half of the count starts the next
    // slot early, one in the first half restarts the slot already counted.
    wire increment  = (marker_seen & cycle_wrap) | (marker_rise & ~number_valid) | (confirm & early_half);

    // The guard and candidate compares are made on both outcomes of the
    // slot start and selected by it, because comparing the next values
    // put the marker decode and the count in series, 1.9 ns over the word
    // clock at full size.
    wire guard_zero     = (restart_guard == 3'd0);
    wire guard_low      = (restart_guard[2:1] == 2'd0);
    wire match_at_start = (candidate_cycle == 7'd0);
    wire match_at_count = (tx_cycle + 7'd1 == candidate_cycle);

    // Next values, also for the transmitters' local copies
    // The transmitters' valid bit is held low from the cycle after a
    // confirmed restart for four slot starts, so the frames of the slots
    // whose processing the restart cut at an arbitrary core phase are sent
    // as not ready. The core keeps the number valid, because a header
    // dropped in an invalid slot would cost the first slot after it.
    always @(*) begin
        tx_cycle_next      = slot_start ? 7'd0 : tx_cycle + 7'd1;
        tx_slot_next       = increment ? tx_slot + 8'd1 : tx_slot;
        number_valid_next  = number_valid;
        restart_guard_next = restart_guard;

        if (confirm)
            restart_guard_next = RESTART_SLOTS;
        else if (slot_start && restart_guard != 3'd0)
            restart_guard_next = restart_guard - 3'd1;

        // Long marker
        if (marker_taken && tx_cycle == LONG_CHECK && marker_retimed) begin
            tx_slot_next      = 8'd0;
            number_valid_next = 1'b1;
        end

        if (tx_reset) begin
            tx_cycle_next      = 7'd0;
            tx_slot_next       = 8'd0;
            number_valid_next  = 1'b0;
            restart_guard_next = 3'd0;
        end

        tx_slot_valid_next = number_valid_next & guard_clear;
    end

    // The keep stops synthesis from merging these flops into the equal
    // copies of a transmitter.
    (* keep *)
    always @(posedge tx_word_clk) begin
        tx_cycle      <= tx_cycle_next;
        tx_slot       <= tx_slot_next;
        tx_slot_valid <= tx_slot_valid_next;
        number_valid  <= number_valid_next;
        restart_guard <= restart_guard_next;
        guard_clear   <= tx_reset | (~confirm & (slot_start ? guard_low : guard_zero));
    end

    // Marker state
    always @(posedge tx_word_clk) begin
        if (tx_reset) begin
            marker_seen    <= 1'b0;
            marker_taken   <= 1'b0;
            slot_marked    <= 1'b0;
            candidate_live <= 1'b0;
        end else begin
            if (marker_rise) begin
                marker_seen  <= 1'b1;
                marker_taken <= cycle_wrap | restart;
            end

            if (slot_start)
                slot_marked <= marker_rise;

            if (restart)
                candidate_live <= 1'b0;
            else if (out_of_phase)
                candidate_live <= ~slot_marked;
            else if (candidate_match)
                candidate_live <= 1'b0;
        end

        if (out_of_phase)
            candidate_cycle <= tx_cycle;

        candidate_match <= ((slot_start | tx_reset) ? match_at_start : match_at_count) & ~out_of_phase;
    end

    // Cycle decodes, one cycle ahead
    always @(posedge tx_word_clk) begin
        cycle_wrap <= ~tx_reset & ~slot_start & (tx_cycle == LAST_CYCLE - 7'd1);

        if (tx_reset || slot_start)
            early_half <= 1'b0;
        else if (tx_cycle == MIDDLE_CYCLE - 7'd1)
            early_half <= 1'b1;
    end

    // Phase errors
    // An early or late marker and the slot start without it are one or two
    // cycles apart. Pulses are spaced six cycles apart so that each one
    // crosses to the core counter as its own toggle.
    reg [1:0] error_owed;
    reg [2:0] error_wait;

    initial phase_error = 1'b0;

    wire       error_event = marker_seen & (marker_rise ^ cycle_wrap);
    wire [2:0] error_total = {1'b0, error_owed} + {2'b00, error_event};
    wire       error_issue = (error_wait == 3'd0) & (error_total != 3'd0);

    always @(posedge tx_word_clk) begin
        if (tx_reset) begin
            phase_error <= 1'b0;
            error_owed  <= 2'd0;
            error_wait  <= 3'd0;
        end else begin
            phase_error <= error_issue;

            if (error_issue)
                error_owed <= error_total[1:0] - 2'd1;
            else if (error_event && error_owed != 2'd3)
                error_owed <= error_owed + 2'd1;

            if (error_issue)
                error_wait <= ERROR_SPACING;
            else if (error_wait != 3'd0)
                error_wait <= error_wait - 3'd1;
        end
    end

    // Hold request from the monitor domain
    assign tx_hold_next = tx_reset | hold_sync[1] | ~marker_seen;

    (* keep *)
    always @(posedge tx_word_clk) begin
        tx_hold <= tx_hold_next;

        if (tx_reset)
            hold_sync <= 2'b11;
        else
            hold_sync <= {hold_sync[0], hold_request};
    end

    // -------------------------------------------------------------------------
    // Toggle and stable data to the core
    // -------------------------------------------------------------------------

    reg       slot_toggle;
    reg [7:0] cross_slot;
    reg       cross_valid;

    always @(posedge tx_word_clk) begin
        if (tx_reset) begin
            slot_toggle <= 1'b0;
            cross_slot  <= 8'd0;
            cross_valid <= 1'b0;
        end else if (marker_seen && tx_cycle == 7'd0) begin
            slot_toggle <= ~slot_toggle;
            cross_slot  <= tx_slot;
            cross_valid <= number_valid;
        end
    end

    // -------------------------------------------------------------------------
    // Core side
    // -------------------------------------------------------------------------

    // First synchronizer stage, shared by both sides
    (* async_reg = "true" *)
    reg toggle_meta;

    always @(posedge core_clk)
        toggle_meta <= slot_toggle;

    // Side 0 serves the left half of the die and side 1 the right half.
    // Each takes its own second synchronizer stage from the one first stage,
    // so both resolve the same toggle in the same cycle and stay equal.
    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            (* async_reg = "true" *)
            reg       toggle_sync;
            reg       toggle_previous;
            reg [7:0] held_slot;
            reg       held_valid;
            reg [5:0] phase;
            reg [7:0] slot;
            reg       slot_valid;
            reg [6:0] silent_cycles;
            reg       silent;

            wire toggle_change = toggle_sync ^ toggle_previous;

            // Toggle and slot data
            // The data are taken one cycle before the toggle change is acted
            // on, when they have been stable for a core cycle, so both sides
            // hold the same value.
            (* keep *)
            always @(posedge core_clk) begin
                toggle_sync     <= toggle_meta;
                toggle_previous <= toggle_sync;
                held_slot       <= cross_slot;
                held_valid      <= cross_valid;
            end

            // Next phase, slot and valid bit
            // silent equals (silent_cycles == TOGGLE_TIMEOUT) in every cycle.
            // It is set one count ahead to keep the compare off the path to
            // the slot copies. Both start at zero at configuration.
            assign core_phase_next[6*side +: 6] =
                (core_reset || toggle_change || phase == LAST_PHASE) ? 6'd0 : phase + 6'd1;
            assign core_slot_next[8*side +: 8] =
                  core_reset             ? 8'd0
                : toggle_change          ? held_slot
                : phase == LAST_PHASE    ? slot + 8'd1
                : slot;
            assign core_slot_valid_next[side] =
                  core_reset    ? 1'b0
                : toggle_change ? held_valid
                : slot_valid && !silent;

            // Starts at its configuration value, because the unreset bin
            // generations of the engines step on the phase from the first
            // clock edge, before the core reset has taken effect.
            initial phase = 6'd0;

            // The keep stops synthesis from merging the two sides, and from
            // merging a side into the units' slot copies, which load the
            // same next values.
            (* keep *)
            always @(posedge core_clk) begin
                if (core_reset) begin
                    phase         <= 6'd0;
                    slot          <= 8'd0;
                    slot_valid    <= 1'b0;
                    silent_cycles <= TOGGLE_TIMEOUT;
                    silent        <= 1'b1;
                end else if (toggle_change) begin
                    phase         <= 6'd0;
                    slot          <= held_slot;
                    slot_valid    <= held_valid;
                    silent_cycles <= 7'd0;
                    silent        <= 1'b0;
                end else begin
                    // Free run without a toggle
                    if (phase == LAST_PHASE) begin
                        phase <= 6'd0;
                        slot  <= slot + 8'd1;
                    end else begin
                        phase <= phase + 6'd1;
                    end

                    if (!silent) begin
                        silent_cycles <= silent_cycles + 7'd1;
                        silent        <= (silent_cycles == TOGGLE_TIMEOUT - 7'd1);
                    end else
                        slot_valid <= 1'b0;
                end
            end
        end
    endgenerate

    // Registered values for the register file and status pin
    assign core_phase      = g_side[0].phase;
    assign core_slot       = g_side[0].slot;
    assign core_slot_valid = g_side[0].slot_valid;

endmodule

`default_nettype wire
