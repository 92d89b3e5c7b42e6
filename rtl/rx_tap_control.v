// =============================================================================
// rx_tap_control.v : DELAYF tap mover and eye scan
// =============================================================================

`default_nettype none

module rx_tap_control (
    input  wire       clk,
    input  wire       reset,
    input  wire       slot_tick,
    input  wire       hit,
    input  wire       frame_passed,
    input  wire       manual,
    input  wire [6:0] manual_tap,
    output reg        load_n,
    output reg        move,
    output reg        direction,
    output reg  [6:0] tap,
    output reg        trained
);

    // -------------------------------------------------------------------------
    // Gate-level arithmetic
    // -------------------------------------------------------------------------

    // The counters and compares here are a few bits wide, and as carry chains
    // each one costs an extra feed cell after packing, so they are written
    // as plain logic.
    function [7:0] sum;
        input [7:0] left;
        input [7:0] right;
        integer     index;
        reg         carry;
        begin
            carry = 1'b0;
            for (index = 0; index < 8; index = index + 1) begin
                sum[index] = left[index] ^ right[index] ^ carry;
                carry      = (left[index] & right[index]) | (carry & (left[index] ^ right[index]));
            end
        end
    endfunction

    function below;
        input [7:0] left;
        input [7:0] right;
        integer     index;
        begin
            below = 1'b0;
            for (index = 0; index < 8; index = index + 1)
                below = (!left[index] & right[index]) | (!(left[index] ^ right[index]) & below);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Tap mover
    // -------------------------------------------------------------------------

    // DELAYF returns to tap 0 while LOADN is low and moves one tap on the
    // falling edge of MOVE, up for DIRECTION = 0. A target below half the
    // current tap is reached faster through a load and a climb from 0.
    //
    // The three compares of tap and target are registered, so that no
    // compare chain reaches the enables of tap, move or direction. A
    // registered compare is one cycle old: it holds for the present tap and
    // target only if neither changed at the last edge. The mover marks its
    // own tap changes (tap_changed) and the scan marks its target changes
    // (target_changed); in the cycle after either, the mover waits. A move
    // therefore takes three cycles instead of two, 24 of the 108 cycles of a
    // slot for a scan step of 8 taps.
    reg  [6:0] target;
    reg        target_changed;
    reg        tap_changed;
    reg        tap_equal;
    reg        tap_reload;
    reg        tap_down;

    wire stale     = tap_changed || target_changed;
    wire at_target = tap_equal && !stale && !move && load_n;
    wire [7:0] tap_moved = sum({1'b0, tap}, {1'b0, {6{direction}}, 1'b1});

    always @(posedge clk) begin
        tap_equal  <= (tap == target);
        tap_reload <= below({target, 1'b0}, {1'b0, tap});
        tap_down   <= below({1'b0, target}, {1'b0, tap});
    end

    always @(posedge clk) begin
        if (reset) begin
            load_n      <= 1'b0;
            move        <= 1'b0;
            tap         <= 7'd0;
            tap_changed <= 1'b1;
        end else begin
            load_n      <= 1'b1;
            tap_changed <= 1'b0;
            if (move) begin
                move        <= 1'b0;
                tap         <= tap_moved[6:0];
                tap_changed <= 1'b1;
            end else if (!load_n || stale || tap_equal) begin
                move <= 1'b0;
            end else if (tap_reload) begin
                load_n      <= 1'b0;
                tap         <= 7'd0;
                tap_changed <= 1'b1;
            end else begin
                move <= 1'b1;
            end
        end
    end

    // The direction is taken in the cycle that starts a move. The choice and
    // the reset are written as logic, so that the flop has a LUT of its own
    // and no clock enable or set/reset net of its own.
    wire move_start = !reset && !move && load_n && !stale && !tap_equal && !tap_reload;

    always @(posedge clk)
        direction <= (tap_down && move_start) || (direction && !move_start && !reset);

    // -------------------------------------------------------------------------
    // Eye scan
    // -------------------------------------------------------------------------

    // Scan states
    localparam [2:0] STATE_START   = 3'd0,
                     STATE_TAIL    = 3'd1,
                     STATE_STEP    = 3'd2,
                     STATE_PICK    = 3'd3,
                     STATE_CENTRE  = 3'd4,
                     STATE_TRAINED = 3'd5,
                     STATE_MANUAL  = 3'd6,
                     STATE_SUM     = 3'd7;

    reg [2:0] state;
    reg       seen;
    reg [6:0] hit_tap;
    reg [6:0] run_low;
    reg [4:0] run_length;
    reg [6:0] best_low;
    reg [6:0] best_high;
    reg [4:0] best_length;
    reg [5:0] tail_count;
    reg [1:0] quiet_slots;
    reg       framed;

    // The scan target is 8 * step, so the step is kept in its upper bits
    wire [3:0] step = target[6:3];

    // A hit needs the sync pattern at the same position of the previous
    // slot, which held the tap 8 below. The tap is taken at the hit and not
    // from the step, because a sync pattern early in the slot arrives while
    // the tap still moves. Adding 8'hF8 subtracts 8, and bit 7 is the borrow.
    wire [7:0] low_sum = sum({1'b0, hit_tap}, 8'hF8);
    wire [6:0] hit_low = low_sum[7] ? 7'd0 : low_sum[6:0];

    // Tap 120 is held for 33 cycles after step 15, so that a sync pattern
    // early in the slot is also seen at 120 and not only on the way up. The
    // tail ends on the top bit of tail_count.
    wire tail_done = tail_count[5];
    wire step_end  = (state == STATE_TAIL) ? tail_done : slot_tick;
    wire [7:0] next_tail = sum({2'b00, tail_count}, 8'd1);

    // The run and the best run change only at the end of a step, so their
    // compares are registered and are settled by the next end. A run is at
    // most 17 steps, so run_length + 1 > best_length is run_length >=
    // best_length.
    reg run_open;
    reg longer;

    always @(posedge clk) begin
        run_open <= (run_length != 5'd0);
        longer   <= !below({3'b000, run_length}, {3'b000, best_length});
    end

    // Longest run of passing steps. The tail only extends a run that step
    // 15 left open, because its hit says nothing about the tap 8 below.
    wire       passed      = seen && (state == STATE_STEP || run_open);
    wire [6:0] next_low    = run_open ? run_low : hit_low;
    wire [7:0] next_count  = sum({3'b000, run_length}, 8'd1);
    wire [4:0] next_length = next_count[4:0];

    wire [7:0] next_step = sum({4'h0, step}, 8'd1);

    // Centre of the taps passed by the longest run, rounded down. The sum
    // is registered to keep its carry chain off the target flops, and the
    // scan spends one cycle in STATE_SUM after the tail to load it.
    wire [7:0] centre_sum = sum({1'b0, best_low}, {1'b0, best_high});
    reg  [6:0] centre;

    always @(posedge clk)
        centre <= centre_sum[7:1];

    // A trained lane that sees no hit for four slot ticks scans again, because
    // a run of noise hits can train it outside the eye of the first frames.
    // Once its link has passed a frame with a good CRC the tap lies in that
    // eye, and a header gap must not cost a scan. A hit in the cycle of a
    // tick belongs to the slot that the tick starts.
    wire quiet_last = slot_tick && (quiet_slots == 2'd3) && !framed;
    wire [1:0] quiet_next = hit       ? 2'd0 :
                            slot_tick ? {quiet_slots[1] ^ quiet_slots[0], !quiet_slots[0]} :
                                        quiet_slots;

    wire unused_carry = ^{tap_moved[7], next_count[7:5], next_step[7:4], centre_sum[0],
                          next_tail[7:6]};

    always @(posedge clk) begin
        if (reset) begin
            state       <= manual ? STATE_MANUAL : STATE_START;
            target      <= 7'd0;
            target_changed <= 1'b1;
            trained     <= 1'b0;
            seen        <= 1'b0;
            run_low     <= 7'd0;
            run_length  <= 5'd0;
            best_low    <= 7'd0;
            best_length <= 5'd0;
            tail_count  <= 6'd0;
            quiet_slots <= 2'd0;
            framed      <= 1'b0;
        end else if (manual) begin
            state          <= STATE_MANUAL;
            target         <= manual_tap;
            target_changed <= (target != manual_tap);
            trained        <= at_target && (target == manual_tap);
        end else begin
            target_changed <= 1'b0;
            quiet_slots    <= 2'd0;
            framed         <= 1'b0;
            case (state)
                STATE_START: begin
                    trained        <= 1'b0;
                    target         <= 7'd0;
                    target_changed <= |target;
                    run_length     <= 5'd0;
                    best_length    <= 5'd0;
                    seen           <= hit;

                    // Step 1 pairs its early hits with tap 0 of step 0, so
                    // step 0 must hold tap 0 from its first cycle.
                    if (slot_tick && at_target)
                        state <= STATE_STEP;
                end

                STATE_STEP, STATE_TAIL: begin
                    seen <= step_end ? hit : (seen || hit);

                    if (step_end) begin
                        if (passed) begin
                            run_low    <= next_low;
                            run_length <= next_length;
                            if (longer) begin
                                best_low    <= next_low;
                                best_length <= next_length;
                            end
                        end else begin
                            run_length <= 5'd0;
                        end
                    end

                    tail_count <= next_tail[5:0];
                    if (state == STATE_TAIL) begin
                        if (tail_done)
                            state <= STATE_SUM;
                    end else if (slot_tick) begin
                        tail_count <= 6'd0;
                        if (step == 4'd15) begin
                            state <= STATE_TAIL;
                        end else begin
                            target         <= {next_step[3:0], 3'b000};
                            target_changed <= 1'b1;
                        end
                    end
                end

                STATE_SUM: begin
                    state <= STATE_PICK;
                end

                STATE_PICK: begin
                    if (best_length == 5'd0) begin
                        state <= STATE_START;
                    end else begin
                        target         <= centre;
                        target_changed <= 1'b1;
                        state          <= STATE_CENTRE;
                    end
                end

                STATE_CENTRE: begin
                    if (at_target) begin
                        trained <= 1'b1;
                        state   <= STATE_TRAINED;
                    end
                end

                STATE_TRAINED: begin
                    trained     <= !quiet_last;
                    quiet_slots <= quiet_next;
                    framed      <= framed || frame_passed;
                    if (quiet_last)
                        state <= STATE_START;
                end

                default: begin
                    trained <= 1'b0;
                    state   <= STATE_START;
                end
            endcase
        end
    end

    // Hit tap and best high tap
    //
    // Both take their load and reset through logic in front of the flops, so
    // that they have no clock enable or set/reset net of their own. Their
    // loads are those of the scan states above.
    wire scanning  = !reset && !manual && (state == STATE_STEP || state == STATE_TAIL);
    wire hit_take  = !reset && !manual && (state == STATE_START || (scanning && (!seen || step_end)));
    wire hit_hold  = !reset && !hit_take;
    wire best_take = scanning && step_end && passed && longer;
    wire best_hold = !reset && !best_take;

    always @(posedge clk) begin
        hit_tap   <= (tap & {7{hit_take}}) | (hit_tap & {7{hit_hold}});
        best_high <= (hit_tap & {7{best_take}}) | (best_high & {7{best_hold}});
    end

endmodule

`default_nettype wire
