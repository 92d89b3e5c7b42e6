// =============================================================================
// tap_control_tb.v : unit testbench of the tap mover and eye scan
// =============================================================================

`timescale 1ns/1ps

module tap_control_tb;

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    localparam integer CLOCK_PERIOD  = 8;
    localparam integer SLOT_CYCLES   = 108;
    localparam integer SCAN_STEPS    = 16;
    localparam integer STEP_TAPS     = 8;
    localparam integer MAX_TAP       = 127;
    localparam integer TRAIN_SLOTS   = 20;
    localparam integer TRAIN_CYCLES  = 2060;
    localparam integer MOVE_CYCLES   = 3;
    localparam integer SETTLE_SLOTS  = 4;
    localparam integer CONTROL_LAG   = 2;

    // Decision time allowed on top of MOVE_CYCLES a tap for a manual move
    localparam integer MOVE_OVERHEAD = 6;

    // -------------------------------------------------------------------------
    // Unit under test
    // -------------------------------------------------------------------------

    reg        clk        = 1'b0;
    reg        reset      = 1'b1;
    reg        slot_tick  = 1'b0;
    reg        hit        = 1'b0;
    reg        framed     = 1'b0;
    reg        manual     = 1'b0;
    reg  [6:0] manual_tap = 7'd0;
    wire       load_n;
    wire       move;
    wire       direction;
    wire [6:0] tap;
    wire       trained;

    rx_tap_control u_dut (
        .clk          (clk),
        .reset        (reset),
        .slot_tick    (slot_tick),
        .hit          (hit),
        .frame_passed (framed),
        .manual       (manual),
        .manual_tap   (manual_tap),
        .load_n       (load_n),
        .move         (move),
        .direction    (direction),
        .tap          (tap),
        .trained      (trained)
    );

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    // -------------------------------------------------------------------------
    // Options
    // -------------------------------------------------------------------------

    string      case_name;
    reg [127:0] eye;
    integer     position;
    integer     centre;
    integer     centre_alt;
    integer     exact;
    integer     release_at;
    integer     first_tap;
    integer     next_tap;
    integer     reset_slot;
    real        bound;
    integer     position_first;
    integer     position_last;
    integer     position_step;
    integer     drift_low;
    integer     drift_high;
    integer     drift_step;
    integer     noise_step;
    integer     frames_after;
    integer     frames_step;
    integer     frame_pulse;
    integer     keep;

    initial begin
        if (!$value$plusargs("case=%s",       case_name))  case_name  = "scan";
        if (!$value$plusargs("eye=%h",        eye))        eye        = 128'd0;
        if (!$value$plusargs("position=%d",   position))   position   = 80;
        if (!$value$plusargs("centre=%d",     centre))     centre     = -1;
        if (!$value$plusargs("centre_alt=%d", centre_alt)) centre_alt = -1;
        if (!$value$plusargs("exact=%d",      exact))      exact      = 1;
        if (!$value$plusargs("release=%d",    release_at)) release_at = 30;
        if (!$value$plusargs("manual_tap=%d", first_tap))  first_tap  = 0;
        if (!$value$plusargs("next_tap=%d",   next_tap))   next_tap   = -1;
        if (!$value$plusargs("reset_slot=%d", reset_slot)) reset_slot = 10;
        if (!$value$plusargs("bound=%f",      bound))      bound      = 4.0;
        if (!$value$plusargs("position_first=%d", position_first)) position_first = 0;
        if (!$value$plusargs("position_last=%d",  position_last))  position_last  = SLOT_CYCLES - 1;
        if (!$value$plusargs("position_step=%d",  position_step))  position_step  = 1;
        if (!$value$plusargs("drift_low=%d",      drift_low))      drift_low      = 0;
        if (!$value$plusargs("drift_high=%d",     drift_high))     drift_high     = 0;
        if (!$value$plusargs("drift_step=%d",     drift_step))     drift_step     = 1;
        if (!$value$plusargs("noise_step=%d",     noise_step))     noise_step     = 11;
        if (!$value$plusargs("frames_after=%d",   frames_after))   frames_after   = 1;
        if (!$value$plusargs("frames_step=%d",    frames_step))    frames_step    = -1;
        if (!$value$plusargs("framed=%d",         frame_pulse))    frame_pulse    = 0;
        if (!$value$plusargs("keep=%d",           keep))           keep           = 0;
    end

    // -------------------------------------------------------------------------
    // Checks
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
    // DELAYF model, slot timing, sync pattern and monitors
    // -------------------------------------------------------------------------

    // Everything below runs on the falling clock edge with blocking
    // assignments. The unit's registered outputs are then steady, and the
    // slot tick and hit set here are steady at the next rising edge.

    integer cycle            = 0;
    integer slot_count       = SLOT_CYCLES - 1;
    integer slots            = 0;
    integer delay_tap        = 0;
    reg     move_before      = 1'b0;
    reg     direction_before = 1'b0;
    integer last_fall        = -1000;
    integer fall_gap_min     = 1 << 30;
    integer fall_gap_max     = 0;
    integer step_done_max    = 0;
    integer step_done        = 0;

    integer compared           = 0;
    integer mismatches         = 0;
    integer overruns           = 0;
    integer direction_slips    = 0;
    integer unknowns           = 0;
    integer loads              = 0;
    integer trained_cycles     = 0;
    integer trained_moving     = 0;
    integer trained_in_reset   = 0;
    integer trained_early      = 0;
    integer trained_off_target = 0;
    integer moves_away         = 0;

    reg        reset_before      = 1'b1;
    reg        manual_before     = 1'b0;
    reg  [6:0] manual_tap_before = 7'd0;
    integer    control_age       = 0;

    integer previous_tap   = 0;
    reg     previous_valid = 1'b0;

    // Sender state: frames carry the sync pattern from slot frames_from on,
    // and a single noise hit can be planted at one scan step before that
    integer frames_from  = 0;
    reg     frames       = 1'b1;
    reg     noise_left   = 1'b0;
    integer frames_cycle = 0;
    integer hits         = 0;

    // Scan record, rebuilt from the tap seen at the sync position
    reg         step_hit [0:SCAN_STEPS-1];
    integer     scan_length       = 0;
    integer     scans_since_start = 0;
    integer     scans_total       = 0;
    reg [127:0] centre_mask       = 128'd0;
    integer     centre_low        = -1;
    integer     centre_high       = -1;
    integer     best_length       = 0;
    integer     first_step_slot   = 0;
    integer     last_step_slot    = 0;
    integer     start_slot        = 0;

    // Eye drift, in taps over the SCAN_STEPS slots of a scan, counted from
    // the release of reset. The eye moves as a whole and is not widened.
    integer drift       = 0;
    integer drift_start = 0;

    function automatic integer offset_at(input integer slot);
        real moved;
        begin
            moved     = drift * (slot - drift_start) / (1.0 * SCAN_STEPS);
            offset_at = moved < 0.0 ? -$rtoi(0.5 - moved) : $rtoi(moved + 0.5);
        end
    endfunction

    function automatic integer eye_offset;
        eye_offset = offset_at(slots);
    endfunction

    function automatic reg good(input integer value);
        integer shifted;
        begin
            shifted = value - eye_offset();
            good    = (value >= 0 && value <= MAX_TAP && shifted >= 0 && shifted <= MAX_TAP) ?
                      eye[shifted] : 1'b0;
        end
    endfunction

    // Centre of the widest run of passing taps as the eye lies now
    function automatic real eye_centre;
        integer value, run, widest, widest_end;
        begin
            run        = 0;
            widest     = 0;
            widest_end = -1;
            for (value = 0; value <= MAX_TAP; value = value + 1) begin
                run = good(value) ? run + 1 : 0;
                if (run > widest) begin
                    widest     = run;
                    widest_end = value;
                end
            end
            eye_centre = widest > 0 ? widest_end - (widest - 1) / 2.0 : -1.0;
        end
    endfunction

    // A step passes when its hit saw the sync at tap x and at tap x - 8 one
    // slot earlier. The lower of two equal runs is taken, and the centre is
    // the middle of max(x - 8, 0) of its first step and x of its last.
    task automatic close_scan;
        integer step, run, start, chosen, upper;
        string  pattern;
        begin
            best_length = 0;
            run         = 0;
            for (step = 0; step < SCAN_STEPS; step = step + 1) begin
                run = step_hit[step] ? run + 1 : 0;
                if (run > best_length)
                    best_length = run;
            end

            centre_mask = 128'd0;
            centre_low  = -1;
            centre_high = -1;
            run         = 0;
            for (step = 0; step < SCAN_STEPS; step = step + 1) begin
                run = step_hit[step] ? run + 1 : 0;
                if (best_length > 0 && run == best_length) begin
                    start  = step - best_length + 1;
                    chosen = ((start > 0 ? STEP_TAPS * (start - 1) : 0) + STEP_TAPS * step) / 2;
                    if (centre_low < 0) begin
                        centre_low = chosen;
                        centre_mask[chosen] = 1'b1;
                    end
                    centre_high = chosen;
                end
            end

            pattern = "";
            for (step = 0; step < SCAN_STEPS; step = step + 1)
                pattern = {pattern, step_hit[step] ? "1" : "0"};
            scans_since_start = scans_since_start + 1;
            scans_total       = scans_total + 1;
            $display("INFO scan %0d at cycle %0d: steps 0..15 %0s, longest run %0d, centre %0d",
                     scans_total, cycle, pattern, best_length, centre_low);
        end
    endtask

    always @(negedge clk) begin
        cycle = cycle + 1;

        // Control changes
        if (reset !== reset_before || manual !== manual_before || manual_tap !== manual_tap_before)
            control_age = 0;
        else
            control_age = control_age + 1;
        if (reset || (manual_before && !manual)) begin
            scans_since_start = 0;
            scan_length       = 0;
            centre_mask       = 128'd0;
        end
        reset_before      = reset;
        manual_before     = manual;
        manual_tap_before = manual_tap;

        // DELAYF
        if (^{load_n, move, direction} === 1'bx && !reset)
            unknowns = unknowns + 1;
        if (load_n === 1'b0) begin
            if (delay_tap != 0)
                loads = loads + 1;
            delay_tap = 0;
        end else if (move_before === 1'b1 && move === 1'b0) begin
            if (direction !== direction_before)
                direction_slips = direction_slips + 1;
            if (manual && !reset && control_age > 0 &&
                (direction_before ? delay_tap <= manual_tap : delay_tap >= manual_tap))
                moves_away = moves_away + 1;
            if (!direction_before) begin
                if (delay_tap == MAX_TAP)
                    overruns = overruns + 1;
                else
                    delay_tap = delay_tap + 1;
            end else begin
                if (delay_tap == 0)
                    overruns = overruns + 1;
                else
                    delay_tap = delay_tap - 1;
            end
            if (cycle - last_fall < 3 * MOVE_CYCLES) begin
                if (cycle - last_fall < fall_gap_min) fall_gap_min = cycle - last_fall;
                if (cycle - last_fall > fall_gap_max) fall_gap_max = cycle - last_fall;
            end
            last_fall = cycle;
            step_done = slot_count;
        end
        move_before      = move;
        direction_before = direction;

        // Tap record against the DELAYF
        if (load_n === 1'b1 && move === 1'b0 && !reset) begin
            compared = compared + 1;
            if (tap !== delay_tap[6:0]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 5)
                    $display("INFO cycle %0d: tap %0d, DELAYF at %0d", cycle, tap, delay_tap);
            end
        end

        // Trained
        if (trained === 1'b1) begin
            trained_cycles = trained_cycles + 1;
            if (move === 1'b1 || load_n === 1'b0)
                trained_moving = trained_moving + 1;
            if (reset)
                trained_in_reset = trained_in_reset + 1;
            // The unit registers manual and manual_tap, so trained is judged
            // from the second cycle after a change. The scan record is only
            // exact with the sync late in the slot.
            if (!reset && control_age > 0) begin
                if (manual && delay_tap != manual_tap)
                    trained_off_target = trained_off_target + 1;
                if (!manual && exact && scans_since_start == 0)
                    trained_early = trained_early + 1;
                if (!manual && exact && scans_since_start > 0 && !centre_mask[delay_tap])
                    trained_off_target = trained_off_target + 1;
            end
        end

        // Slot timing, position counted from the slot tick
        slot_count = (slot_count + 1) % SLOT_CYCLES;
        slot_tick  = (slot_count == 0);
        if (slot_tick) begin
            slots = slots + 1;
            if (!frames && slots >= frames_from)
                frames_cycle = cycle;
            frames = slots >= frames_from;
            if (step_done > step_done_max && scan_length > 0)
                step_done_max = step_done;
            step_done = 0;
        end

        // Sync pattern at its position
        hit = 1'b0;
        if (reset) begin
            previous_valid = 1'b0;
        end else if (slot_count == position) begin
            hit            = frames && previous_valid && good(delay_tap) && good(previous_tap);
            previous_tap   = delay_tap;
            previous_valid = frames;

            if (noise_left && !manual && scan_length == noise_step &&
                delay_tap == STEP_TAPS * noise_step) begin
                hit        = 1'b1;
                noise_left = 1'b0;
                $display("INFO noise hit at tap %0d, cycle %0d", delay_tap, cycle);
            end
            if (hit)
                hits = hits + 1;

            if (!manual) begin
                if (scan_length < SCAN_STEPS && delay_tap == STEP_TAPS * scan_length) begin
                    step_hit[scan_length] = hit;
                    scan_length = scan_length + 1;
                end else if (delay_tap == 0) begin
                    step_hit[0] = hit;
                    scan_length = 1;
                end else begin
                    scan_length = 0;
                end
                if (scan_length == 1)
                    first_step_slot = slots;
                if (scan_length == SCAN_STEPS) begin
                    last_step_slot = slots;
                    close_scan;
                    scan_length = 0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus helpers
    // -------------------------------------------------------------------------

    // Inputs change just after the rising edge, as from a register

    task automatic wait_cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    task automatic release_reset(input integer at);
        begin
            while (slot_count != (at + SLOT_CYCLES - 1) % SLOT_CYCLES)
                @(posedge clk);
            reset <= 1'b0;
            @(negedge clk);
            start_slot  = slots;
            drift_start = slots;
        end
    endtask

    // Cycles are counted here rather than read from the monitor, which runs
    // on the same edge in no fixed order.
    task automatic wait_trained(input reg level, input integer limit, output integer taken);
        begin
            taken = 0;
            while (trained !== level && taken < limit) begin
                @(negedge clk);
                taken = taken + 1;
            end
        end
    endtask

    task automatic check_settled(input string label);
        integer start_tap, start_cycle;
        reg     steady;
        begin
            start_tap   = delay_tap;
            steady      = 1'b1;
            start_cycle = cycle;
            while (cycle - start_cycle < SETTLE_SLOTS * SLOT_CYCLES) begin
                @(negedge clk);
                if (trained !== 1'b1 || move !== 1'b0 || load_n !== 1'b1 || delay_tap != start_tap)
                    steady = 1'b0;
            end
            check(steady, $sformatf("%0s: trained, tap %0d and no MOVE or LOADN for %0d slots",
                                    label, start_tap, SETTLE_SLOTS));
        end
    endtask

    task automatic check_training(input string label, input integer taken);
        begin
            $display("INFO %0s: trained %0d cycles (%0.2f slots) after the start, tap %0d",
                     label, taken, taken / (1.0 * SLOT_CYCLES), tap);
            $display("INFO %0s: scan in slots %0d to %0d after the start, tap settled %0d cycles into slot %0d",
                     label, first_step_slot - start_slot, last_step_slot - start_slot,
                     (slot_count + 1) % SLOT_CYCLES, slots - start_slot);
            check(trained === 1'b1 && taken <= TRAIN_CYCLES,
                  $sformatf("%0s: trained within %0d cycles (%0d)", label, TRAIN_CYCLES, taken));
        end
    endtask

    task automatic check_centre(input string label);
        begin
            if (centre_low != centre_high)
                $display("INFO %0s: tie between centres %0d and %0d, unit picks %0d (%0s run)",
                         label, centre_low, centre_high, tap,
                         tap == centre_low ? "lower" : tap == centre_high ? "upper" : "neither");
            check(scans_since_start > 0 && centre_mask[delay_tap],
                  $sformatf("%0s: tap %0d is the centre of the longest run of this scan", label, delay_tap));
            check(delay_tap == centre || (centre_alt >= 0 && delay_tap == centre_alt),
                  $sformatf("%0s: tap %0d, expected %0d%0s", label, delay_tap, centre,
                            centre_alt >= 0 ? $sformatf(" or %0d", centre_alt) : ""));
        end
    endtask

    // -------------------------------------------------------------------------
    // Cases
    // -------------------------------------------------------------------------

    integer taken;
    integer lag;
    integer loads_before;

    task automatic case_scan;
        begin
            release_reset(release_at);
            wait_trained(1'b1, (TRAIN_SLOTS + 6) * SLOT_CYCLES, taken);
            check_training("scan", taken);
            if (exact) begin
                check_centre("scan");
            end else begin
                $display("INFO scan: sync at position %0d, unit chose tap %0d", position, tap);
                check(trained === 1'b1 && good(delay_tap),
                      $sformatf("scan: tap %0d lies inside the eye", delay_tap));
            end
            check_settled("scan");
        end
    endtask

    task automatic case_no_pass;
        integer limit;
        begin
            release_reset(release_at);
            limit = cycle + (3 * SCAN_STEPS + 8) * SLOT_CYCLES;
            while (scans_since_start < 3 && cycle < limit)
                @(negedge clk);
            wait_cycles(SLOT_CYCLES);
            check(scans_since_start >= 3,
                  $sformatf("no pass: %0d full scans from 0 to 120", scans_since_start));
            check(trained_cycles == 0, "no pass: trained stays low");
            check(best_length == 0, "no pass: no step passed");
        end
    endtask

    task automatic manual_move(input integer target, input string label);
        integer distance, limit;
        begin
            distance     = target > delay_tap ? target - delay_tap : delay_tap - target;
            limit        = MOVE_CYCLES * distance + MOVE_OVERHEAD;
            loads_before = loads;
            @(posedge clk);
            manual_tap  <= target;
            @(negedge clk);
            wait_trained(1'b0, CONTROL_LAG, lag);
            check(trained === 1'b0 || distance == 0,
                  $sformatf("%0s: trained low within %0d cycles of the change (%0d)",
                            label, CONTROL_LAG, lag));
            wait_trained(1'b1, MOVE_CYCLES * (MAX_TAP + 1) + 4 * MOVE_OVERHEAD, taken);
            taken = taken + lag + 1;
            $display("INFO %0s: %0d taps in %0d cycles%0s", label, distance, taken,
                     loads != loads_before ? ", through a load to tap 0" : "");
            check(trained === 1'b1 && delay_tap == target && tap == target,
                  $sformatf("%0s: trained at tap %0d", label, target));
            check(taken <= limit,
                  $sformatf("%0s: settled in %0d cycles, limit %0d", label, taken, limit));
        end
    endtask

    task automatic case_manual;
        integer limit;
        begin
            manual     <= 1'b1;
            manual_tap <= first_tap;
            release_reset(release_at);
            limit = MOVE_CYCLES * first_tap + MOVE_OVERHEAD;
            wait_trained(1'b1, MOVE_CYCLES * (MAX_TAP + 1) + 4 * MOVE_OVERHEAD, taken);
            $display("INFO manual: tap %0d reached %0d cycles after reset", tap, taken);
            check(trained === 1'b1 && delay_tap == first_tap && tap == first_tap,
                  $sformatf("manual: trained at tap %0d", first_tap));
            check(taken <= limit,
                  $sformatf("manual: settled in %0d cycles, limit %0d", taken, limit));
            if (next_tap >= 0) begin
                check_settled("manual");
                manual_move(next_tap, "manual change");
            end
            check_settled("manual");
        end
    endtask

    task automatic case_manual_off;
        begin
            manual     <= 1'b1;
            manual_tap <= first_tap;
            release_reset(release_at);
            wait_trained(1'b1, MOVE_CYCLES * (MAX_TAP + 1) + 4 * MOVE_OVERHEAD, taken);
            check(trained === 1'b1 && delay_tap == first_tap,
                  $sformatf("manual off: trained at manual tap %0d", first_tap));
            wait_cycles(SLOT_CYCLES + 17);

            manual <= 1'b0;
            @(negedge clk);
            start_slot = slots;
            wait_trained(1'b0, CONTROL_LAG, lag);
            check(trained === 1'b0,
                  $sformatf("manual off: trained low within %0d cycles of the switch (%0d)",
                            CONTROL_LAG, lag));
            wait_trained(1'b1, (TRAIN_SLOTS + 6) * SLOT_CYCLES, taken);
            taken = taken + lag + 1;
            check_training("manual off", taken);
            check_centre("manual off");
            check_settled("manual off");
        end
    endtask

    task automatic case_scan_reset;
        integer start;
        begin
            release_reset(release_at);
            start = slots;
            while (slots - start < reset_slot)
                @(negedge clk);
            wait_cycles(50);
            $display("INFO scan reset: reset at tap %0d, %0d slots after the release", tap, reset_slot);
            check(delay_tap > 0 && trained === 1'b0, "scan reset: scan under way");
            reset <= 1'b1;
            wait_cycles(20);
            release_reset(release_at);
            check(delay_tap == 0 && tap == 0, "scan reset: DELAYF back at tap 0");
            wait_trained(1'b1, (TRAIN_SLOTS + 6) * SLOT_CYCLES, taken);
            check_training("scan reset", taken);
            check_centre("scan reset");
            check_settled("scan reset");
        end
    endtask

    // Sync position and eye drift swept, each run from its own reset. The
    // error is taken against the eye as it lies when trained rises, and the
    // bound grows by the taps the eye moved since the first slot boundary
    // after the release, where the scan starts.
    task automatic case_sweep;
        integer runs, slow_runs, worst_taken, worst_position, worst_drift, worst_tap, moved;
        real    error, worst, centre_now;
        begin
            exact          = 0;
            runs           = 0;
            slow_runs      = 0;
            worst          = -1.0;
            worst_taken    = 0;
            worst_position = -1;
            worst_drift    = 0;
            worst_tap      = -1;
            for (drift = drift_low; drift <= drift_high; drift = drift + drift_step) begin
                for (position = position_first; position <= position_last;
                     position = position + position_step) begin
                    reset <= 1'b1;
                    wait_cycles(4);
                    release_reset(release_at);
                    wait_trained(1'b1, (TRAIN_SLOTS + 6) * SLOT_CYCLES, taken);
                    centre_now = eye_centre();
                    error      = delay_tap > centre_now ? delay_tap - centre_now : centre_now - delay_tap;
                    moved      = eye_offset() - offset_at(drift_start + 1);
                    moved      = moved < 0 ? -moved : moved;
                    runs       = runs + 1;

                    if (trained !== 1'b1 || taken > TRAIN_CYCLES)
                        slow_runs = slow_runs + 1;
                    if (taken > worst_taken)
                        worst_taken = taken;
                    if (trained === 1'b1 && error > worst) begin
                        worst          = error;
                        worst_position = position;
                        worst_drift    = drift;
                        worst_tap      = delay_tap;
                    end
                    check(trained === 1'b1 && centre_now >= 0.0 && error <= bound + moved,
                          $sformatf("sweep: sync at %0d, drift %0d: tap %0d, eye centre %0.1f, error %0.1f, bound %0.1f taps",
                                    position, drift, delay_tap, centre_now, error, bound + moved));
                end
            end

            $display("INFO sweep: worst error %0.1f taps (tap %0d) at sync position %0d, drift %0d, over %0d runs",
                     worst, worst_tap, worst_position, worst_drift, runs);
            check(runs > 0 && slow_runs == 0,
                  $sformatf("sweep: every run trained within %0d cycles (%0d late, longest %0d cycles)",
                            TRAIN_CYCLES, slow_runs, worst_taken));
        end
    endtask

    // Idle words before the first frame. One hit formed by noise passes a
    // single step of the first scan, then frames begin either a few slots
    // after the lane trains on it or at a given step of a later scan. The
    // lane must train at the centre of the real eye within four slots and
    // two scans of the first frame.
    localparam integer RESCAN_SLOTS = 4;
    localparam integer FRAMES_WAIT  = 60;

    task automatic case_noise;
        integer noise_tap, limit, scans_before;
        begin
            frames_from = 1 << 30;
            frames      = 1'b0;
            noise_left  = 1'b1;
            release_reset(release_at);
            wait_trained(1'b1, (TRAIN_SLOTS + 6) * SLOT_CYCLES, taken);
            noise_tap = delay_tap;
            check(trained === 1'b1 && !noise_left && !good(noise_tap),
                  $sformatf("noise: trained at tap %0d outside the eye on the noise hit", noise_tap));

            // Frames begin
            if (frames_step < 0) begin
                frames_from = slots + frames_after;
            end else begin
                limit = cycle + FRAMES_WAIT * SLOT_CYCLES;
                while (!(scan_length == frames_step && delay_tap == STEP_TAPS * (frames_step - 1)) &&
                       cycle < limit)
                    @(negedge clk);
                if (cycle >= limit)
                    $display("INFO noise: no rescan reached step %0d in %0d slots", frames_step,
                             FRAMES_WAIT);
                frames_from = slots + 1;
            end
            while (!frames)
                @(negedge clk);
            scans_before = scans_total;
            $display("INFO noise: first frame at cycle %0d, tap %0d, trained %0b", frames_cycle,
                     delay_tap, trained);

            // Retrained on the real eye
            limit = frames_cycle + RESCAN_SLOTS * SLOT_CYCLES + 2 * TRAIN_CYCLES;
            while (!(trained === 1'b1 && scans_total > scans_before) && cycle < limit)
                @(negedge clk);
            $display("INFO noise: %0d scans after the first frame, trained %0b at tap %0d, %0d cycles after it",
                     scans_total - scans_before, trained, delay_tap, cycle - frames_cycle);
            check(trained === 1'b1 && scans_total > scans_before,
                  $sformatf("noise: trained after a new scan within %0d cycles of the first frame (%0d)",
                            limit - frames_cycle, cycle - frames_cycle));
            check_centre("noise");
            check_settled("noise");
        end
    endtask

    // Hits stop for eight slots after the lane has trained on a still eye.
    // With a frame passed in between the lane keeps its tap, and without one
    // it scans again from tap 0 (rule 6).
    localparam integer QUIET_SLOTS = 8;

    task automatic case_quiet;
        integer quiet_tap, quiet_start, hits_before, changed_at;
        reg     at_zero;
        begin
            release_reset(release_at);
            wait_trained(1'b1, (TRAIN_SLOTS + 6) * SLOT_CYCLES, taken);
            check_training("quiet", taken);
            check_centre("quiet");
            wait_cycles(SLOT_CYCLES);

            if (frame_pulse) begin
                @(posedge clk);
                framed <= 1'b1;
                @(posedge clk);
                framed <= 1'b0;
                $display("INFO quiet: frame passed at cycle %0d, tap %0d", cycle, tap);
            end

            // Quiet from the next slot tick
            frames_from = 1 << 30;
            while (frames)
                @(negedge clk);
            quiet_tap   = delay_tap;
            quiet_start = cycle;
            hits_before = hits;
            changed_at  = -1;
            at_zero     = 1'b0;
            while (cycle - quiet_start < QUIET_SLOTS * SLOT_CYCLES) begin
                @(negedge clk);
                if (changed_at < 0 &&
                    (trained !== 1'b1 || move !== 1'b0 || load_n !== 1'b1 || delay_tap != quiet_tap))
                    changed_at = cycle - quiet_start;
                if (trained !== 1'b1 && delay_tap == 0)
                    at_zero = 1'b1;
            end
            if (changed_at < 0)
                $display("INFO quiet: %0d slots without a hit, tap %0d and trained unchanged",
                         QUIET_SLOTS, quiet_tap);
            else
                $display("INFO quiet: %0d slots without a hit from tap %0d, changed %0d cycles in, tap now %0d",
                         QUIET_SLOTS, quiet_tap, changed_at, delay_tap);

            check(hits == hits_before, $sformatf("quiet: no hit in %0d slots", QUIET_SLOTS));
            if (keep)
                check(changed_at < 0 && trained === 1'b1,
                      $sformatf("quiet: tap %0d and trained kept through %0d slots without a hit",
                                quiet_tap, QUIET_SLOTS));
            else
                check(changed_at >= 0 && at_zero,
                      $sformatf("quiet: scan again from tap 0 within %0d slots without a hit", QUIET_SLOTS));
        end
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    initial begin
        #1;
        $display("INFO case %0s, sync position %0d, eye %032h", case_name, position, eye);
        wait_cycles(2 * SLOT_CYCLES + 5);

        if (case_name == "scan")
            case_scan;
        else if (case_name == "no_pass")
            case_no_pass;
        else if (case_name == "manual")
            case_manual;
        else if (case_name == "manual_off")
            case_manual_off;
        else if (case_name == "scan_reset")
            case_scan_reset;
        else if (case_name == "sweep")
            case_sweep;
        else if (case_name == "noise")
            case_noise;
        else if (case_name == "quiet")
            case_quiet;
        else
            check(1'b0, $sformatf("case %0s exists", case_name));

        // Whole-run monitors
        if (fall_gap_max > 0)
            $display("INFO MOVE falls %0d to %0d cycles apart", fall_gap_min, fall_gap_max);
        if (scans_total > 0)
            $display("INFO scan steps settled by position %0d", step_done_max);
        check(unknowns == 0, $sformatf("outputs known out of reset (%0d unknown)", unknowns));
        check(compared > 0 && mismatches == 0,
              $sformatf("tap equals the DELAYF model (%0d cycles compared, %0d differ)",
                        compared, mismatches));
        check(overruns == 0, $sformatf("no MOVE past tap 0 or 127 (%0d)", overruns));
        check(direction_slips == 0,
              $sformatf("DIRECTION steady across every MOVE fall (%0d changes)", direction_slips));
        check(fall_gap_max == 0 || fall_gap_min >= MOVE_CYCLES,
              $sformatf("MOVE falls at least %0d cycles apart (%0d)", MOVE_CYCLES, fall_gap_min));
        check(trained_moving == 0,
              $sformatf("trained low while MOVE or LOADN is active (%0d cycles)", trained_moving));
        check(trained_in_reset == 0, "trained low in reset");
        check(trained_early == 0,
              $sformatf("trained low until a scan has finished (%0d cycles)", trained_early));
        check(trained_off_target == 0,
              $sformatf("trained only at the settled tap (%0d cycles off)", trained_off_target));
        check(moves_away == 0,
              $sformatf("manual moves head for manual_tap (%0d away)", moves_away));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "tap control testbench failed");
        $finish;
    end

    integer watchdog_slots;

    initial begin
        #1;
        watchdog_slots = 200;
        if (case_name == "sweep")
            watchdog_slots = watchdog_slots + (TRAIN_SLOTS + 8) *
                             ((drift_high - drift_low) / drift_step + 1) *
                             ((position_last - position_first) / position_step + 1);
        #(watchdog_slots * SLOT_CYCLES * CLOCK_PERIOD);
        $display("FAIL watchdog at cycle %0d", cycle);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tap control testbench timed out");
    end

endmodule
