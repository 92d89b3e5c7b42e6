// =============================================================================
// avarua_tb.v : self-checking top-level testbench
// =============================================================================

`timescale 1ps/1ps

module avarua_tb;

    parameter integer VARIANT = 0;

    parameter  integer MAX_SLOTS = 352;
    localparam integer LINKS     = 6;
    localparam integer WORDS     = 36;

    localparam real TICK_PS      = 1.0e6 / 40.08;
    localparam real SLOT_PS      = 36.0 * TICK_PS;
    localparam real BIT_PS       = TICK_PS / 12.0;
    localparam real MARKER_DELAY = 500.0;

    localparam [47:0] IDLE_WORD = 48'haaaa_aaaa_aaaa;

    // Event bits of the manual tap and of the aimed transmit release
    localparam integer EVENT_TAP   = 7;
    localparam integer EVENT_AIMED = 11;

    localparam [14:0] ADDRESS_SCHEDULE_STATUS = 15'h0007;
    localparam [14:0] ADDRESS_SCHEDULE_FAULTS = 15'h001c;
    localparam [14:0] ADDRESS_BEND_CONTROL    = 15'h000d;
    localparam [14:0] ADDRESS_BEND_STATUS     = 15'h000e;
    localparam [14:0] ADDRESS_DROP_BEND       = 15'h001d;

    // =========================================================================
    // Case files
    // =========================================================================

    string  case_dir;
    integer slots;
    integer first_slot;
    integer threshold;
    integer engine_enable;
    integer link_enable;
    integer bend_enable;
    integer warmup;
    integer latency_ticks;
    reg     loopback;

    reg [47:0] stim_words   [0:MAX_SLOTS*LINKS*WORDS-1];
    reg [31:0] stim_control [0:MAX_SLOTS*LINKS-1];
    reg [31:0] stim_events  [0:MAX_SLOTS-1];
    reg [47:0] expect_words [0:MAX_SLOTS*2*WORDS-1];
    reg [3:0]  expect_flags [0:MAX_SLOTS-1];
    reg [7:0]  expect_mask  [0:MAX_SLOTS-1];
    reg [47:0] captured     [0:MAX_SLOTS*2*WORDS-1];
    reg        frame_seen   [0:MAX_SLOTS*2-1];
    real       header_time  [0:MAX_SLOTS*2-1];
    integer    frame_count  [0:MAX_SLOTS*2-1];

    integer passed = 0;
    integer failed = 0;
    integer result_file;
    integer reported = 0;

    task automatic fail(input string message);
        begin
            failed = failed + 1;
            if (reported < 40) begin
                $display("FAIL %0t ps: %s", $time, message);
                $fdisplay(result_file, "%s", message);
            end
            reported = reported + 1;
        end
    endtask

    task automatic read_case;
        integer file;
        integer code;
        string  line;
        string  key;
        integer value;
        integer n;
        begin
            slots         = -1;
            first_slot    = 0;
            threshold     = 5;
            engine_enable = (VARIANT != 0) ? 'hf : 'h3f;
            link_enable   = 'h3f;
            bend_enable   = 1;
            warmup        = 0;
            latency_ticks = -1;

            file = $fopen({case_dir, "/case.txt"}, "r");
            if (file == 0)
                $fatal(1, "cannot open %s/case.txt", case_dir);
            while (!$feof(file)) begin
                code = $fgets(line, file);
                // Comment lines start with # and match no key
                if (code > 0 && line.len() > 1) begin
                    if ($sscanf(line, "%s", key) == 1) begin
                        if (key == "engine_enable" || key == "link_enable")
                            code = $sscanf(line, "%s %h", key, value);
                        else if (key == "slots" || key == "first_slot" || key == "threshold" ||
                                 key == "warmup" || key == "bend_enable")
                            code = $sscanf(line, "%s %d", key, value);
                        if (key == "slots")              slots         = value;
                        else if (key == "first_slot")    first_slot    = value;
                        else if (key == "threshold")     threshold     = value;
                        else if (key == "engine_enable") engine_enable = value;
                        else if (key == "link_enable")   link_enable   = value;
                        else if (key == "warmup")        warmup        = value;
                        else if (key == "bend_enable")   bend_enable   = value;
                    end
                end
            end
            $fclose(file);

            if (slots <= 0 || slots + 4 > MAX_SLOTS)
                $fatal(1, "case.txt: slots %0d outside 1 to %0d", slots, MAX_SLOTS - 4);
            if (bend_enable != 0 && bend_enable != 1)
                $fatal(1, "case.txt: bend_enable %0d is neither 0 nor 1", bend_enable);

            file = $fopen({case_dir, "/expect_latency.txt"}, "r");
            if (file == 0)
                $fatal(1, "cannot open %s/expect_latency.txt", case_dir);
            code = $fscanf(file, "latency_ticks %d", latency_ticks);
            $fclose(file);
            if (code != 1 || latency_ticks <= 0)
                $fatal(1, "expect_latency.txt: no latency_ticks line");

            for (n = 0; n < MAX_SLOTS * LINKS * WORDS; n = n + 1)
                stim_words[n] = IDLE_WORD;
            for (n = 0; n < MAX_SLOTS * LINKS; n = n + 1)
                stim_control[n] = 32'h0;
            for (n = 0; n < MAX_SLOTS; n = n + 1) begin
                stim_events[n]  = 32'h0;
                expect_flags[n] = 4'hf;
                expect_mask[n]  = 8'h0;
            end
            for (n = 0; n < MAX_SLOTS * 2 * WORDS; n = n + 1) begin
                expect_words[n] = 48'h0;
                captured[n]     = 48'h0;
            end
            for (n = 0; n < MAX_SLOTS * 2; n = n + 1) begin
                frame_seen[n]  = 1'b0;
                header_time[n] = 0.0;
                frame_count[n] = 0;
            end

            $readmemh({case_dir, "/stim_words.hex"},   stim_words,   0, slots * LINKS * WORDS - 1);
            $readmemh({case_dir, "/stim_control.hex"}, stim_control, 0, slots * LINKS - 1);
            $readmemh({case_dir, "/stim_events.hex"},  stim_events,  0, slots - 1);
            $readmemh({case_dir, "/expect_words.hex"}, expect_words, 0, slots * 2 * WORDS - 1);
            $readmemh({case_dir, "/expect_flags.hex"}, expect_flags, 0, slots - 1);
            $readmemh({case_dir, "/expect_mask.hex"},  expect_mask,  0, slots - 1);

            for (n = 0; n < slots; n = n + 1)
                if (expect_flags[n] > 6)
                    $fatal(1, "expect_flags.hex: line %0d missing or outside 0 to 6", n + 1);
        end
    endtask

    // =========================================================================
    // Timeline
    // =========================================================================

    // Slot index -2 starts at bunch tick MARKER_TICK. The marker of index s
    // reaches the pin MARKER_DELAY after the bunch edge of its first tick, and
    // every link sends the header of slot s from that instant.
    localparam integer MARKER_TICK = 400;

    function automatic real tick_time(input integer tick);
        tick_time = TICK_PS * tick;
    endfunction

    function automatic real marker_time(input integer index);
        marker_time = tick_time(MARKER_TICK + 36 * (index + 2)) + MARKER_DELAY;
    endfunction

    function automatic integer slot_number(input integer index);
        slot_number = ((first_slot + index) % 256 + 256) % 256;
    endfunction

    function automatic integer event_index(input real at);
        event_index = $rtoi((at - marker_time(0) + 4.0 * SLOT_PS) / SLOT_PS) - 4;
    endfunction

    // Reference loss windows from the events
    function automatic reg reference_stopped(input real at);
        integer s;
        begin
            reference_stopped = 1'b0;
            for (s = 0; s < slots; s = s + 1)
                if (stim_events[s][2] &&
                    at >= marker_time(s) + 200000.0 &&
                    at <  marker_time(stim_events[s][31:16]) + 200000.0)
                    reference_stopped = 1'b1;
        end
    endfunction

    // =========================================================================
    // Bunch clock and slot marker
    // =========================================================================

    reg bunch_clk   = 1'b0;
    reg slot_marker = 1'b0;
    reg reset_n     = 1'b0;
    reg case_ready  = 1'b0;
    integer last_tick;

    initial begin : bunch
        integer tick;
        wait (case_ready);
        last_tick = MARKER_TICK + 36 * (slots + 10);
        for (tick = 0; tick < last_tick; tick = tick + 1) begin
            if (tick_time(tick) > $realtime)
                #(tick_time(tick) - $realtime);
            if (!reference_stopped(tick_time(tick))) begin
                bunch_clk = 1'b1;
                #(TICK_PS / 2.0);
                bunch_clk = 1'b0;
            end
        end
    end

    // The marker runs on its own, so that it can lead the bunch clock edge
    // that launches it (+marker_offset_ps, negative for a lead).
    real marker_offset;

    // A moved marker: from slot index +marker_move_slot on, the marker is
    // absent for +marker_absent slots and then comes +marker_move_ticks
    // ticks later (earlier when negative). The input links do not move.
    integer marker_move_slot;
    integer marker_move_ticks;
    integer marker_absent;

    // Slot index whose marker is expected to confirm the move
    // (+marker_restart_slot). Frames from two slots before it are sent at
    // tx_cycle 87 of the new count, so their latency moves with the marker.
    integer marker_restart_slot;

    // An extra marker of one tick, +marker_extra_ticks after the start of
    // each of +marker_extra_slots slots from slot index +marker_extra_slot
    integer marker_extra_slot;
    integer marker_extra_ticks;
    integer marker_extra_slots;

    function automatic reg marker_level(input integer tick);
        integer index;
        integer offset;
        begin
            index  = (tick - MARKER_TICK + 72 * 36) / 36 - 74;
            offset = (tick - MARKER_TICK + 72 * 36) % 36;
            marker_level = tick >= MARKER_TICK &&
                           (offset == 0 || (offset == 1 && slot_number(index) == 0));
        end
    endfunction

    function automatic integer marker_index(input integer tick);
        marker_index = (tick - MARKER_TICK + 72 * 36) / 36 - 74;
    endfunction

    initial begin : marker
        integer tick;
        integer offset_ps;
        integer moved;
        real    at;
        if (!$value$plusargs("marker_offset_ps=%d", offset_ps))
            offset_ps = $rtoi(MARKER_DELAY);
        marker_offset = offset_ps;
        if (!$value$plusargs("marker_move_slot=%d", marker_move_slot))
            marker_move_slot = 1 << 30;
        if (!$value$plusargs("marker_move_ticks=%d", marker_move_ticks))
            marker_move_ticks = 0;
        if (!$value$plusargs("marker_absent=%d", marker_absent))
            marker_absent = 0;
        if (!$value$plusargs("marker_restart_slot=%d", marker_restart_slot))
            marker_restart_slot = 1 << 30;
        if (!$value$plusargs("marker_extra_slot=%d", marker_extra_slot))
            marker_extra_slot = 1 << 30;
        if (!$value$plusargs("marker_extra_ticks=%d", marker_extra_ticks))
            marker_extra_ticks = 18;
        if (!$value$plusargs("marker_extra_slots=%d", marker_extra_slots))
            marker_extra_slots = 1;
        wait (case_ready);
        wait (last_tick > 0);
        $display("marker offset %0d ps from the bunch clock edge", offset_ps);
        if (marker_move_slot < slots)
            $display("marker moved by %0d ticks from slot index %0d, absent for %0d slots",
                     marker_move_ticks, marker_move_slot, marker_absent);
        if (marker_extra_slot < slots)
            $display("extra marker %0d ticks into %0d slots from slot index %0d",
                     marker_extra_ticks, marker_extra_slots, marker_extra_slot);
        for (tick = 0; tick < last_tick; tick = tick + 1) begin
            at = tick_time(tick) + marker_offset;
            if (at > $realtime)
                #(at - $realtime);
            moved = tick - marker_move_ticks;
            if (marker_index(tick) < marker_move_slot && marker_index(moved) < marker_move_slot)
                slot_marker = marker_level(tick);
            else
                slot_marker = marker_index(moved) >= marker_move_slot + marker_absent && marker_level(moved);
            if (marker_index(tick) >= marker_extra_slot &&
                marker_index(tick) < marker_extra_slot + marker_extra_slots &&
                (tick - MARKER_TICK + 72 * 36) % 36 == marker_extra_ticks)
                slot_marker = 1'b1;
            slot_marker = slot_marker && !reference_stopped(tick_time(tick));
        end
    end

    // =========================================================================
    // Input links
    // =========================================================================

    // Each link has its own slowly drifting delay, so its frequency wanders
    // around the bunch-locked rate while staying locked on average. Each lane
    // adds a fixed skew of a fraction of a bit.
    function automatic real link_drift(input integer link, input real at);
        link_drift = 150.0 + 40.0 * link
                     + (120.0 + 30.0 * link) * $sin(6.2831853 * at / (17.0e6 + 5.3e6 * link) + link);
    endfunction

    function automatic real lane_skew(input integer link, input integer lane);
        lane_skew = ((link * 53 + lane * 137) % 320) - 160.0;
    endfunction

    // Bit k of every link belongs to index floor(k / 432) - 2
    function automatic integer bit_index(input integer link, input integer k);
        bit_index = (k >= 0) ? k / 432 - 2 : (k + 1) / 432 - 3;
    endfunction

    function automatic integer bit_within(input integer k);
        bit_within = ((k % 432) + 432) % 432;
    endfunction

    function automatic real bit_time(input integer link, input integer k);
        real nominal;
        begin
            nominal  = tick_time(MARKER_TICK) + MARKER_DELAY + k * BIT_PS;
            bit_time = nominal + link_drift(link, nominal);
        end
    endfunction

    function automatic [3:0] link_mode(input integer index, input integer link);
        if (index < 0 || index >= slots)
            link_mode = 4'd1;
        else
            link_mode = stim_control[index * LINKS + link][3:0];
    endfunction

    function automatic integer link_late(input integer index, input integer link);
        if (index < 0 || index >= slots || stim_control[index * LINKS + link][3:0] != 4'd3)
            link_late = 0;
        else
            link_late = stim_control[index * LINKS + link][15:8];
    endfunction

    // Extra lane delay, ramped across the slot from the previous value
    function automatic real extra_delay(input integer link, input integer k);
        integer index;
        real    now_value;
        real    before_value;
        real    fraction;
        begin
            index        = bit_index(link, k);
            now_value    = (index >= 0 && index < slots) ?
                           $itor($signed(stim_control[index * LINKS + link][31:16])) : 0.0;
            before_value = (index >= 1 && index - 1 < slots) ?
                           $itor($signed(stim_control[(index - 1) * LINKS + link][31:16])) : 0.0;
            fraction     = $itor(bit_within(k)) / 432.0;
            extra_delay  = before_value + (now_value - before_value) * fraction;
        end
    endfunction

    // Word on the link at word time w of index s, with late frames shifted
    function automatic [47:0] link_word(input integer link, input integer index, input integer word);
        integer late;
        integer position;
        begin
            link_word = IDLE_WORD;
            late      = link_late(index, link);
            position  = word - late;
            if (link_mode(index, link) == 4'd4) begin
                link_word = ahead_word(link, index, word);
            end else if (position >= 0) begin
                if (index >= 0 && index < slots && link_mode(index, link) != 4'd1)
                    link_word = stim_words[(index * LINKS + link) * WORDS + position];
            end else begin
                late     = link_late(index - 1, link);
                position = WORDS + word - late;
                if (late > 0 && position < WORDS)
                    link_word = stim_words[((index - 1) * LINKS + link) * WORDS + position];
            end
        end
    endfunction

    function automatic reg link_dead(input integer link, input integer k);
        link_dead = (link_mode(bit_index(link, k), link) == 4'd2);
    endfunction

    reg [5:0]  rx_clk  = 6'h0;
    reg [23:0] rx_data = 24'h0;
    integer    first_bit;

    genvar link, lane;
    generate
        for (link = 0; link < LINKS; link = link + 1) begin : g_link

            // Forwarded clock, rising on even bits
            initial begin : clock
                integer k;
                real    at;
                wait (case_ready);
                for (k = first_bit; k < 432 * (slots + 8); k = k + 1) begin
                    at = bit_time(link, k);
                    if (at > $realtime)
                        #(at - $realtime);
                    rx_clk[link] = link_dead(link, k) ? 1'b0 : (k % 2 == 0);
                end
            end

            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                initial begin : data
                    integer    k;
                    integer    index;
                    integer    bit_offset;
                    real       at;
                    reg [47:0] word;
                    wait (case_ready);
                    for (k = first_bit; k < 432 * (slots + 8); k = k + 1) begin
                        at = bit_time(link, k) + lane_skew(link, lane) + extra_delay(link, k);
                        if (at > $realtime)
                            #(at - $realtime);
                        index  = bit_index(link, k);
                        bit_offset = bit_within(k);
                        word   = link_word(link, index, bit_offset / 12);
                        rx_data[4 * link + lane] = link_dead(link, k) ? 1'b0 :
                                                   word[12 * lane + 11 - bit_offset % 12];
                    end
                end
            end
        end
    endgenerate

    // First stub word of index s at the pins: the earliest lane of any link
    // that sends that slot on time
    function automatic real first_stub_time(input integer index);
        integer l;
        integer n;
        real    at;
        begin
            first_stub_time = 1.0e30;
            for (l = 0; l < LINKS; l = l + 1)
                if (link_mode(index, l) == 4'd0 && link_enable[l])
                    for (n = 0; n < 4; n = n + 1) begin
                        at = bit_time(l, 432 * (index + 2) + 12) + lane_skew(l, n)
                             + extra_delay(l, 432 * (index + 2) + 12);
                        if (at < first_stub_time)
                            first_stub_time = at;
                    end
            if (first_stub_time > 1.0e29)
                first_stub_time = bit_time(0, 432 * (index + 2) + 12);
        end
    endfunction

    // =========================================================================
    // SPI port
    // =========================================================================

    reg spi_sclk = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;
    wire spi_miso;

    localparam real SPI_HALF_PS        = 50000.0;
    localparam real SPI_EFFECT_PS      = 47.5 * 2.0 * SPI_HALF_PS;
    localparam real SPI_TRANSACTION_PS = 49.5 * 2.0 * SPI_HALF_PS;

    // The register file leaves reset two core cycles after the core PLL
    // locks, which status[0] shows at the pin.
    localparam real SETUP_DELAY_PS = 500_000.0;

    reg  spi_busy   = 1'b0;
    reg  setup_done = 1'b0;
    real spi_effect_time = 0.0;

    // One 48-bit transaction at 10 MHz. MISO is taken at each rising edge.
    task automatic spi_transfer(input reg read, input [14:0] address, input [31:0] data,
                                output [31:0] read_data);
        reg [47:0] frame;
        integer    n;
        begin
            wait (!spi_busy);
            spi_busy  = 1'b1;
            frame     = {read, address, data};
            read_data = 32'h0;
            spi_cs_n  = 1'b0;
            for (n = 0; n < 48; n = n + 1) begin
                spi_mosi = frame[47 - n];
                #(SPI_HALF_PS);
                spi_sclk = 1'b1;
                if (n >= 16)
                    read_data[47 - n] = spi_miso;
                spi_effect_time = $realtime;
                #(SPI_HALF_PS);
                spi_sclk = 1'b0;
            end
            #(SPI_HALF_PS);
            spi_cs_n = 1'b1;
            #(2.0 * SPI_HALF_PS);
            spi_busy = 1'b0;
        end
    endtask

    task automatic spi_write(input [14:0] address, input [31:0] data);
        reg [31:0] ignored;
        spi_transfer(1'b0, address, data, ignored);
    endtask

    task automatic spi_read(input [14:0] address, output [31:0] data);
        spi_transfer(1'b1, address, data, data);
    endtask

    // Soft resets from the event file, each write timed to take effect at the
    // event edge. A write held up behind another transaction would reset
    // another cycle than the case means, so more than 1 ns late fails.
    localparam integer MAX_WRITES = 64;

    real       write_at   [0:MAX_WRITES-1];
    real       write_done [0:MAX_WRITES-1];
    reg [31:0] write_bits [0:MAX_WRITES-1];
    integer    write_count = 0;

    task automatic plan_resets;
        integer s;
        integer n;
        integer m;
        real    at;
        reg [31:0] bits;
        real    swap_time;
        reg [31:0] swap_bits;
        begin
            for (s = 0; s < slots; s = s + 1) begin
                bits = 32'h0;
                if (stim_events[s][0]) bits[0] = 1'b1;
                if (stim_events[s][1]) bits[8 + stim_events[s][10:8]] = 1'b1;
                if (stim_events[s][3]) bits[1] = 1'b1;
                if (stim_events[s][4]) bits[2] = 1'b1;
                if (bits != 32'h0 && !stim_events[s][EVENT_AIMED]) begin
                    write_at[write_count]       = marker_time(s) + 200000.0;
                    write_bits[write_count]     = bits;
                    write_at[write_count + 1]   = marker_time(stim_events[s][31:16]) + 200000.0;
                    write_bits[write_count + 1] = 32'h0;
                    write_count = write_count + 2;
                end
            end
            for (n = 0; n < write_count; n = n + 1)
                for (m = n + 1; m < write_count; m = m + 1)
                    if (write_at[m] < write_at[n]) begin
                        swap_time = write_at[n];  write_at[n]   = write_at[m];   write_at[m]   = swap_time;
                        swap_bits = write_bits[n]; write_bits[n] = write_bits[m]; write_bits[m] = swap_bits;
                    end
        end
    endtask

    // Each write sets or clears only its own bits in CONTROL
    reg [31:0] control_value = 32'h0;

    task automatic run_resets;
        integer n;
        reg [31:0] set_bits;
        real    late;
        begin
            for (n = 0; n < write_count; n = n + 1) begin
                if (write_at[n] - SPI_EFFECT_PS > $realtime)
                    #(write_at[n] - SPI_EFFECT_PS - $realtime);
                if (write_bits[n] != 32'h0)
                    control_value = control_value | write_bits[n];
                else
                    control_value = 32'h0;
                spi_write(15'h0001, control_value);
                write_done[n] = spi_effect_time;
                late = spi_effect_time - write_at[n];
                if (late > 1000.0)
                    fail($sformatf("soft reset write %0d (CONTROL %h) took effect %0.1f ns after its event time",
                                   n, control_value, late / 1000.0));
            end
        end
    endtask

    // =========================================================================
    // Device under test and SRAM
    // =========================================================================

    wire [3:0]  status;
    wire [1:0]  tx_clk;
    wire [7:0]  tx_data;
    wire        sram_clk;
    wire [18:0] sram_addr;
    wire [35:0] sram_dq;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_oe_n;
    wire        sram_adv_ld_n;
    wire        sram_cke_n;
    wire [3:0]  sram_bw_n;

    avarua_ht #(
        .VARIANT (VARIANT)
    ) dut (
        .bunch_clk     (bunch_clk),
        .bunch_clk_tx  (bunch_clk),
        .slot_marker   (slot_marker),
        .reset_n       (reset_n),
        .status        (status),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .rx_clk        (rx_clk),
        .rx_data       (rx_data),
        .tx_clk        (tx_clk),
        .tx_data       (tx_data),
        .sram_clk      (sram_clk),
        .sram_addr     (sram_addr),
        .sram_dq       (sram_dq),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_oe_n     (sram_oe_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_cke_n    (sram_cke_n),
        .sram_bw_n     (sram_bw_n)
    );

    // The part sees sram_clk after the clock-to-pad and trace delay of the
    // board, which the read capture at edge i + 3 relies on.
    localparam real SRAM_CLOCK_DELAY = 4000.0;

    reg sram_clk_at_part = 1'b0;

    always @(sram_clk)
        sram_clk_at_part <= #(SRAM_CLOCK_DELAY) sram_clk;

    sram_model u_sram (
        .clk      (sram_clk_at_part),
        .address  (sram_addr),
        .dq       (sram_dq),
        .ce_n     (sram_ce_n),
        .we_n     (sram_we_n),
        .oe_n     (sram_oe_n),
        .adv_ld_n (sram_adv_ld_n),
        .cke_n    (sram_cke_n),
        .bw_n     (sram_bw_n)
    );

    // =========================================================================
    // Output capture
    // =========================================================================

    localparam [7:0] SYNC = 8'hbc;

    function automatic [47:0] header_word(input [15:0] info);
        header_word = {SYNC, info[15:12], SYNC, info[11:8], SYNC, info[7:4], SYNC, info[3:0]};
    endfunction

    function automatic [15:0] crc16(input [15:0] crc_in, input [47:0] data, input integer bits);
        integer n;
        reg [15:0] crc;
        begin
            crc = crc_in;
            for (n = bits - 1; n >= 0; n = n - 1)
                crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[n]) ? 16'h1021 : 16'h0000);
            crc16 = crc;
        end
    endfunction

    function automatic [15:0] frame_crc(input integer base, input reg from_capture);
        integer n;
        reg [15:0] crc;
        reg [47:0] word;
        begin
            crc = 16'hffff;
            for (n = 0; n < 34; n = n + 1) begin
                word = from_capture ? captured[base + n] : expect_words[base + n];
                crc  = crc16(crc, word, 48);
            end
            word      = from_capture ? captured[base + 34] : expect_words[base + 34];
            frame_crc = crc16(crc, word >> 16, 32);
        end
    endfunction

    generate
        for (link = 0; link < 2; link = link + 1) begin : g_capture
            reg [11:0] lane_bits [0:3];
            real       bit_edge  [0:11];
            integer    bit_count;
            integer    word_count;
            integer    frame_base;
            integer    frame_index;
            reg        in_frame;
            reg [47:0] word;
            real       edge_time;
            integer    n;

            initial begin
                bit_count  = 0;
                word_count = 0;
                in_frame   = 1'b0;
                frame_base = -1;
                for (n = 0; n < 4; n = n + 1)
                    lane_bits[n] = 12'h0;
            end

            function automatic reg is_header(input [47:0] value);
                is_header = value[47:40] == SYNC && value[35:28] == SYNC &&
                            value[23:16] == SYNC && value[11:4] == SYNC;
            endfunction

            // Sample each bit half a bit after the clock edge, the data being
            // edge aligned with the forwarded clock
            always @(posedge tx_clk[link] or negedge tx_clk[link]) begin
                edge_time = $realtime;
                #(BIT_PS / 2.0);
                for (n = 0; n < 4; n = n + 1)
                    lane_bits[n] = {lane_bits[n][10:0], tx_data[4 * link + n] === 1'b1};
                for (n = 0; n < 11; n = n + 1)
                    bit_edge[n] = bit_edge[n + 1];
                bit_edge[11] = edge_time;
                bit_count    = bit_count + 1;
                word         = {lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]};

                if (!in_frame) begin
                    if (is_header(word))
                        start_frame;
                end else if (bit_count % 12 == 0) begin
                    if (word_count == WORDS) begin
                        if (is_header(word))
                            start_frame;
                        else
                            in_frame = 1'b0;
                    end else begin
                        if (frame_base >= 0)
                            captured[frame_base + word_count] = word;
                        word_count = word_count + 1;
                        // An early phase restart sends the next header in
                        // place of word 35, so that header starts a frame.
                        if (word_count == WORDS && is_header(word))
                            start_frame;
                    end
                end
            end

            // A frame belongs to the index whose marker came latency + 1 ticks
            // before its header
            task automatic start_frame;
                begin
                    bit_count   = 0;
                    word_count  = 1;
                    in_frame    = 1'b1;
                    frame_index = $rtoi((bit_edge[0] - marker_time(0) - (latency_ticks + 1) * TICK_PS
                                         + 100.0 * SLOT_PS + SLOT_PS / 2.0) / SLOT_PS) - 100;
                    if (frame_index >= 0 && frame_index < slots) begin
                        frame_base = (frame_index * 2 + link) * WORDS;
                        captured[frame_base] = word;
                        frame_seen[frame_index * 2 + link]  = 1'b1;
                        header_time[frame_index * 2 + link] = bit_edge[0];
                        frame_count[frame_index * 2 + link] = frame_count[frame_index * 2 + link] + 1;
                    end else begin
                        frame_base = -1;
                    end
                end
            endtask
        end
    endgenerate

    // =========================================================================
    // Frame checks
    // =========================================================================

    function automatic string field_differences(input integer word_index, input [47:0] got,
                                                input [47:0] want);
        string text;
        begin
            text = "";
            if (word_index == 0) begin
                if (got[47:40] != want[47:40] || got[35:28] != want[35:28] ||
                    got[23:16] != want[23:16] || got[11:4] != want[11:4])
                    text = {text, " sync"};
                if ({got[39:36], got[27:24]} != {want[39:36], want[27:24]})
                    text = {text, $sformatf(" slot %0d/%0d", {got[39:36], got[27:24]}, {want[39:36], want[27:24]})};
                if ({got[15:12], got[3]} != {want[15:12], want[3]})
                    text = {text, $sformatf(" records %0d/%0d", {got[15:12], got[3]}, {want[15:12], want[3]})};
                if (got[2] != want[2])
                    text = {text, $sformatf(" not_ready %0d/%0d", got[2], want[2])};
                if (got[1] != want[1])
                    text = {text, $sformatf(" link %0d/%0d", got[1], want[1])};
            end else if (word_index <= 32 && word_index % 2 == 1) begin
                if (got[47:45] != want[47:45]) text = {text, $sformatf(" engine %0d/%0d", got[47:45], want[47:45])};
                if (got[44:40] != want[44:40]) text = {text, $sformatf(" column %0d/%0d", got[44:40], want[44:40])};
                if (got[39:34] != want[39:34]) text = {text, $sformatf(" row %0d/%0d", got[39:34], want[39:34])};
                if (got[33:26] != want[33:26]) text = {text, $sformatf(" map %h/%h", got[33:26], want[33:26])};
                if (got[25:22] != want[25:22]) text = {text, $sformatf(" count %0d/%0d", got[25:22], want[25:22])};
                if (got[21] != want[21])       text = {text, $sformatf(" trunc %0d/%0d", got[21], want[21])};
                if (got[15:0] != want[15:0])   text = {text, $sformatf(" index0-1 %h/%h", got[15:0], want[15:0])};
            end else if (word_index <= 32) begin
                text = $sformatf(" index2-7 %h/%h", got, want);
            end else if (word_index == 33) begin
                if (got[47:38] != want[47:38]) text = {text, $sformatf(" overflow %0d/%0d", got[47:38], want[47:38])};
                if (got[37:30] != want[37:30]) text = {text, $sformatf(" drop_range %0d/%0d", got[37:30], want[37:30])};
                if (got[29:22] != want[29:22]) text = {text, $sformatf(" drop_eta %0d/%0d", got[29:22], want[29:22])};
                if (got[21:14] != want[21:14]) text = {text, $sformatf(" drop_capacity %0d/%0d", got[21:14], want[21:14])};
                if (got[13:6] != want[13:6])   text = {text, $sformatf(" drop_list %0d/%0d", got[13:6], want[13:6])};
                if (got[5:0] != want[5:0])     text = {text, $sformatf(" records_total %0d/%0d", got[5:0], want[5:0])};
            end else if (word_index == 34) begin
                if (got[47:40] != want[47:40]) text = {text, $sformatf(" marker %h/%h", got[47:40], want[47:40])};
                if (got[39:34] != want[39:34]) text = {text, $sformatf(" incomplete %h/%h", got[39:34], want[39:34])};
                if (got[33:28] != want[33:28]) text = {text, $sformatf(" crc_error %h/%h", got[33:28], want[33:28])};
                if (got[27] != want[27])       text = {text, $sformatf(" not_ready %0d/%0d", got[27], want[27])};
                if (got[15:0] != want[15:0])   text = {text, $sformatf(" crc %h/%h", got[15:0], want[15:0])};
            end else begin
                text = $sformatf(" idle %h/%h", got, want);
            end
            field_differences = text;
        end
    endfunction

    // Not-ready frame: header not ready with no records, idle record slots,
    // word 33 zero, every link incomplete, trailer not ready, CRC correct
    function automatic reg is_not_ready_frame(input integer base, input integer output_link);
        integer n;
        reg [47:0] header;
        reg [47:0] trailer;
        begin
            header  = captured[base];
            trailer = captured[base + 34];
            is_not_ready_frame = header[47:40] == SYNC && header[35:28] == SYNC &&
                                 header[23:16] == SYNC && header[11:4] == SYNC &&
                                 {header[15:12], header[3]} == 5'd0 && header[2] == 1'b1 &&
                                 header[1] == output_link[0] && header[0] == 1'b0 &&
                                 captured[base + 33] == 48'h0 &&
                                 trailer[47:16] == {8'he1, 6'h3f, 6'h00, 1'b1, 11'h000} &&
                                 trailer[15:0] == frame_crc(base, 1'b1) &&
                                 captured[base + 35] == IDLE_WORD;
            for (n = 1; n <= 32; n = n + 1)
                if (captured[base + n] != IDLE_WORD)
                    is_not_ready_frame = 1'b0;
        end
    endfunction

    function automatic reg has_trailer_not_ready(input integer base);
        has_trailer_not_ready = captured[base + 34][47:40] == 8'he1 && captured[base + 34][27] &&
                                captured[base + 34][15:0] == frame_crc(base, 1'b1);
    endfunction

    task automatic check_frame(input integer index, input integer output_link);
        integer base;
        integer n;
        integer mismatches;
        reg [3:0]  flag;
        reg [47:0] got;
        reg [47:0] want;
        reg [47:0] ignore;
        string     where;
        begin
            base  = (index * 2 + output_link) * WORDS;
            flag  = expect_flags[index];
            where = $sformatf("slot index %0d (number %0d) output link %0d flag %0d",
                              index, slot_number(index), output_link, flag);
            mismatches = 0;

            if (flag == 5) begin
                check_idle_frame(index, output_link, where);
            end else if (!frame_seen[index * 2 + output_link]) begin
                fail({where, ": no frame"});
            end else if (frame_count[index * 2 + output_link] > 1) begin
                fail($sformatf("%s: %0d frames", where, frame_count[index * 2 + output_link]));
            end else if (flag == 1) begin
                if (is_not_ready_frame(base, output_link))
                    passed = passed + 1;
                else
                    fail({where, ": not a well-formed not-ready frame"});
            end else if (flag == 2 && (is_not_ready_frame(base, output_link) || has_trailer_not_ready(base))) begin
                passed = passed + 1;
            end else begin
                for (n = 0; n < WORDS; n = n + 1) begin
                    got    = captured[base + n];
                    want   = expect_words[base + n];
                    ignore = 48'h0;
                    if (flag == 4 && n == 34)
                        ignore = {8'h00, expect_mask[index][5:0], 18'h0, 16'hffff};
                    if ((got & ~ignore) != (want & ~ignore)) begin
                        if (mismatches < 4)
                            fail($sformatf("%s: word %0d %h expected %h:%s", where, n, got, want,
                                           field_differences(n, got, want)));
                        else
                            failed = failed + 1;
                        mismatches = mismatches + 1;
                    end
                end
                if (flag == 4 && captured[base + 34][15:0] != frame_crc(base, 1'b1)) begin
                    fail($sformatf("%s: trailer CRC %h, recomputed %h", where, captured[base + 34][15:0],
                                   frame_crc(base, 1'b1)));
                    mismatches = mismatches + 1;
                end
                // A mismatching frame counts once, whatever the number of words
                if (mismatches == 0)
                    passed = passed + 1;
                else
                    failed = failed - mismatches + 1;
            end
        end
    endtask

    task automatic check_latency(input integer index, input integer output_link);
        real measured;
        real expected;
        begin
            measured = header_time[index * 2 + output_link] - first_stub_time(index);
            expected = latency_ticks * TICK_PS;
            if (index >= marker_restart_slot - 2)
                expected = expected + marker_move_ticks * TICK_PS;
            if (measured - expected <= BIT_PS && expected - measured <= BIT_PS)
                passed = passed + 1;
            else
                fail($sformatf("slot index %0d output link %0d: latency %0.3f ns, expected %0.3f ns",
                               index, output_link, measured / 1000.0, expected / 1000.0));
        end
    endtask

    // Loopback stand-in: output link 0 repeats input link 0
    task automatic check_loopback(input integer index);
        integer n;
        integer errors;
        begin
            errors = 0;
            for (n = 0; n < WORDS; n = n + 1)
                if (captured[index * 2 * WORDS + n] != stim_words[index * LINKS * WORDS + n])
                    errors = errors + 1;
            if (!frame_seen[index * 2])
                fail($sformatf("slot index %0d: no loopback frame", index));
            else if (errors != 0)
                fail($sformatf("slot index %0d: %0d loopback words differ, word 1 %h expected %h", index,
                               errors, captured[index * 2 * WORDS + 1], stim_words[index * LINKS * WORDS + 1]));
            else
                passed = passed + 1;
        end
    endtask

    // =========================================================================
    // Unknown control outputs
    // =========================================================================

    // The SRAM address and data are left out, since they are don't-care while
    // the SRAM is deselected
    reg        x_check = 1'b0;
    integer    x_reports = 0;
    integer    sram_errors_at_reset = 0;
    wire [24:0] control_outputs = {status, spi_miso, tx_clk, tx_data, sram_clk, sram_ce_n,
                                   sram_we_n, sram_oe_n, sram_adv_ld_n, sram_cke_n, sram_bw_n};

    always @(control_outputs or x_check)
        if (x_check && ^control_outputs === 1'bx) begin
            if (x_reports == 0)
                fail($sformatf("unknown control output %b", control_outputs));
            x_reports = x_reports + 1;
        end

    // Outputs known and SRAM quiet from 8 us on
    initial begin : after_reset
        wait (case_ready);
        #(8_000_000);
        x_check              = 1'b1;
        sram_errors_at_reset = u_sram.errors;
    end

    // =========================================================================
    // Resets and limits
    // =========================================================================

    // -------------------------------------------------------------------------
    // Scripted pin actions
    // -------------------------------------------------------------------------

    localparam integer MAX_ACCESSES = 64;

    integer    access_count = 0;
    integer    access_index   [0:MAX_ACCESSES-1];
    integer    access_offset  [0:MAX_ACCESSES-1];
    reg [7:0]  access_kind    [0:MAX_ACCESSES-1];
    reg [14:0] access_address [0:MAX_ACCESSES-1];
    reg [31:0] access_value   [0:MAX_ACCESSES-1];
    reg [31:0] access_mask    [0:MAX_ACCESSES-1];

    task automatic read_accesses;
        integer    file;
        integer    code;
        string     line;
        string     kind;
        integer    index;
        integer    offset;
        reg [31:0] address;
        reg [31:0] value;
        reg [31:0] mask;
        begin
            file = $fopen({case_dir, "/stim_access.txt"}, "r");
            if (file == 0)
                $fatal(1, "cannot open %s/stim_access.txt", case_dir);
            while (!$feof(file)) begin
                code = $fgets(line, file);
                if (code > 0 && line.len() > 1 && line.substr(0, 0) != "#") begin
                    code = $sscanf(line, "%d %d %s %h %h %h", index, offset, kind, address, value, mask);
                    if (code != 6 || access_count == MAX_ACCESSES || index < 0 || index >= slots ||
                        (kind != "W" && kind != "R" && kind != "B" && kind != "K" && kind != "T" &&
                         kind != "C"))
                        $fatal(1, "stim_access.txt: cannot read line %s", line);
                    access_index[access_count]   = index;
                    access_offset[access_count]  = offset;
                    access_kind[access_count]    = (kind == "W") ? "W" : (kind == "R") ? "R" :
                                                   (kind == "B") ? "B" : (kind == "T") ? "T" :
                                                   (kind == "C") ? "C" : "K";
                    access_address[access_count] = address[14:0];
                    access_value[access_count]   = value;
                    access_mask[access_count]    = mask;
                    access_count = access_count + 1;
                end
            end
            $fclose(file);
        end
    endtask

    // Counter reads are compared at the end, once their frames are captured
    string     overflow_where   [0:7];
    reg [31:0] overflow_counter [0:7];
    reg [31:0] overflow_range   [0:7];
    reg [31:0] overflow_mask    [0:7];
    integer    overflow_reads = 0;

    // Counter reads of the manual tap check
    localparam integer MAX_COUNTER_READS = 16;

    integer    counter_reads = 0;
    integer    counter_read_index   [0:MAX_COUNTER_READS-1];
    reg [14:0] counter_read_address [0:MAX_COUNTER_READS-1];
    reg [31:0] counter_read_value   [0:MAX_COUNTER_READS-1];

    // The pulse ends on its own, so the next action can fall inside it
    task automatic release_reset(input real low_time);
        fork
            begin
                #(low_time);
                reset_n = 1'b1;
            end
        join_none
    endtask

    // An action that starts late would test another cycle than intended, so
    // lateness beyond 1 ns fails.
    task automatic run_accesses;
        integer    n;
        real       at;
        reg [31:0] value;
        string     where;
        begin
            for (n = 0; n < access_count; n = n + 1) begin
                at    = marker_time(access_index[n]) + access_offset[n];
                where = $sformatf("access %0d (%s %h) at slot index %0d + %0.1f ns", n + 1,
                                  access_kind[n], access_address[n], access_index[n],
                                  access_offset[n] / 1000.0);
                if (at > $realtime)
                    #(at - $realtime);
                if (access_kind[n] != "B")
                    wait (!spi_busy);
                if ($realtime - at > 1000.0)
                    fail($sformatf("%s: started %0.1f ns late", where, ($realtime - at) / 1000.0));

                if (access_kind[n] == "B") begin
                    reset_n = 1'b0;
                    release_reset(access_value[n] * 1000.0);
                end else if (access_kind[n] == "W") begin
                    spi_write(access_address[n], access_value[n]);
                end else if (access_kind[n] == "T") begin
                    request_tap(access_address[n], access_value[n], where);
                end else if (access_kind[n] == "C") begin
                    spi_read(access_address[n], value);
                    if (counter_reads == MAX_COUNTER_READS)
                        $fatal(1, "stim_access.txt: more than %0d C lines", MAX_COUNTER_READS);
                    counter_read_index[counter_reads]   = access_index[n];
                    counter_read_address[counter_reads] = access_address[n];
                    counter_read_value[counter_reads]   = value;
                    counter_reads = counter_reads + 1;
                end else if (access_kind[n] == "K") begin
                    spi_read(access_address[n], value);
                    if (overflow_reads == 8)
                        $fatal(1, "stim_access.txt: more than eight K lines");
                    overflow_where[overflow_reads]   = where;
                    overflow_counter[overflow_reads] = value;
                    overflow_range[overflow_reads]   = access_value[n];
                    overflow_mask[overflow_reads]    = access_mask[n];
                    overflow_reads = overflow_reads + 1;
                end else begin
                    spi_read(access_address[n], value);
                    if ((value & access_mask[n]) == (access_value[n] & access_mask[n]))
                        passed = passed + 1;
                    else
                        fail($sformatf("%s: read %h, expected %h under mask %h", where, value,
                                       access_value[n], access_mask[n]));
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Link ahead of its slots
    // -------------------------------------------------------------------------

    // In mode 4 the link sends its stream AHEAD ticks (control bits [15:8])
    // early, one word a tick, so the words of later slots move forward.
    function automatic [47:0] ahead_word(input integer link_number, input integer index,
                                         input integer word);
        integer stream;
        begin
            stream     = WORDS * index + word + stim_control[index * LINKS + link_number][15:8];
            ahead_word = (stream / WORDS < slots) ?
                         stim_words[((stream / WORDS) * LINKS + link_number) * WORDS + stream % WORDS] :
                         IDLE_WORD;
        end
    endfunction

    // The header of slot index went out, on time or ahead
    function automatic reg frame_sent(input integer link_number, input integer index);
        integer s;
        integer position;
        begin
            frame_sent = link_mode(index, link_number) == 4'd0;
            for (s = index - 8; s <= index; s = s + 1)
                if (s >= 0 && link_mode(s, link_number) == 4'd4) begin
                    position = WORDS * (index - s) - stim_control[s * LINKS + link_number][15:8];
                    if (position >= 0 && position < WORDS)
                        frame_sent = 1'b1;
                end
        end
    endfunction

    // Every frame that went out and arrived incomplete must have lost words
    // at the FIFO, so their count must equal LINK_OVERFLOWS. The range is
    // {end, first} in value and the link is in mask [2:0]. Mask bit 8
    // requires an overflow, and bit 9 forbids one.
    task automatic check_overflows(input string where, input [31:0] counter, input [31:0] range,
                                   input [31:0] mask);
        integer index;
        integer lost;
        reg     seen;
        begin
            lost = 0;
            seen = 1'b1;
            for (index = range[15:0]; index < range[31:16]; index = index + 1) begin
                if (!frame_seen[index * 2])
                    seen = 1'b0;
                else if (frame_sent(mask[2:0], index) && captured[index * 2 * WORDS + 34][34 + mask[2:0]])
                    lost = lost + 1;
            end
            if (!seen)
                fail($sformatf("%s: output frames missing in slot indices %0d to %0d", where,
                               range[15:0], range[31:16] - 1));
            else if (counter != lost || (mask[8] && lost == 0) || (mask[9] && lost != 0))
                fail($sformatf("%s: LINK_OVERFLOWS %0d, incomplete frames that went out %0d%s", where,
                               counter, lost, mask[8] ? ", an overflow required" :
                               mask[9] ? ", no overflow allowed" : ""));
            else
                passed = passed + 1;
        end
    endtask

    // -------------------------------------------------------------------------
    // Output clock during a transmit reset
    // -------------------------------------------------------------------------

    integer tx_edges [0:MAX_SLOTS*2-1];

    initial begin : clear_edges
        integer slot_link;
        for (slot_link = 0; slot_link < MAX_SLOTS * 2; slot_link = slot_link + 1)
            tx_edges[slot_link] = 0;
    end

    // Index of the output frame in flight at a time
    function automatic integer frame_in_flight(input real at);
        frame_in_flight = $rtoi((at - marker_time(0) - (latency_ticks + 1) * TICK_PS + 100.0 * SLOT_PS)
                                / SLOT_PS) - 100;
    endfunction

    generate
        for (link = 0; link < 2; link = link + 1) begin : g_edges
            integer index;
            always @(posedge tx_clk[link])
                if (case_ready) begin
                    index = frame_in_flight($realtime);
                    if (index >= 0 && index < slots)
                        tx_edges[index * 2 + link] = tx_edges[index * 2 + link] + 1;
                end
        end
    endgenerate

    // A frame time inside a transmit reset carries idle words while the
    // forwarded clock runs, 216 rising edges a slot.
    task automatic check_idle_frame(input integer index, input integer output_link, input string where);
        if (frame_seen[index * 2 + output_link])
            fail({where, ": frame sent while the transmitter is in reset"});
        else if (tx_edges[index * 2 + output_link] < 200)
            fail($sformatf("%s: %0d forwarded clock edges, the clock must keep running", where,
                           tx_edges[index * 2 + output_link]));
        else
            passed = passed + 1;
    endtask

    // -------------------------------------------------------------------------
    // Link loss and rejoin at status[1]
    // -------------------------------------------------------------------------

    localparam integer MAX_CHANGES = 256;
    localparam integer REJOIN_SLOTS = 25;

    real    up_time  [0:MAX_CHANGES-1];
    reg     up_level [0:MAX_CHANGES-1];
    integer up_changes = 0;

    always @(status[1])
        if (case_ready && up_changes < MAX_CHANGES) begin
            up_time[up_changes]  = $realtime;
            up_level[up_changes] = status[1];
            up_changes = up_changes + 1;
        end

    // status[1] (every link up) must fall within the limit after the loss,
    // rise again by the end of the retraining allowance and stay up, and the
    // first frame whose header follows the rise must hold the link.
    task automatic check_rejoin(input integer link_number, input real lost_at, input real fall_limit,
                                input integer release_index);
        integer n;
        integer first;
        integer output_link;
        real    fell;
        real    rose;
        real    settled;
        reg     unstable;
        string  where;
        begin
            where    = $sformatf("link %0d lost at %0.1f ns, released at slot index %0d", link_number,
                                 lost_at / 1000.0, release_index);
            fell     = -1.0;
            rose     = -1.0;
            unstable = 1'b0;
            settled  = marker_time(release_index + REJOIN_SLOTS + 1);
            for (n = 0; n < up_changes; n = n + 1) begin
                if (!up_level[n] && fell < 0.0 && up_time[n] >= lost_at - 1000.0)
                    fell = up_time[n];
                if (up_level[n] && rose < 0.0 && up_time[n] > marker_time(release_index))
                    rose = up_time[n];
                else if (!up_level[n] && rose >= 0.0 && up_time[n] < settled)
                    unstable = 1'b1;
            end

            if (fell < 0.0 || fell - lost_at > fall_limit)
                fail($sformatf("%s: status[1] fell at %0.1f ns, limit %0.1f ns", where,
                               fell / 1000.0, (lost_at + fall_limit) / 1000.0));
            else
                passed = passed + 1;

            first = event_index(rose) + 1;
            if (rose < 0.0)
                fail({where, ": status[1] did not rise again"});
            else if (first > release_index + REJOIN_SLOTS || unstable)
                fail($sformatf("%s: status[1] rose before slot index %0d, limit %0d%s", where, first,
                               release_index + REJOIN_SLOTS, unstable ? ", and fell again" : ""));
            else if (first >= slots)
                fail({where, ": no frame after the rejoin"});
            else
                for (output_link = 0; output_link < 2; output_link = output_link + 1)
                    if (!frame_seen[first * 2 + output_link] ||
                        captured[(first * 2 + output_link) * WORDS + 34][34 + link_number])
                        fail($sformatf("%s: link incomplete in slot index %0d on output link %0d, the first frame after the rejoin",
                                       where, first, output_link));
                    else
                        passed = passed + 1;
        end
    endtask

    task automatic check_reset_limits;
        integer s;
        integer l;
        integer n;
        begin
            for (n = 0; n < overflow_reads; n = n + 1)
                check_overflows(overflow_where[n], overflow_counter[n], overflow_range[n], overflow_mask[n]);
            // A reset write queued behind another transaction takes effect
            // late, so the loss is timed from the write itself.
            for (s = 0; s < slots; s = s + 1)
                if (stim_events[s][1])
                    for (n = 0; n < write_count; n = n + 1)
                        if (write_bits[n][8 + stim_events[s][10:8]] &&
                            write_at[n] == marker_time(s) + 200000.0)
                            check_rejoin(stim_events[s][10:8], write_done[n], 1000000.0,
                                         stim_events[s][31:16]);
            for (l = 0; l < LINKS; l = l + 1)
                for (s = 1; s < slots; s = s + 1)
                    if (link_mode(s, l) == 4'd2 && link_mode(s - 1, l) != 4'd2) begin
                        for (n = s; n < slots && link_mode(n, l) == 4'd2; n = n + 1) ;
                        check_rejoin(l, marker_time(s), 2100000.0, n);
                    end
        end
    endtask

    // =========================================================================
    // Spy, register and counter checks
    // =========================================================================

    localparam [14:0] ADDRESS_CONTROL        = 15'h0001;
    localparam [14:0] ADDRESS_THRESHOLD      = 15'h0002;
    localparam [14:0] ADDRESS_SPY_CONTROL    = 15'h0008;
    localparam [14:0] ADDRESS_SPY_STATUS     = 15'h0009;
    localparam [14:0] ADDRESS_SRAM_ADDRESS   = 15'h000a;
    localparam [14:0] ADDRESS_SRAM_DATA_LOW  = 15'h000b;
    localparam [14:0] ADDRESS_SRAM_DATA_HIGH = 15'h000c;

    localparam real    CORE_PS         = 1.0e6 / 70.14;
    localparam real    ADDRESS_BIT_PS  = 32.0 * 2.0 * SPI_HALF_PS;
    localparam real    READ_BOUND_PS   = 5_330_000.0;
    localparam real    FREEZE_BOUND_PS = 7_200_000.0;
    localparam integer COUNTERS        = 30;
    // expect_counts.hex also carries DROP_BEND, which bend_check compares
    localparam integer COUNTER_STRIDE  = 31;
    localparam integer MAX_EVENTS      = 8;
    localparam integer EVENT_WORDS     = 512;
    localparam integer SPY_EVERY       = 8;
    localparam [7:0]   HEADER_MARKER   = 8'ha5;

    reg     spy_check        = 1'b0;
    reg     sram_reset_check = 1'b0;
    reg     register_check   = 1'b0;
    reg     counter_check    = 1'b0;
    reg     extra_done       = 1'b1;
    reg     frames_checked   = 1'b0;
    integer threshold_reset;
    real    timeout_at       = 0.0;

    // Time of the 48th edge of the last transaction and of its last address bit
    function automatic real effect_time;
        effect_time = spi_effect_time;
    endfunction

    function automatic real sample_time;
        sample_time = spi_effect_time - ADDRESS_BIT_PS;
    endfunction

    // Keep the bunch clock and the time-out ahead of a check that runs long
    task automatic extend_run(input real end_at);
        begin
            if (MARKER_TICK + 36 * (event_index(end_at) + 4) > last_tick)
                last_tick = MARKER_TICK + 36 * (event_index(end_at) + 4);
            if (end_at + 10_000_000.0 > timeout_at)
                timeout_at = end_at + 10_000_000.0;
        end
    endtask

    task automatic wait_until(input real at);
        begin
            extend_run(at + 200_000_000.0);
            if (at > $realtime)
                #(at - $realtime);
        end
    endtask

    task automatic expect_register(input [14:0] address, input [31:0] mask, input [31:0] want,
                                   input string what);
        reg [31:0] value;
        begin
            spi_read(address, value);
            if ((value & mask) == (want & mask))
                passed = passed + 1;
            else
                fail($sformatf("register %h (%s): %h, expected %h under mask %h", address, what,
                               value, want, mask));
        end
    endtask

    // -------------------------------------------------------------------------
    // Expected spy events
    // -------------------------------------------------------------------------

    integer    spy_events = 0;
    real       lost_from  = 1.0e30;
    real       lost_until = 0.0;
    integer    spy_event_index [0:MAX_EVENTS-1];
    integer    spy_event_slot  [0:MAX_EVENTS-1];
    integer    spy_event_block [0:MAX_EVENTS-1];
    reg [35:0] spy_expected    [0:MAX_EVENTS*EVENT_WORDS-1];
    reg        spy_written     [0:MAX_EVENTS*EVENT_WORDS-1];

    task automatic read_spy_expectation;
        integer file;
        integer code;
        integer index;
        integer slot;
        integer count;
        integer offset;
        integer n;
        reg [35:0] word;
        string  line;
        string  key;
        begin
            for (n = 0; n < MAX_EVENTS * EVENT_WORDS; n = n + 1) begin
                spy_written[n]  = 1'b0;
                spy_expected[n] = 36'h0;
            end
            file = $fopen({case_dir, "/expect_spy.txt"}, "r");
            if (file == 0)
                $fatal(1, "cannot open %s/expect_spy.txt", case_dir);
            while (!$feof(file)) begin
                code = $fgets(line, file);
                if (code > 0 && line.len() > 1) begin
                    code = $sscanf(line, "%s", key);
                    if (key == "event") begin
                        code = $sscanf(line, "%s %d %d %d", key, index, slot, count);
                        if (code != 4 || spy_events == MAX_EVENTS)
                            $fatal(1, "expect_spy.txt: cannot read %s", line);
                        spy_event_index[spy_events] = index;
                        spy_event_slot[spy_events]  = slot;
                        spy_event_block[spy_events] = -1;
                        spy_events = spy_events + 1;
                    end else begin
                        code = $sscanf(line, "%h %h", offset, word);
                        if (code != 2 || spy_events == 0 || offset < 0 || offset >= EVENT_WORDS)
                            $fatal(1, "expect_spy.txt: cannot read %s", line);
                        spy_expected[(spy_events - 1) * EVENT_WORDS + offset] = word;
                        spy_written[(spy_events - 1) * EVENT_WORDS + offset]  = 1'b1;
                    end
                end
            end
            $fclose(file);
            if (spy_events < 3)
                $fatal(1, "expect_spy.txt: %0d events, at least 3 needed", spy_events);
        end
    endtask

    // One SRAM word through the read window
    task automatic sram_read_word(input [18:0] address, output [35:0] data);
        reg [31:0] high;
        reg [31:0] low;
        begin
            spi_write(ADDRESS_SRAM_ADDRESS, {13'h0, address});
            spi_read(ADDRESS_SRAM_DATA_HIGH, high);
            if (!high[31]) begin
                fail($sformatf("SRAM word %h not valid at the next access while frozen", address));
                spi_read(ADDRESS_SRAM_DATA_HIGH, high);
            end
            spi_read(ADDRESS_SRAM_DATA_LOW, low);
            data = {high[3:0], low};
        end
    endtask

    // Words first to last of an event with auto-increment, high half first
    task automatic compare_event_range(input integer event_number, input integer first,
                                       input integer last, inout integer mismatches);
        integer    offset;
        integer    entry;
        reg [31:0] high;
        reg [31:0] low;
        reg [35:0] got;
        begin
            spi_write(ADDRESS_SRAM_ADDRESS, {1'b1, 12'h0, spy_event_block[event_number][9:0], first[8:0]});
            for (offset = first; offset <= last; offset = offset + 1) begin
                spi_read(ADDRESS_SRAM_DATA_HIGH, high);
                if (!high[31]) begin
                    fail($sformatf("spy event slot %0d offset %h: valid not set while frozen",
                                   spy_event_slot[event_number], offset));
                    spi_read(ADDRESS_SRAM_DATA_HIGH, high);
                end
                spi_read(ADDRESS_SRAM_DATA_LOW, low);
                got   = {high[3:0], low};
                entry = event_number * EVENT_WORDS + offset;
                if (got !== spy_expected[entry]) begin
                    if (mismatches < 4)
                        $display("FAIL spy event slot %0d block %0d offset %h: %h expected %h",
                                 spy_event_slot[event_number], spy_event_block[event_number],
                                 offset, got, spy_expected[entry]);
                    mismatches = mismatches + 1;
                end
            end
        end
    endtask

    // Offsets 0 to 7, the records and the stubs that the model predicts
    task automatic compare_event(input integer event_number);
        integer mismatches;
        integer last_record;
        integer last_stub;
        integer offset;
        begin
            mismatches  = 0;
            last_record = 7;
            last_stub   = 103;
            for (offset = 8; offset < EVENT_WORDS; offset = offset + 1)
                if (spy_written[event_number * EVENT_WORDS + offset]) begin
                    if (offset < 104) last_record = offset;
                    else              last_stub   = offset;
                end
            compare_event_range(event_number, 0, last_record, mismatches);
            if (last_stub >= 104)
                compare_event_range(event_number, 104, last_stub, mismatches);
            if (mismatches == 0)
                passed = passed + 1;
            else
                fail($sformatf("spy event slot %0d: %0d of %0d words differ", spy_event_slot[event_number],
                               mismatches, last_record + last_stub - 102));
        end
    endtask

    // Blocks of the expected events, searched back from the write pointer
    task automatic find_event_blocks(input [9:0] write_pointer);
        integer    back;
        integer    e;
        reg [9:0]  block;
        reg [35:0] header;
        begin
            for (back = 1; back <= spy_events + 2; back = back + 1) begin
                block = write_pointer - back[9:0];
                sram_read_word({block, 9'h0}, header);
                for (e = 0; e < spy_events; e = e + 1)
                    if (header[35:28] == HEADER_MARKER && header[27:20] == spy_event_slot[e][7:0]
                        && spy_event_block[e] < 0)
                        spy_event_block[e] = block;
            end
            for (e = 0; e < spy_events; e = e + 1)
                if (marker_time(spy_event_index[e]) >= lost_from &&
                    marker_time(spy_event_index[e]) <= lost_until) begin
                    if (spy_event_block[e] >= 0)
                        fail($sformatf("spy event of slot %0d valid in block %0d, but the SRAM reset should have lost it",
                                       spy_event_slot[e], spy_event_block[e]));
                    else
                        passed = passed + 1;
                end else if (spy_event_block[e] < 0) begin
                    fail($sformatf("spy event of slot %0d not found before write pointer %0d",
                                   spy_event_slot[e], write_pointer));
                end
        end
    endtask

    // -------------------------------------------------------------------------
    // Spy sequence during the case
    // -------------------------------------------------------------------------

    reg [35:0] window_value;
    real       window_request;
    reg [9:0]  frozen_pointer;

    // A read requested while the writer stores the stubs of the first event.
    // In a full event the writer goes first, so the read is not yet valid at
    // the next access, and it must be valid within the bound.
    task automatic read_during_capture(input integer event_number);
        reg [31:0] high;
        reg [31:0] low;
        integer    polls;
        integer    offset;
        integer    stub_words;
        real       at;
        begin
            stub_words = 0;
            for (offset = 104; offset < EVENT_WORDS; offset = offset + 1)
                if (spy_written[event_number * EVENT_WORDS + offset])
                    stub_words = stub_words + 1;

            at = marker_time(spy_event_index[event_number]) + 2_500_000.0 - SPI_EFFECT_PS;
            wait_until(at);
            spi_write(ADDRESS_SRAM_ADDRESS, 32'h0000_0000);
            window_request = effect_time();
            polls = 0;
            high  = 32'h0;
            while (!high[31] && polls < 4) begin
                spi_read(ADDRESS_SRAM_DATA_HIGH, high);
                polls = polls + 1;
                if (polls == 1 && stub_words > 200) begin
                    if (!high[31])
                        passed = passed + 1;
                    else
                        fail($sformatf("SRAM read valid %0.2f us after its request while the stubs of slot %0d were written",
                                       (sample_time() - window_request) / 1.0e6,
                                       spy_event_slot[event_number]));
                end
                if (!high[31] && sample_time() > window_request + READ_BOUND_PS + 4.0 * CORE_PS)
                    fail($sformatf("SRAM read during capture not valid %0.2f us after the request",
                                   (sample_time() - window_request) / 1.0e6));
            end
            spi_read(ADDRESS_SRAM_DATA_LOW, low);
            window_value = {high[3:0], low};
            $display("NOTE SRAM read during the capture of slot %0d: valid at poll %0d",
                     spy_event_slot[event_number], polls);
        end
    endtask

    // SRAM soft reset over the end of an event, with a read pending through it.
    // Every event whose capture overlaps the reset is lost.
    task automatic sram_reset_during_event(input integer event_number);
        reg [31:0] high;
        real       at;
        begin
            at = marker_time(spy_event_index[event_number]) + 3_000_000.0 - SPI_EFFECT_PS;
            wait_until(at);
            spi_write(ADDRESS_CONTROL, 32'h0000_0004);
            lost_from = effect_time() - FREEZE_BOUND_PS;

            // The first read is still pending when the second address comes
            spi_write(ADDRESS_SRAM_ADDRESS, 32'h0000_0000);
            spi_write(ADDRESS_SRAM_ADDRESS, 32'h0000_0001);
            spi_read(ADDRESS_SRAM_DATA_HIGH, high);
            if (high[31])
                fail("SRAM read window valid while the SRAM domain is in reset");
            else
                passed = passed + 1;
            spi_write(ADDRESS_CONTROL, 32'h0000_0000);
            lost_until = effect_time();
            spi_read(ADDRESS_SRAM_DATA_HIGH, high);
            if (!high[31])
                fail("pending SRAM read not served after the SRAM reset was released");
            else
                passed = passed + 1;
            window_value = {high[3:0], 32'h0};
        end
    endtask

    // Freeze requested while the last event is captured
    task automatic freeze_during_event(input integer event_number);
        reg [31:0] status_value;
        real       request;
        real       at;
        begin
            at = marker_time(spy_event_index[event_number]) + 1_000_000.0 - SPI_EFFECT_PS;
            if ($realtime > at)
                fail($sformatf("freeze of slot %0d could not be timed, SPI busy until %0.2f us",
                               spy_event_slot[event_number], $realtime / 1.0e6));
            wait_until(at);
            spi_write(ADDRESS_SPY_CONTROL, 32'h0000_0003);
            request = effect_time();

            // The event in progress completes first
            spi_read(ADDRESS_SPY_STATUS, status_value);
            if (status_value[1:0] == 2'b10)
                passed = passed + 1;
            else
                fail($sformatf("SPY_STATUS %h just after the freeze request, event in progress expected",
                               status_value));

            while (!status_value[0] && sample_time() < request + FREEZE_BOUND_PS + 4.0 * CORE_PS)
                spi_read(ADDRESS_SPY_STATUS, status_value);
            if (status_value[0])
                passed = passed + 1;
            else
                fail($sformatf("not frozen %0.2f us after the freeze request",
                               (sample_time() - request) / 1.0e6));
            frozen_pointer = status_value[25:16];

            // Two capture slots later nothing has moved
            wait_until(marker_time(spy_event_index[event_number] + 2 * SPY_EVERY) + 1_000_000.0);
            spi_read(ADDRESS_SPY_STATUS, status_value);
            if (status_value[0] && !status_value[1] && status_value[25:16] == frozen_pointer)
                passed = passed + 1;
            else
                fail($sformatf("SPY_STATUS %h while frozen, write pointer %0d expected",
                               status_value, frozen_pointer));
        end
    endtask

    task automatic spy_sequence;
        begin
            if (sram_reset_check)
                sram_reset_during_event(1);
            else
                read_during_capture(0);
            freeze_during_event(spy_events - 1);
        end
    endtask

    // After the case: the frozen events against the model, then release
    task automatic spy_readout;
        integer    e;
        reg [35:0] first_word;
        reg [35:0] second_word;
        reg [31:0] status_value;
        reg [35:0] header;
        begin
            find_event_blocks(frozen_pointer);
            for (e = 0; e < spy_events; e = e + 1)
                if (spy_event_block[e] >= 0)
                    compare_event(e);

            // Nothing started in the next block
            sram_read_word({frozen_pointer, 9'h0}, header);
            if (header[35:28] != HEADER_MARKER || header[27:20] != spy_event_slot[spy_events - 1] + SPY_EVERY)
                passed = passed + 1;
            else
                fail($sformatf("block %0d holds an event of slot %0d after the freeze", frozen_pointer,
                               header[27:20]));

            // The read window returned the word at its address
            sram_read_word(19'h00000, first_word);
            sram_read_word(19'h00001, second_word);
            if (sram_reset_check ? window_value[35:32] == second_word[35:32] &&
                                   first_word[35:32] != second_word[35:32]
                                 : window_value == first_word)
                passed = passed + 1;
            else
                fail($sformatf("read window returned %h, SRAM holds %h at 0 and %h at 1",
                               window_value, first_word, second_word));

            // Clearing freeze clears frozen at once
            spi_write(ADDRESS_SPY_CONTROL, 32'h0000_0001);
            spi_read(ADDRESS_SPY_STATUS, status_value);
            if (!status_value[0])
                passed = passed + 1;
            else
                fail($sformatf("SPY_STATUS %h after freeze was cleared", status_value));
        end
    endtask

    // -------------------------------------------------------------------------
    // Counters against the model
    // -------------------------------------------------------------------------

    reg [11:0] slot_increment [0:MAX_SLOTS*COUNTER_STRIDE-1];
    real       spy_disabled_at = 1.0e30;

    function automatic [14:0] counter_address(input integer counter);
        if (counter < 12)
            counter_address = 15'h0010 + counter[14:0];
        else
            counter_address = 15'h0022 + 15'd8 * ((counter - 12) / 3) + (counter - 12) % 3;
    endfunction

    // Increment of a counter by slot index, or -1 where the model cannot say.
    // Slots after the case carry no header on any link.
    function automatic integer slot_step(input integer index, input integer counter);
        begin
            if (counter == 11)
                slot_step = (slot_number(index) % SPY_EVERY == 0 &&
                             marker_time(index) < spy_disabled_at) ? 1 : 0;
            else if (index >= slots)
                slot_step = (counter == 0 || (counter >= 12 && (counter - 12) % 3 == 2)) ? 1 : 0;
            else if (index < 0 || slot_increment[index * COUNTER_STRIDE] == 12'hfff)
                slot_step = -1;
            else
                slot_step = slot_increment[index * COUNTER_STRIDE + counter];
        end
    endfunction

    // Earliest and latest time at which the pass of slot index s reads the
    // counter. A pass of event counts can run first and delay it by 32 cycles.
    function automatic real pass_early(input integer index, input integer counter);
        if (counter == 11)
            pass_early = marker_time(index) + 3_000_000.0;
        else
            pass_early = marker_time(index) + (194.0 + counter) * CORE_PS;
    endfunction

    function automatic real pass_late(input integer index, input integer counter);
        if (counter == 11)
            pass_late = marker_time(index) + 8_000_000.0;
        else
            pass_late = marker_time(index) + (236.0 + counter) * CORE_PS;
    endfunction

    // Value read at sample time ts after a clear at tc: every slot whose pass
    // falls between them counts, and a slot whose pass window holds either
    // time may count or not.
    localparam integer MAX_OPEN = 10;

    task automatic check_counter(input integer counter, input reg [31:0] value, input real tc,
                                 input real ts, output integer open_count,
                                 output integer matched_mask, output integer open_index);
        integer index;
        integer definite;
        integer open_step [0:MAX_OPEN-1];
        integer mask;
        integer sum;
        integer n;
        reg     unknown;
        real    clear_late;
        begin
            definite   = 0;
            open_count = 0;
            unknown    = 1'b0;
            matched_mask = -1;
            open_index = -1;
            clear_late = tc + 4.0 * CORE_PS;
            for (index = event_index(tc) - 8; index <= event_index(ts) + 1; index = index + 1) begin
                if (pass_late(index, counter) < tc + 2.0 * CORE_PS ||
                    pass_early(index, counter) > ts + 4.0 * CORE_PS) begin
                    // outside
                end else if (slot_step(index, counter) < 0) begin
                    unknown = 1'b1;
                end else if (pass_early(index, counter) > clear_late &&
                             pass_late(index, counter) < ts - 8.0 * CORE_PS) begin
                    definite = definite + slot_step(index, counter);
                end else if (slot_step(index, counter) != 0) begin
                    if (open_count == 0)
                        open_index = index;
                    if (open_count < MAX_OPEN)
                        open_step[open_count] = slot_step(index, counter);
                    open_count = open_count + 1;
                end
            end
            if (unknown || open_count > MAX_OPEN) begin
                fail($sformatf("counter %h: window %0.2f to %0.2f us holds a slot the model does not know",
                               counter_address(counter), tc / 1.0e6, ts / 1.0e6));
            end else begin
                for (mask = 0; mask < (1 << open_count) && matched_mask < 0; mask = mask + 1) begin
                    sum = definite;
                    for (n = 0; n < open_count; n = n + 1)
                        if (mask[n])
                            sum = sum + open_step[n];
                    if (sum == value)
                        matched_mask = mask;
                end
                if (matched_mask >= 0)
                    passed = passed + 1;
                else
                    fail($sformatf("counter %h: %0d, expected %0d plus up to %0d open slots",
                                   counter_address(counter), value, definite, open_count));
            end
        end
    endtask

    real clear_time;

    // Clear after the warm-up, when every slot before it has been counted
    task automatic counter_clear_after_warmup;
        begin
            wait_until(marker_time(warmup) + 2_850_000.0 - SPI_EFFECT_PS);
            spi_write(ADDRESS_CONTROL, 32'h8000_0000);
            clear_time = effect_time() + 2.0 * CORE_PS;
        end
    endtask

    task automatic counter_readout;
        integer    counter;
        integer    open_count;
        integer    matched;
        integer    open_index;
        reg [31:0] value;
        begin
            for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
                spi_read(counter_address(counter), value);
                check_counter(counter, value, clear_time, sample_time(), open_count, matched,
                              open_index);
            end
        end
    endtask

    // A clear swept across the pass of one slot. The pass reads SLOTS_PROCESSED
    // first and LINK_INCOMPLETE of link 5 last, so a clear in mid-pass loses
    // the slot's count in the first and keeps it in the second.
    task automatic clear_sweep;
        integer    step;
        integer    index;
        integer    first_open;
        integer    first_mask;
        integer    first_index;
        integer    last_open;
        integer    last_mask;
        integer    last_index;
        integer    first_state;
        integer    last_state;
        integer    kept;
        integer    lost;
        integer    split;
        reg [31:0] value;
        real       at;
        real       tc;
        begin
            spi_write(ADDRESS_SPY_CONTROL, 32'h0000_0000);
            spy_disabled_at = effect_time();
            kept  = 0;
            lost  = 0;
            split = 0;
            for (step = 0; step < 8; step = step + 1) begin
                index = event_index($realtime) + 7;
                at    = marker_time(index) + (188.0 + 6.0 * step) * CORE_PS;
                wait_until(at - SPI_EFFECT_PS);
                spi_write(ADDRESS_CONTROL, 32'h8000_0000);
                tc = effect_time() + 2.0 * CORE_PS;

                // Each read is placed between two passes of its counter
                wait_until(marker_time(index + 6) + 57.0 * CORE_PS + ADDRESS_BIT_PS - SPI_EFFECT_PS);
                spi_read(counter_address(0), value);
                check_counter(0, value, tc, sample_time(), first_open, first_mask, first_index);
                wait_until(marker_time(index + 12) + (57.0 + COUNTERS - 1) * CORE_PS + ADDRESS_BIT_PS
                           - SPI_EFFECT_PS);
                spi_read(counter_address(COUNTERS - 1), value);
                check_counter(COUNTERS - 1, value, tc, sample_time(), last_open, last_mask, last_index);

                // Outcome for the slot whose pass the clear aimed at: 1 kept, 0 lost
                first_state = (first_open == 1 && first_index == index) ? first_mask : -1;
                last_state  = (last_open == 1 && last_index == index) ? last_mask : -1;
                if (pass_early(index, 0) > tc + 4.0 * CORE_PS) first_state = 1;
                if (pass_late(index, 0) < tc + 2.0 * CORE_PS)  first_state = 0;
                if (pass_early(index, COUNTERS - 1) > tc + 4.0 * CORE_PS) last_state = 1;
                if (pass_late(index, COUNTERS - 1) < tc + 2.0 * CORE_PS)  last_state = 0;
                if (first_state == 1) kept = kept + 1;
                if (first_state == 0) lost = lost + 1;
                if (first_state == 0 && last_state == 1) split = split + 1;
                $display("NOTE clear %0.1f core cycles after the marker of slot index %0d: SLOTS_PROCESSED %s, LINK_INCOMPLETE 5 %s",
                         (tc - marker_time(index)) / CORE_PS, index,
                         first_state == 1 ? "kept" : first_state == 0 ? "lost" : "open",
                         last_state == 1 ? "kept" : last_state == 0 ? "lost" : "open");
            end
            if (kept > 0 && lost > 0 && split > 0)
                passed = passed + 1;
            else
                fail($sformatf("clear sweep: slot count kept %0d times, lost %0d, split in one pass %0d; each must occur",
                               kept, lost, split));
        end
    endtask

    // A core reset during a capture abandons the event: its header never
    // becomes valid, and the write pointer is kept, so the next event goes
    // into the block the abandoned one had. Capture then resumes.
    task automatic core_reset_during_capture;
        integer    index;
        integer    back;
        integer    block_before;
        integer    block_after;
        integer    slot_after;
        integer    abandoned;
        integer    distance;
        reg [31:0] status_value;
        reg [9:0]  block;
        reg [35:0] header;
        begin
            index = event_index($realtime) + 8;
            while (slot_number(index) % SPY_EVERY != 0)
                index = index + 1;

            // The capture of slot index runs from c = 10 to 254
            wait_until(marker_time(index) + 2_500_000.0 - SPI_EFFECT_PS);
            spi_write(ADDRESS_CONTROL, 32'h0000_0001);
            spi_write(ADDRESS_CONTROL, 32'h0000_0000);

            // Three capture slots later, freeze and read the headers back
            wait_until(marker_time(index + 3 * SPY_EVERY) + 1_000_000.0);
            spi_write(ADDRESS_SPY_CONTROL, 32'h0000_0003);
            spi_read(ADDRESS_SPY_STATUS, status_value);
            while (!status_value[0])
                spi_read(ADDRESS_SPY_STATUS, status_value);
            block_before = -1;
            block_after  = -1;
            slot_after   = 256;
            abandoned    = 0;
            for (back = 1; back <= 4; back = back + 1) begin
                block = status_value[25:16] - back[9:0];
                sram_read_word({block, 9'h0}, header);
                distance = (header[27:20] - slot_number(index) + 256) % 256;
                if (header[35:28] == HEADER_MARKER) begin
                    if (distance == 0)
                        abandoned = abandoned + 1;
                    else if (distance == 256 - SPY_EVERY)
                        block_before = block;
                    else if (distance < 128 && distance < slot_after) begin
                        slot_after  = distance;
                        block_after = block;
                    end
                end
            end
            if (abandoned == 0 && block_before >= 0 && block_after == (block_before + 1) % 1024)
                passed = passed + 1;
            else
                fail($sformatf("core reset during the capture of slot %0d: %0d valid events of it, slot %0d in block %0d, next event in block %0d",
                               slot_number(index), abandoned, slot_number(index - SPY_EVERY),
                               block_before, block_after));
            spi_write(ADDRESS_SPY_CONTROL, 32'h0000_0001);
        end
    endtask

    // One marker in mid-slot is out of phase and ignored, and the next
    // regular marker is in phase, so PHASE_ERRORS counts one.
    task automatic phase_error_check;
        integer    index;
        reg [31:0] value;
        begin
            spi_write(15'h001a, 32'h0);
            index = event_index($realtime) + 2;
            wait_until(tick_time(MARKER_TICK + 36 * (index + 2) + 18) + MARKER_DELAY + 1000.0);
            slot_marker = 1'b1;
            wait_until(marker_time(index + 4) + ADDRESS_BIT_PS - SPI_EFFECT_PS);
            spi_read(15'h001a, value);
            if (value == 1)
                passed = passed + 1;
            else
                fail($sformatf("PHASE_ERRORS %0d after one marker in mid-slot, expected 1", value));
        end
    endtask

    // -------------------------------------------------------------------------
    // Registers after a chip reset
    // -------------------------------------------------------------------------

    // Every register of the map at its reset value, then written and read back
    task automatic register_checks;
        integer    link_number;
        integer    counter;
        integer    n;
        reg [31:0] value;
        reg [31:0] engine_mask;
        real       released;
        reg [14:0] hole [0:13];
        reg [31:0] previous_high;
        integer    long_marker;
        begin
            schedule_check;
            reset_n = 1'b0;
            #(1_000_000);
            reset_n  = 1'b1;
            released = $realtime;
            #(2_000_000);
            engine_mask = (VARIANT != 0) ? 32'h0f : 32'h3f;

            // No slot is processed before the first long marker after reset,
            // while every transmitted frame is a not-ready frame. The counters
            // are read first, so that they are done before that marker.
            long_marker = event_index(released) + 1;
            while (slot_number(long_marker) != 0)
                long_marker = long_marker + 1;
            for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
                spi_read(counter_address(counter), value);
                if (sample_time() > marker_time(long_marker)) begin
                    fail($sformatf("counter %h read after the long marker of slot index %0d",
                                   counter_address(counter), long_marker));
                end else if (counter == 8 || counter == 9) begin
                    if (value <= $rtoi((sample_time() - released) / SLOT_PS) + 1)
                        passed = passed + 1;
                    else
                        fail($sformatf("counter %h: %0d not-ready frames %0.2f us after reset",
                                       counter_address(counter), value,
                                       (sample_time() - released) / 1.0e6));
                end else if (value == 0) begin
                    passed = passed + 1;
                end else begin
                    fail($sformatf("counter %h: %0d after reset, expected 0", counter_address(counter),
                                   value));
                end
            end

            // Reset values
            expect_register(15'h0000, 32'hffffffff, {16'h4854, 8'h04, VARIANT[7:0]}, "ID");
            expect_register(15'h0001, 32'hffffffff, 32'h0, "CONTROL");
            expect_register(15'h0002, 32'hffffffff, threshold_reset, "THRESHOLD");
            expect_register(15'h0003, 32'hffffffff, engine_mask, "ENGINE_ENABLE");
            expect_register(15'h0004, 32'hffffffff, 32'h3f, "LINK_ENABLE");
            expect_register(15'h0005, 32'hc0c0c0c0, 32'h0, "LINK_STATUS unused bits");
            expect_register(15'h0006, 32'hffff00e0, 32'h0, "CLOCK_STATUS unused bits");
            expect_register(ADDRESS_SCHEDULE_STATUS, 32'hffffffff, 32'h0, "SCHEDULE_STATUS");
            expect_register(ADDRESS_SCHEDULE_FAULTS, 32'hffffffff, 32'h0, "SCHEDULE_FAULTS");
            expect_register(15'h0008, 32'hffffffff, 32'h1, "SPY_CONTROL");
            expect_register(15'h0009, 32'hfc00fffc, 32'h0, "SPY_STATUS unused bits");
            expect_register(15'h000a, 32'hffffffff, 32'h0, "SRAM_ADDRESS");
            expect_register(15'h000b, 32'hffffffff, 32'h0, "SRAM_DATA_LOW");
            expect_register(15'h000c, 32'hffffffff, 32'h0, "SRAM_DATA_HIGH");
            expect_register(ADDRESS_BEND_CONTROL, 32'hffffffff, 32'h1, "BEND_CONTROL");
            expect_register(ADDRESS_BEND_STATUS, 32'hfffffeff, 32'h0, "BEND_STATUS but in_use");
            expect_register(15'h000f, 32'hffffffff, 32'h0, "BEND_TABLE");
            expect_register(ADDRESS_DROP_BEND, 32'hffffffff, 32'h0, "DROP_BEND");
            for (link_number = 0; link_number < LINKS; link_number = link_number + 1) begin
                expect_register(15'h0020 + 8 * link_number, 32'hffffffff, 32'h0, "LINK_TAP_CONTROL");
                expect_register(15'h0021 + 8 * link_number, 32'h80808080, 32'h0, "LINK_LANE_TAPS unused bits");
            end

            // Unlisted addresses read zero, including aliases of higher bits
            hole[0]  = 15'h001e; hole[1]  = 15'h004e; hole[2]  = 15'h005f; hole[3]  = 15'h0070;
            hole[4]  = 15'h001f; hole[5]  = 15'h0025; hole[6]  = 15'h0027; hole[7]  = 15'h004d;
            hole[8]  = 15'h0050; hole[9]  = 15'h007f; hole[10] = 15'h0080; hole[11] = 15'h0082;
            hole[12] = 15'h4000; hole[13] = 15'h7fff;
            for (n = 0; n < 14; n = n + 1)
                expect_register(hole[n], 32'hffffffff, 32'h0, "unlisted");
            spi_write(15'h0082, 32'hffffffff);
            spi_write(15'h4002, 32'hffffffff);
            expect_register(ADDRESS_THRESHOLD, 32'hffffffff, threshold_reset,
                            "THRESHOLD after writes to aliases");

            // Written and read back
            spi_write(15'h0001, 32'hffffffff);
            expect_register(15'h0001, 32'hffffffff, 32'h00003f07, "CONTROL all ones");
            spi_write(15'h0001, 32'h0);
            expect_register(15'h0001, 32'hffffffff, 32'h0, "CONTROL zero");
            spi_write(15'h0002, 32'hffffffff);
            expect_register(15'h0002, 32'hffffffff, 32'hf, "THRESHOLD all ones");
            spi_write(15'h0002, 32'h0);
            expect_register(15'h0002, 32'hffffffff, 32'h0, "THRESHOLD zero");
            spi_write(15'h0003, 32'hffffffff);
            expect_register(15'h0003, 32'hffffffff, engine_mask, "ENGINE_ENABLE all ones");
            spi_write(15'h0003, 32'h0);
            expect_register(15'h0003, 32'hffffffff, 32'h0, "ENGINE_ENABLE zero");
            spi_write(15'h0004, 32'hffffffff);
            expect_register(15'h0004, 32'hffffffff, 32'h3f, "LINK_ENABLE all ones");
            spi_write(15'h0004, 32'h0);
            expect_register(15'h0004, 32'hffffffff, 32'h0, "LINK_ENABLE zero");
            spi_write(15'h0008, 32'hffffffff);
            expect_register(15'h0008, 32'hffffffff, 32'h3, "SPY_CONTROL all ones");
            spi_write(15'h0008, 32'h0);
            expect_register(15'h0008, 32'hffffffff, 32'h0, "SPY_CONTROL zero");
            spi_write(ADDRESS_BEND_CONTROL, 32'hffffffff);
            expect_register(ADDRESS_BEND_CONTROL, 32'hffffffff, 32'h3, "BEND_CONTROL all ones");
            spi_write(ADDRESS_BEND_CONTROL, 32'h0);
            expect_register(ADDRESS_BEND_CONTROL, 32'hffffffff, 32'h0, "BEND_CONTROL zero");
            spi_write(15'h000a, 32'hffffffff);
            expect_register(15'h000a, 32'hffffffff, 32'h8007ffff, "SRAM_ADDRESS all ones");
            spi_write(15'h000a, 32'h0);
            expect_register(15'h000a, 32'hffffffff, 32'h0, "SRAM_ADDRESS zero");
            for (link_number = 0; link_number < LINKS; link_number = link_number + 1) begin
                spi_write(15'h0020 + 8 * link_number, 32'hffffffff);
                expect_register(15'h0020 + 8 * link_number, 32'hffffffff, 32'h0001007f,
                                "LINK_TAP_CONTROL all ones");
                spi_write(15'h0020 + 8 * link_number, 32'h0);
                expect_register(15'h0020 + 8 * link_number, 32'hffffffff, 32'h0, "LINK_TAP_CONTROL zero");
            end

            // Read-only registers ignore writes
            spi_write(15'h0000, 32'h0);
            expect_register(15'h0000, 32'hffffffff, {16'h4854, 8'h04, VARIANT[7:0]}, "ID after a write");
            spi_read(15'h000c, previous_high);
            spi_write(15'h000b, 32'hffffffff);
            spi_write(15'h000c, 32'hffffffff);
            expect_register(15'h000c, 32'hffffffff, previous_high, "SRAM_DATA_HIGH after a write");

            // SCHEDULE_STATUS takes no written bit
            spi_write(ADDRESS_SCHEDULE_STATUS, 32'hffffffff);
            expect_register(ADDRESS_SCHEDULE_STATUS, 32'hffffffff, 32'h0, "SCHEDULE_STATUS after a write");

            // A write to a counter or CLEAR_COUNTERS clears it
            spi_write(15'h0018, 32'h1234_5678);
            expect_register(15'h0018, 32'hfffffffc, 32'h0, "NOT_READY_0 after a write");
            spi_write(15'h0001, 32'h8000_0000);
            expect_register(15'h0019, 32'hfffffffc, 32'h0, "NOT_READY_1 after CLEAR_COUNTERS");
            expect_register(15'h0001, 32'hffffffff, 32'h0, "CONTROL after CLEAR_COUNTERS");
        end
    endtask

    // -------------------------------------------------------------------------
    // Order of the checks
    // -------------------------------------------------------------------------

    initial begin : extra_checks
        spy_check        = $test$plusargs("spy_check");
        sram_reset_check = $test$plusargs("sram_reset_check");
        register_check   = $test$plusargs("register_check");
        counter_check    = $test$plusargs("counter_check");
        // A wrong expectation on purpose, to see the register check fail
        if (!$value$plusargs("threshold_reset=%d", threshold_reset))
            threshold_reset = 5;
        wait (case_ready);
        if (spy_check || counter_check || register_check)
            extra_done = 1'b0;
        if (spy_check)
            read_spy_expectation;
        if (counter_check)
            $readmemh({case_dir, "/expect_counts.hex"}, slot_increment, 0, slots * COUNTER_STRIDE - 1);

        wait (setup_done);
        if (spy_check)
            spy_sequence;
        if (counter_check) begin
            counter_clear_after_warmup;
            wait_until(marker_time(slots + 1) + 4_000_000.0);
            extend_run($realtime + 2_000_000_000.0);
            counter_readout;
            clear_sweep;
        end

        // The rest needs the frames checked, and the register checks reset the chip
        wait (frames_checked);
        if (spy_check) begin
            extend_run($realtime + 40_000_000_000.0);
            spy_readout;
            core_reset_during_capture;
        end
        if (counter_check)
            phase_error_check;
        if (register_check) begin
            extend_run($realtime + 3_000_000_000.0);
            register_checks;
        end
        extra_done = 1'b1;
    end

    // =========================================================================
    // Interface outcomes
    // =========================================================================

    // These checks run with +outcome=<name> while the case runs. The main
    // sequence does not wait for them, so the case must be long enough, and
    // a run that is still busy one slot before the end fails.

    localparam [14:0] ADDRESS_CLOCK_STATUS = 15'h0006;
    localparam [14:0] ADDRESS_PHASE_ERRORS = 15'h001a;

    string  outcome;
    integer outcome_slot;
    real    outcome_first;
    real    outcome_step;
    integer outcome_points;
    real    outcome_skew;
    integer outcome_expect;
    reg     outcome_done = 1'b1;

    // Last address bit of a read at the pin at the given time
    task automatic read_sampled_at(input [14:0] address, input real at, output [31:0] value);
        begin
            wait_until(at - SPI_EFFECT_PS + ADDRESS_BIT_PS);
            spi_read(address, value);
            if (sample_time() - at > 1000.0)
                fail($sformatf("read of %h sampled %0.1f ns late", address, (sample_time() - at) / 1000.0));
        end
    endtask

    // 48th edge of a write at the pin at the given time
    task automatic write_effective_at(input [14:0] address, input [31:0] data, input real at);
        begin
            wait_until(at - SPI_EFFECT_PS);
            spi_write(address, data);
            if (effect_time() - at > 1000.0)
                fail($sformatf("write of %h took effect %0.1f ns late", address, (effect_time() - at) / 1000.0));
        end
    endtask

    // -------------------------------------------------------------------------
    // SPI read against a register update
    // -------------------------------------------------------------------------

    // CLOCK_STATUS.core_slot changes at c = 0, 4.2 to 6.7 core cycles after
    // the marker. A read sampled up to three core cycles after its pin edge,
    // from a copy one cycle old, returns the old number at or before the
    // marker and the new one from nine cycles after it. In between it may
    // return either, never a mix, and once it returns the new one it keeps
    // doing so for later sample times.
    localparam integer OLD_LAST_CYCLE  = 0;
    localparam integer NEW_FIRST_CYCLE = 9;

    task automatic slot_status_sweep;
        integer    point;
        integer    index;
        integer    state;
        integer    previous;
        integer    switched;
        integer    errors;
        real       cycles;
        reg [31:0] value;
        reg [7:0]  old_number;
        reg [7:0]  new_number;
        begin
            index    = outcome_slot;
            previous = 0;
            switched = -1;
            errors   = 0;
            for (point = 0; point < outcome_points; point = point + 1) begin
                cycles     = outcome_first + point * outcome_step;
                old_number = slot_number(index - 1);
                new_number = slot_number(index);
                read_sampled_at(ADDRESS_CLOCK_STATUS, marker_time(index) + cycles * CORE_PS, value);
                state = value[15:8] == new_number ? 1 : value[15:8] == old_number ? 0 : -1;
                $display("NOTE CLOCK_STATUS sampled %0.2f core cycles after the marker of slot %0d: core_slot %0d",
                         cycles, new_number, value[15:8]);
                if (state < 0 || !value[4]) begin
                    fail($sformatf("CLOCK_STATUS %h sampled %0.2f core cycles after the marker: core_slot neither %0d nor %0d, or not valid",
                                   value, cycles, old_number, new_number));
                    errors = errors + 1;
                end else if ((cycles <= OLD_LAST_CYCLE + outcome_skew && state != 0) ||
                             (cycles >= NEW_FIRST_CYCLE + outcome_skew && state != 1)) begin
                    fail($sformatf("CLOCK_STATUS sampled %0.2f core cycles after the marker: core_slot %0d, expected %0d",
                                   cycles, value[15:8], cycles <= OLD_LAST_CYCLE + outcome_skew ? old_number : new_number));
                    errors = errors + 1;
                end else if (state < previous) begin
                    fail($sformatf("CLOCK_STATUS sampled %0.2f core cycles after the marker returns the old slot number after a later read returned the new one",
                                   cycles));
                    errors = errors + 1;
                end
                if (state == 1 && switched < 0)
                    switched = point;
                if (state >= 0)
                    previous = state;
                index = index + 6;
            end
            if (errors == 0 && switched > 0)
                passed = passed + 1;
            else
                fail($sformatf("slot status sweep: %0d reads wrong, first new number at point %0d", errors, switched));
        end
    endtask

    // -------------------------------------------------------------------------
    // Slot marker phase errors
    // -------------------------------------------------------------------------

    // The marker of slot index outcome_slot is missing, one transmit word
    // cycle early or late, or followed by one or two more markers in the
    // same slot. The bunch process sets the marker at every tick, so a level
    // is overridden for 1 ps after its update, which no clock edge samples.
    localparam real MARKER_STEP_PS = 1.0e6 / 120.24;

    task automatic disturb_marker(input string kind, input integer index);
        real start;
        begin
            start = marker_time(index);
            if (kind == "phase_missing") begin
                wait_until(start + 1.0);
                slot_marker = 1'b0;
            end else if (kind == "phase_early") begin
                wait_until(start - MARKER_STEP_PS);
                slot_marker = 1'b1;
                wait_until(start + TICK_PS - MARKER_STEP_PS);
                slot_marker = 1'b0;
            end else if (kind == "phase_late") begin
                wait_until(start + 1.0);
                slot_marker = 1'b0;
                wait_until(start + MARKER_STEP_PS);
                slot_marker = 1'b1;
                wait_until(start + TICK_PS + 1.0);
                slot_marker = 1'b1;
                wait_until(start + TICK_PS + MARKER_STEP_PS);
                slot_marker = 1'b0;
            end else begin
                wait_until(start + 12.0 * TICK_PS + 1000.0);
                slot_marker = 1'b1;
                if (kind == "phase_double") begin
                    wait_until(start + 24.0 * TICK_PS + 1000.0);
                    slot_marker = 1'b1;
                end
            end
        end
    endtask

    // Count of a single fault, and of two extra markers at counts 36 and
    // 72, which can never confirm each other
    function automatic integer phase_errors_of(input string kind);
        if (kind == "phase_missing" || kind == "phase_extra")
            phase_errors_of = 1;
        else
            phase_errors_of = 2;
    endfunction

    task automatic expect_phase_errors(input real at, input integer wanted, input string what);
        reg [31:0] value;
        begin
            read_sampled_at(ADDRESS_PHASE_ERRORS, at, value);
            if (value == wanted)
                passed = passed + 1;
            else
                fail($sformatf("PHASE_ERRORS %0d %0s, expected %0d", value, what, wanted));
        end
    endtask

    task automatic expect_slot_in_step(input integer index, input string what);
        reg [31:0] value;
        begin
            read_sampled_at(ADDRESS_CLOCK_STATUS, marker_time(index) + 450_000.0, value);
            if (value[15:8] == slot_number(index) && value[4:3] == 2'b11)
                passed = passed + 1;
            else
                fail($sformatf("CLOCK_STATUS %h at slot index %0d %0s: core_slot %0d and both valid bits expected",
                               value, index, what, slot_number(index)));
        end
    endtask

    task automatic phase_outcome(input string kind);
        integer index;
        integer errors_wanted;
        begin
            index         = outcome_slot;
            errors_wanted = outcome_expect >= 0 ? outcome_expect : phase_errors_of(kind);

            write_effective_at(ADDRESS_PHASE_ERRORS, 32'h0, marker_time(index - 14) + 450_000.0);
            expect_phase_errors(marker_time(index - 8) + 450_000.0, 0,
                                $sformatf("before the %0s marker", kind));

            disturb_marker(kind, index);

            expect_phase_errors(marker_time(index + 4) + 450_000.0, errors_wanted,
                                $sformatf("after the %0s marker of slot index %0d", kind, index));
            expect_slot_in_step(index + 10, $sformatf("after the %0s marker", kind));
        end
    endtask

    // Moved marker (+marker_move_slot, +marker_move_ticks, +marker_absent).
    // PHASE_ERRORS must hold its figure after the restart, the four cut
    // frames must count as not ready on both links, and the core slot
    // number must stay in step with the links. The transmit valid bit is
    // read low one slot after the restart, or +outcome_skew slots earlier.
    localparam [14:0] ADDRESS_NOT_READY_0 = 15'h0018;
    localparam [14:0] ADDRESS_NOT_READY_1 = 15'h0019;

    integer outcome_not_ready;

    task automatic expect_count(input [14:0] address, input string name, input real at,
                                input integer wanted);
        reg [31:0] value;
        begin
            read_sampled_at(address, at, value);
            if (value == wanted)
                passed = passed + 1;
            else
                fail($sformatf("%0s %0d after the restart at slot index %0d, expected %0d",
                               name, value, marker_restart_slot, wanted));
        end
    endtask

    task automatic marker_move_outcome;
        integer    index;
        integer    restart;
        reg [31:0] value;
        begin
            index   = marker_move_slot;
            restart = marker_restart_slot;
            if (outcome_expect < 0 || outcome_not_ready < 0 || restart <= index)
                $fatal(1, "marker_move needs +outcome_expect, +outcome_not_ready and +marker_restart_slot");

            write_effective_at(ADDRESS_PHASE_ERRORS, 32'h0, marker_time(index - 24) + 450_000.0);
            write_effective_at(ADDRESS_NOT_READY_0, 32'h0, marker_time(index - 18) + 450_000.0);
            write_effective_at(ADDRESS_NOT_READY_1, 32'h0, marker_time(index - 12) + 450_000.0);
            expect_phase_errors(marker_time(index - 6) + 450_000.0, 0, "before the marker moved");

            read_sampled_at(ADDRESS_CLOCK_STATUS,
                            marker_time(restart + 1 - $rtoi(outcome_skew)) + 450_000.0, value);
            if (value[15:8] == slot_number(restart + 1 - $rtoi(outcome_skew)) && value[4:3] == 2'b10)
                passed = passed + 1;
            else
                fail($sformatf("CLOCK_STATUS %h one slot after the restart at slot index %0d: core_slot %0d, core_slot_valid 1 and tx_slot_valid 0 expected",
                               value, restart, slot_number(restart + 1 - $rtoi(outcome_skew))));

            expect_count(ADDRESS_PHASE_ERRORS, "PHASE_ERRORS", marker_time(restart + 8) + 450_000.0,
                         outcome_expect);
            expect_count(ADDRESS_NOT_READY_0, "NOT_READY_0", marker_time(restart + 14) + 450_000.0,
                         outcome_not_ready);
            expect_count(ADDRESS_NOT_READY_1, "NOT_READY_1", marker_time(restart + 20) + 450_000.0,
                         outcome_not_ready);
            expect_slot_in_step(restart + 26, "after the restart");
        end
    endtask

    // -------------------------------------------------------------------------
    // Spy control writes
    // -------------------------------------------------------------------------

    // Header word that the model predicts for the event of one slot index,
    // or all ones when expect_spy.txt has no such event
    function automatic [35:0] expected_spy_header(input integer index);
        integer    file;
        integer    code;
        integer    event_at;
        integer    slot;
        integer    count;
        integer    offset;
        reg [35:0] word;
        reg        in_event;
        string     line;
        string     key;
        begin
            expected_spy_header = {36{1'b1}};
            in_event = 1'b0;
            file = $fopen({case_dir, "/expect_spy.txt"}, "r");
            if (file == 0)
                $fatal(1, "cannot open %s/expect_spy.txt", case_dir);
            while (!$feof(file)) begin
                code = $fgets(line, file);
                if (code > 0 && line.len() > 1) begin
                    code = $sscanf(line, "%s", key);
                    if (key == "event") begin
                        code   = $sscanf(line, "%s %d %d %d", key, event_at, slot, count);
                        in_event = code == 4 && event_at == index;
                    end else if (in_event) begin
                        code = $sscanf(line, "%h %h", offset, word);
                        if (code == 2 && offset == 0)
                            expected_spy_header = word;
                    end
                end
            end
            $fclose(file);
        end
    endfunction

    // First slot index at or after index whose number is a multiple of eight
    function automatic integer capture_index(input integer index);
        begin
            capture_index = index;
            while (slot_number(capture_index) % SPY_EVERY != 0)
                capture_index = capture_index + 1;
        end
    endfunction

    // Block below the write pointer that holds a valid event of a slot, or -1
    task automatic find_spy_block(input [9:0] pointer, input integer depth, input integer index,
                                  output integer block_found, output reg [35:0] header);
        integer    back;
        reg [9:0]  block;
        reg [35:0] word;
        begin
            block_found = -1;
            header      = 36'h0;
            for (back = 1; back <= depth; back = back + 1) begin
                block = pointer - back[9:0];
                sram_read_word({block, 9'h0}, word);
                if (word[35:28] == HEADER_MARKER && word[27:20] == slot_number(index) && block_found < 0) begin
                    block_found = block;
                    header      = word;
                end
            end
        end
    endtask

    task automatic wait_frozen(input real request, output reg [31:0] status_value);
        begin
            read_sampled_at(ADDRESS_SPY_STATUS, request + FREEZE_BOUND_PS + 4.0 * CORE_PS, status_value);
            if (status_value[0])
                passed = passed + 1;
            else
                fail($sformatf("SPY_STATUS %h %0.2f us after the freeze request, frozen expected", status_value,
                               (sample_time() - request) / 1.0e6));
        end
    endtask

    // An event written for a slot must hold the header the model predicts
    task automatic check_spy_header(input integer index, input reg [35:0] header, input string where);
        reg [35:0] wanted;
        begin
            wanted = expected_spy_header(index);
            if (header == wanted)
                passed = passed + 1;
            else
                fail($sformatf("%0s: event header of slot %0d %h, the model predicts %h", where,
                               slot_number(index), header, wanted));
        end
    endtask

    localparam [14:0] ADDRESS_SPY_EVENTS = 15'h001b;

    // A write whose 48th edge reaches the pin at most 9.2 core cycles after
    // the marker of a capture slot applies to its decision in every core
    // phase, and one from 12.7 cycles on never does.
    localparam real SPY_ALWAYS_CYCLES = 9.2;
    localparam real SPY_NEVER_CYCLES  = 12.7;

    // The block a distance below the write pointer holds the whole event of a slot
    task automatic expect_spy_block(input [9:0] pointer, input integer back, input integer index,
                                    input string where);
        reg [9:0]  block;
        reg [35:0] header;
        begin
            block = pointer - back[9:0];
            sram_read_word({block, 9'h0}, header);
            if (header[35:28] == HEADER_MARKER && header[27:20] == slot_number(index))
                check_spy_header(index, header, where);
            else
                fail($sformatf("%0s: block %0d holds header %h, not a valid event of slot %0d", where, block,
                               header, slot_number(index)));
        end
    endtask

    task automatic check_spy_events(input [31:0] first_count, input integer wanted, input string where);
        reg [31:0] value;
        begin
            spi_read(ADDRESS_SPY_EVENTS, value);
            if (value - first_count == wanted)
                passed = passed + 1;
            else
                fail($sformatf("%0s: SPY_EVENTS rose by %0d, expected %0d", where, value - first_count, wanted));
        end
    endtask

    // SPY_CONTROL.enable is cleared 3 us into the capture of slot N, after its
    // decision, and set again 20 slots later. The event of N must be written
    // whole and counted, N + 8 and N + 16 must not be captured, and N + 24
    // must be. SPY_EVENTS is read first 1.5 us after the marker of N - 8, when
    // the event of N - 16 has been counted and the header of N - 8 cannot yet
    // have been written.
    task automatic spy_disable_during_capture;
        integer    index;
        integer    enable_index;
        integer    events_wanted;
        reg [31:0] status_value;
        reg [31:0] events_before;
        reg [9:0]  pointer;
        begin
            index = capture_index(outcome_slot);
            // A wrong stimulus on purpose: the enable moved by +outcome_skew slots
            enable_index  = index + 20 + $rtoi(outcome_skew);
            events_wanted = outcome_expect >= 0 ? outcome_expect : 3;

            read_sampled_at(ADDRESS_SPY_EVENTS, marker_time(index - SPY_EVERY) + 1_500_000.0, events_before);
            write_effective_at(ADDRESS_SPY_CONTROL, 32'h0, marker_time(index) + 3_000_000.0);
            write_effective_at(ADDRESS_SPY_CONTROL, 32'h1, marker_time(enable_index));
            write_effective_at(ADDRESS_SPY_CONTROL, 32'h3, marker_time(index + 3 * SPY_EVERY + 2));
            wait_frozen(effect_time(), status_value);
            pointer = status_value[25:16];
            check_spy_events(events_before, events_wanted, "spy disabled in mid-capture");

            expect_spy_block(pointer, 1, index + 3 * SPY_EVERY, "capture after the spy was enabled again");
            expect_spy_block(pointer, 2, index, "event disabled in mid-capture");
            expect_spy_block(pointer, 3, index - SPY_EVERY, "event before the disable");
            spi_write(ADDRESS_SPY_CONTROL, 32'h1);
        end
    endtask

    // The write that starts capture is swept across the decision of a capture
    // slot: enable set while freeze is clear (spy_enable_sweep), or freeze
    // cleared while enable is set (spy_freeze_sweep). The next write undoes it
    // about 5 us later, in mid-capture, so every point writes the event of
    // its slot or nothing, and points lie three capture slots apart.
    task automatic spy_control_sweep(input reg freeze_sweep);
        integer    point;
        integer    index;
        integer    state;
        integer    errors;
        integer    captured;
        integer    last_in;
        integer    first_out;
        integer    block_out;
        real       cycles;
        reg [31:0] idle_control;
        reg [31:0] status_value;
        reg [31:0] events_before;
        reg [9:0]  pointer;
        reg [9:0]  pointer_in;
        reg [9:0]  pointer_out;
        reg [35:0] header;
        string     what;
        begin
            what         = freeze_sweep ? "freeze cleared" : "enable set";
            idle_control = freeze_sweep ? 32'h3 : 32'h0;
            index        = capture_index(outcome_slot);
            errors       = 0;
            captured     = 0;
            last_in      = -1;
            first_out    = -1;
            pointer_in   = 10'd0;
            pointer_out  = 10'd0;

            // Start from a write pointer that stands still
            write_effective_at(ADDRESS_SPY_CONTROL, 32'h3, marker_time(index - 4 * SPY_EVERY) + 2_000_000.0);
            wait_frozen(effect_time(), status_value);
            if (!freeze_sweep)
                spi_write(ADDRESS_SPY_CONTROL, idle_control);
            spi_read(ADDRESS_SPY_EVENTS, events_before);
            pointer = status_value[25:16];

            for (point = 0; point < outcome_points; point = point + 1) begin
                cycles = outcome_first + point * outcome_step;
                write_effective_at(ADDRESS_SPY_CONTROL, 32'h1, marker_time(index) + cycles * CORE_PS);
                spi_write(ADDRESS_SPY_CONTROL, idle_control);
                if (freeze_sweep)
                    wait_frozen(effect_time(), status_value);
                else
                    read_sampled_at(ADDRESS_SPY_STATUS, marker_time(index) + 8_500_000.0, status_value);

                state = (status_value[25:16] - pointer) % 1024;
                $display("NOTE %0s %0.2f core cycles after the marker of slot %0d: %0d events",
                         what, cycles, slot_number(index), state);
                if (state > 1) begin
                    fail($sformatf("%0s before slot %0d: %0d events written", what, slot_number(index), state));
                    errors = errors + 1;
                end else if (cycles <= SPY_ALWAYS_CYCLES + outcome_skew && state != 1) begin
                    fail($sformatf("%0s %0.2f core cycles after the marker of slot %0d: no event, the write must apply",
                                   what, cycles, slot_number(index)));
                    errors = errors + 1;
                end else if (cycles >= SPY_NEVER_CYCLES + outcome_skew && state != 0) begin
                    fail($sformatf("%0s %0.2f core cycles after the marker of slot %0d: one event, the write must not apply",
                                   what, cycles, slot_number(index)));
                    errors = errors + 1;
                end

                if (state == 1) begin
                    captured   = captured + 1;
                    last_in    = index;
                    pointer_in = status_value[25:16];
                end
                if (state == 0 && first_out < 0) begin
                    first_out   = index;
                    pointer_out = status_value[25:16];
                end
                pointer = status_value[25:16];
                index   = index + 3 * SPY_EVERY;
            end

            // The last event captured is whole, and the block that the first
            // slot not captured would have taken holds nothing of it
            if (last_in >= 0)
                expect_spy_block(pointer_in, 1, last_in, {what, ", last event captured"});
            if (first_out >= 0) begin
                find_spy_block(pointer_out + 10'd1, 1, first_out, block_out, header);
                if (block_out < 0)
                    passed = passed + 1;
                else
                    fail($sformatf("slot %0d counted as not captured, yet block %0d holds its event",
                                   slot_number(first_out), block_out));
            end
            check_spy_events(events_before, captured, {what, " sweep"});

            if (errors == 0)
                passed = passed + 1;
            else
                fail($sformatf("%0s sweep: %0d points wrong", what, errors));
            spi_write(ADDRESS_SPY_CONTROL, 32'h1);
        end
    endtask

    // -------------------------------------------------------------------------
    // Counter read against its pass
    // -------------------------------------------------------------------------

    // The merger writes the end entry at c = 190. The pass that takes it
    // starts at c = 191 and writes counter k of the pass order at c = 194 + k.
    // A counter read returns the value of a core cycle that starts from three
    // cycles before to three after its last address bit at the pin, and c = 0
    // starts 4.2 to 6.7 cycles after the marker. A read up to 196 + k cycles
    // after the marker therefore returns the old value, one from 205 + k the
    // new value, and one in between either of the two.
    localparam integer COUNTER_OLD_LAST  = 196;
    localparam integer COUNTER_NEW_FIRST = 205;

    // SLOTS_PROCESSED, first of the pass, then LINK_FRAMES of link 5, 28th
    task automatic counter_pass_sweep;
        integer    round;
        integer    counter;
        integer    point;
        integer    index;
        integer    first_counted;
        integer    s;
        integer    state;
        integer    errors;
        integer    olds;
        integer    news;
        real       cycles;
        reg [31:0] value;
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg        known;
        string     name;
        begin
            // A pass of spy event counts would hold the end entry pass back
            spi_write(ADDRESS_SPY_CONTROL, 32'h0);
            index = outcome_slot;

            for (round = 0; round < 2; round = round + 1) begin
                counter = round == 0 ? 0 : COUNTERS - 3;
                name    = round == 0 ? "SLOTS_PROCESSED" : "LINK_FRAMES of link 5";
                errors  = 0;
                olds    = 0;
                news    = 0;

                // Cleared between two passes, so the pass of slot index - 2 is the first to count
                if (index < event_index($realtime) + 6)
                    index = event_index($realtime) + 6;
                write_effective_at(counter_address(counter), 32'h0, marker_time(index) + 50.0 * CORE_PS);
                first_counted = index - 2;
                index = index + 1;

                for (point = 0; point < outcome_points; point = point + 1) begin
                    cycles    = outcome_first + point * outcome_step + counter;
                    old_value = 32'h0;
                    known     = slot_step(index, counter) > 0;
                    for (s = first_counted; s < index; s = s + 1)
                        if (slot_step(s, counter) < 0)
                            known = 1'b0;
                        else
                            old_value = old_value + slot_step(s, counter);
                    new_value = old_value + slot_step(index, counter);

                    read_sampled_at(counter_address(counter), marker_time(index) + cycles * CORE_PS, value);
                    state = !known ? -2 : value == new_value ? 1 : value == old_value ? 0 : -1;
                    $display("NOTE %0s sampled %0.2f core cycles after the marker of slot %0d: %0d (old %0d, new %0d)",
                             name, cycles, slot_number(index), value, old_value, new_value);
                    if (state == -2) begin
                        fail($sformatf("%0s: the model gives no count for the slots up to %0d, or none for slot %0d",
                                       name, slot_number(index), slot_number(index)));
                        errors = errors + 1;
                    end else if (state == -1) begin
                        fail($sformatf("%0s sampled %0.2f core cycles after the marker of slot %0d: %0d, neither %0d nor %0d",
                                       name, cycles, slot_number(index), value, old_value, new_value));
                        errors = errors + 1;
                    end else if (cycles <= COUNTER_OLD_LAST + counter + outcome_skew && state != 0) begin
                        fail($sformatf("%0s sampled %0.2f core cycles after the marker of slot %0d: %0d, expected the old value %0d",
                                       name, cycles, slot_number(index), value, old_value));
                        errors = errors + 1;
                    end else if (cycles >= COUNTER_NEW_FIRST + counter + outcome_skew && state != 1) begin
                        fail($sformatf("%0s sampled %0.2f core cycles after the marker of slot %0d: %0d, expected the new value %0d",
                                       name, cycles, slot_number(index), value, new_value));
                        errors = errors + 1;
                    end
                    if (state == 0) olds = olds + 1;
                    if (state == 1) news = news + 1;
                    index = index + 6;
                end

                if (errors == 0 && olds > 0 && news > 0)
                    passed = passed + 1;
                else
                    fail($sformatf("%0s pass sweep: %0d reads wrong, %0d old and %0d new", name, errors, olds, news));
            end
            spi_write(ADDRESS_SPY_CONTROL, 32'h1);
        end
    endtask

    // -------------------------------------------------------------------------
    // Order
    // -------------------------------------------------------------------------

    initial begin : outcome_checks
        if (!$value$plusargs("outcome=%s", outcome))
            outcome = "";
        if (!$value$plusargs("outcome_slot=%d", outcome_slot))
            outcome_slot = -1;
        if (!$value$plusargs("outcome_first=%f", outcome_first))
            outcome_first = 0.0;
        if (!$value$plusargs("outcome_step=%f", outcome_step))
            outcome_step = 1.0;
        if (!$value$plusargs("outcome_points=%d", outcome_points))
            outcome_points = 1;
        // Wrong expectations on purpose, to see the checks fail
        if (!$value$plusargs("outcome_skew=%f", outcome_skew))
            outcome_skew = 0.0;
        if (!$value$plusargs("outcome_expect=%d", outcome_expect))
            outcome_expect = -1;
        if (!$value$plusargs("outcome_not_ready=%d", outcome_not_ready))
            outcome_not_ready = -1;
        wait (case_ready);
        if (outcome == "counter_sweep")
            $readmemh({case_dir, "/expect_counts.hex"}, slot_increment, 0, slots * COUNTER_STRIDE - 1);
        if (outcome != "") begin
            outcome_done = 1'b0;
            if (outcome_slot < warmup + 1 || outcome_slot >= slots)
                $fatal(1, "+outcome_slot=%0d outside the data slots", outcome_slot);
            fork
                begin
                    wait_until(marker_time(slots + 1));
                    if (!outcome_done)
                        fail($sformatf("%0s checks still running at the end of the case", outcome));
                end
            join_none
            wait_until(marker_time(warmup) + 1_000_000.0);
            if (outcome == "slot_status")
                slot_status_sweep;
            else if (outcome == "phase_missing" || outcome == "phase_early" || outcome == "phase_late" ||
                     outcome == "phase_extra" || outcome == "phase_double")
                phase_outcome(outcome);
            else if (outcome == "marker_move")
                marker_move_outcome;
            else if (outcome == "spy_disable")
                spy_disable_during_capture;
            else if (outcome == "spy_enable_sweep")
                spy_control_sweep(1'b0);
            else if (outcome == "spy_freeze_sweep")
                spy_control_sweep(1'b1);
            else if (outcome == "counter_sweep")
                counter_pass_sweep;
            else
                $fatal(1, "+outcome=%0s is not a known check", outcome);
            outcome_done = 1'b1;
        end
    end

    // =========================================================================
    // Schedule flags
    // =========================================================================

    reg [31:0] schedule_status_expected = 32'h0;
    reg [31:0] schedule_faults_expected = 32'h0;
    reg        schedule_fault_check     = 1'b0;
    reg        case_end_done            = 1'b0;

    // Every case ends here. The flags are zero unless the case planted one.
    task automatic schedule_check;
        reg [31:0] status_value;
        reg [31:0] faults_value;
        begin
            extend_run($realtime + 20_000_000.0);
            spi_read(ADDRESS_SCHEDULE_STATUS, status_value);
            spi_read(ADDRESS_SCHEDULE_FAULTS, faults_value);
            $display("schedule flags: SCHEDULE_STATUS %h, SCHEDULE_FAULTS %0d", status_value,
                     faults_value);
            if (status_value == schedule_status_expected && faults_value == schedule_faults_expected)
                passed = passed + 1;
            else
                fail($sformatf("SCHEDULE_STATUS %h, SCHEDULE_FAULTS %0d, expected %h and %0d",
                               status_value, faults_value, schedule_status_expected,
                               schedule_faults_expected));
        end
    endtask

`ifdef AVARUA_PROBES
    // No stimulus raises a schedule flag in a correct design, so each flag
    // is forced at its source for one core cycle. Forcing it low for one
    // more cycle before the release leaves a sticky source flop cleared.
    task automatic plant_flags(input [2:0] which);
        begin
            @(posedge dut.core_clk);
            #1;
            if (which[0]) force dut.g_engine[0].u_engine.queue_overrun = 1'b1;
            if (which[1]) force dut.u_merger.record_late = 1'b1;
            if (which[2]) force dut.g_engine[1].u_engine.readout_late = 1'b1;
            @(posedge dut.core_clk);
            #1;
            if (which[0]) force dut.g_engine[0].u_engine.queue_overrun = 1'b0;
            if (which[1]) force dut.u_merger.record_late = 1'b0;
            if (which[2]) force dut.g_engine[1].u_engine.readout_late = 1'b0;
            @(posedge dut.core_clk);
            #1;
            if (which[0]) release dut.g_engine[0].u_engine.queue_overrun;
            if (which[1]) release dut.u_merger.record_late;
            if (which[2]) release dut.g_engine[1].u_engine.readout_late;
            #(1_000_000);
        end
    endtask
`else
    task automatic plant_flags(input [2:0] which);
        $fatal(1, "+schedule_fault_check needs the testbench built with AVARUA_PROBES");
    endtask
`endif

    task automatic schedule_fault_sequence;
        begin
            extend_run($realtime + 200_000_000.0);
            expect_register(ADDRESS_SCHEDULE_STATUS, 32'hffffffff, 32'h0, "SCHEDULE_STATUS before the faults");
            expect_register(ADDRESS_SCHEDULE_FAULTS, 32'hffffffff, 32'h0, "SCHEDULE_FAULTS before the faults");

            // One flag, kept
            plant_flags(3'b001);
            expect_register(ADDRESS_SCHEDULE_STATUS, 32'hffffffff, 32'h1, "SCHEDULE_STATUS after queue_overrun");
            #(2.0 * SLOT_PS);
            expect_register(ADDRESS_SCHEDULE_STATUS, 32'hffffffff, 32'h1, "SCHEDULE_STATUS two slots later");
            expect_register(ADDRESS_SCHEDULE_FAULTS, 32'hffffffff, 32'h1, "SCHEDULE_FAULTS after one cycle");

            // A write clears the status and not the count
            spi_write(ADDRESS_SCHEDULE_STATUS, 32'h0000_0007);
            expect_register(ADDRESS_SCHEDULE_STATUS, 32'hffffffff, 32'h0, "SCHEDULE_STATUS after a write");
            expect_register(ADDRESS_SCHEDULE_FAULTS, 32'hffffffff, 32'h1, "SCHEDULE_FAULTS after a status write");

            // Two flags in one cycle count once
            plant_flags(3'b110);
            expect_register(ADDRESS_SCHEDULE_STATUS, 32'hffffffff, 32'h6, "SCHEDULE_STATUS after record_late and readout_late");
            expect_register(ADDRESS_SCHEDULE_FAULTS, 32'hffffffff, 32'h2, "SCHEDULE_FAULTS after a second cycle");

            // CLEAR_COUNTERS clears both
            spi_write(ADDRESS_CONTROL, 32'h8000_0000);
            expect_register(ADDRESS_SCHEDULE_STATUS, 32'hffffffff, 32'h0, "SCHEDULE_STATUS after CLEAR_COUNTERS");
            expect_register(ADDRESS_SCHEDULE_FAULTS, 32'hffffffff, 32'h0, "SCHEDULE_FAULTS after CLEAR_COUNTERS");

            // A write to the counter clears the count alone
            plant_flags(3'b100);
            expect_register(ADDRESS_SCHEDULE_FAULTS, 32'hffffffff, 32'h1, "SCHEDULE_FAULTS after readout_late");
            spi_write(ADDRESS_SCHEDULE_FAULTS, 32'h1234_5678);
            expect_register(ADDRESS_SCHEDULE_FAULTS, 32'hffffffff, 32'h0, "SCHEDULE_FAULTS after a write");
            expect_register(ADDRESS_SCHEDULE_STATUS, 32'hffffffff, 32'h4, "SCHEDULE_STATUS after a counter write");
            spi_write(ADDRESS_SCHEDULE_STATUS, 32'h0);

            // Left for the end of the case
            plant_flags(3'b001);
            schedule_status_expected = 32'h1;
            schedule_faults_expected = 32'h1;
        end
    endtask

    initial begin : schedule_faults
        schedule_fault_check = $test$plusargs("schedule_fault_check");
        // Wrong expectations on purpose, to see the end check fail
        if ($value$plusargs("schedule_status_expected=%h", schedule_status_expected))
            $display("NOTE SCHEDULE_STATUS expected as %h", schedule_status_expected);
        if ($value$plusargs("schedule_faults_expected=%d", schedule_faults_expected))
            $display("NOTE SCHEDULE_FAULTS expected as %0d", schedule_faults_expected);
    end

    // Kept out of the main sequence for the same reason as the tap actions.
    // The flags are read last, after every other check.
    initial begin : case_end
        wait (frames_checked);
        if (!loopback)
            check_manual_taps;
        if (schedule_fault_check)
            schedule_fault_sequence;
        wait (extra_done);
        if (!loopback) begin
            identity_check;
            bend_check;
            schedule_check;
        end
        write_release_outcomes;
        case_end_done = 1'b1;
    end

    // =========================================================================
    // Spy header at a core reset
    // =========================================================================

    // Valid header writes at the SRAM pins, taken as the SRAM model takes
    // them: the command, then its data two edges later
    localparam integer MAX_HEADERS = 256;

    reg        header_command [0:1];
    reg [9:0]  header_pending [0:1];
    integer    headers_seen = 0;
    integer    header_block [0:MAX_HEADERS-1];
    integer    header_slot  [0:MAX_HEADERS-1];
    real       header_at    [0:MAX_HEADERS-1];

    initial begin
        header_command[0] = 1'b0;
        header_command[1] = 1'b0;
    end

    always @(posedge sram_clk_at_part) begin
        if (header_command[1] && sram_dq[35:28] === HEADER_MARKER && headers_seen < MAX_HEADERS) begin
            header_block[headers_seen] = header_pending[1];
            header_slot[headers_seen]  = sram_dq[27:20];
            header_at[headers_seen]    = $realtime;
            headers_seen = headers_seen + 1;
        end
        header_command[1] = header_command[0];
        header_pending[1] = header_pending[0];
        header_command[0] = sram_ce_n === 1'b0 && sram_we_n === 1'b0 && sram_addr[8:0] === 9'h0;
        header_pending[0] = sram_addr[18:9];
    end

    // The spy's own core reset, from the first core clock edge that sees it
`ifdef AVARUA_PROBES
    real spy_reset_at = 0.0;

    initial forever begin
        @(posedge dut.u_spy.core_reset);
        @(posedge dut.core_clk);
        spy_reset_at = $realtime;
    end

    function automatic real spy_reset_time;
        spy_reset_time = spy_reset_at;
    endfunction
`else
    function automatic real spy_reset_time;
        begin
            $fatal(1, "+spy_header_slot needs the testbench built with AVARUA_PROBES");
            spy_reset_time = 0.0;
        end
    endfunction
`endif

    // From the 48th edge of the CONTROL write to the first core edge of the
    // spy's reset, in core phase 0
    localparam real SPY_RESET_DELAY_PS = 85_000.0;
    localparam real HEADER_WINDOW_PS   = 80_000.0;

    integer spy_header_slot;
    real    spy_header_lead;
    reg     spy_header_done = 1'b1;

    // Header write of the event of a slot index at the pins, waited for
    task automatic wait_header(input integer index, input real limit, output real at);
        integer n;
        begin
            at = -1.0;
            n  = 0;
            while (at < 0.0 && $realtime < limit) begin
                if (n < headers_seen) begin
                    if (header_slot[n] == slot_number(index))
                        at = header_at[n];
                    n = n + 1;
                end else begin
                    #(10_000);
                end
            end
        end
    endtask

    // CORE is set so that the spy's reset takes hold +spy_header_lead_ns
    // before the header write of capture slot N, and cleared one transaction
    // later. Under constant load the header of N comes as long after its
    // marker as that of N - 8. Every header written from N - 8 on must count
    // once in SPY_EVENTS and take the block after the one before it, so the
    // event of N is either abandoned, and the next event takes its block, or
    // counted, and the next event takes the block after it.
    task automatic spy_header_reset_check;
        integer    index;
        integer    first;
        integer    last;
        integer    n;
        integer    wrong;
        real       counted_at;
        real       offset;
        real       lead;
        reg [31:0] events_before;
        reg [31:0] events_after;
        reg [31:0] status_value;
        string     blocks;
        begin
            index = capture_index(spy_header_slot);
            read_sampled_at(ADDRESS_SPY_EVENTS, marker_time(index - SPY_EVERY) + 1_500_000.0, events_before);
            counted_at = sample_time();

            // Reset aimed from the header of N - 8
            wait_header(index - SPY_EVERY, marker_time(index), offset);
            if (offset < 0.0)
                fail($sformatf("no header of slot %0d before the marker of slot %0d",
                               slot_number(index - SPY_EVERY), slot_number(index)));
            offset = offset - marker_time(index - SPY_EVERY);
            write_effective_at(ADDRESS_CONTROL, 32'h1,
                               marker_time(index) + offset - spy_header_lead * 1000.0 - SPY_RESET_DELAY_PS);
            spi_write(ADDRESS_CONTROL, 32'h0);
            lead = marker_time(index) + offset - spy_reset_time();
            $display("NOTE spy reset %0.1f ns before the expected header write of slot %0d",
                     lead / 1000.0, slot_number(index));
            if (lead >= 0.0 && lead <= HEADER_WINDOW_PS && lead > spy_header_lead * 1000.0 - 20_000.0 &&
                lead < spy_header_lead * 1000.0 + 20_000.0)
                passed = passed + 1;
            else
                fail($sformatf("spy reset took hold %0.1f ns before the header write of slot %0d, aimed at %0.1f ns",
                               lead / 1000.0, slot_number(index), spy_header_lead));

            // Three capture slots later, frozen
            write_effective_at(ADDRESS_SPY_CONTROL, 32'h3, marker_time(index + 3 * SPY_EVERY) + 1_000_000.0);
            wait_frozen(effect_time(), status_value);
            spi_read(ADDRESS_SPY_EVENTS, events_after);

            first = headers_seen;
            last  = -1;
            for (n = 0; n < headers_seen; n = n + 1) begin
                if (header_at[n] > counted_at && n < first)
                    first = n;
                if (header_at[n] > counted_at)
                    last = n;
            end
            wrong  = 0;
            blocks = "";
            for (n = first; n <= last; n = n + 1) begin
                blocks = {blocks, $sformatf(" %0d:%0d", header_slot[n], header_block[n])};
                if (n > 0 && header_block[n] != (header_block[n - 1] + 1) % 1024)
                    wrong = wrong + 1;
            end
            if (last < first + 2)
                fail($sformatf("spy reset: %0d headers written after slot %0d, at least 3 expected",
                               last - first + 1, slot_number(index - 2 * SPY_EVERY)));
            else if (wrong != 0)
                fail($sformatf("spy reset at slot %0d: headers (slot:block)%0s, %0d not in the block after the one before",
                               slot_number(index), blocks, wrong));
            else
                passed = passed + 1;
            if (events_after - events_before == last - first + 1)
                passed = passed + 1;
            else
                fail($sformatf("spy reset at slot %0d: SPY_EVENTS rose by %0d, %0d headers written (slot:block)%0s",
                               slot_number(index), events_after - events_before, last - first + 1, blocks));
            if (last >= 0 && status_value[25:16] == (header_block[last] + 1) % 1024)
                passed = passed + 1;
            else
                fail($sformatf("spy reset at slot %0d: write pointer %0d, newest header in block %0d",
                               slot_number(index), status_value[25:16], last >= 0 ? header_block[last] : -1));
            spi_write(ADDRESS_SPY_CONTROL, 32'h1);
        end
    endtask

    initial begin : spy_header_reset
        if ($value$plusargs("spy_header_slot=%d", spy_header_slot)) begin
            if (!$value$plusargs("spy_header_lead_ns=%f", spy_header_lead))
                spy_header_lead = 40.0;
            spy_header_done = 1'b0;
            wait (case_ready);
            fork
                begin
                    wait_until(marker_time(slots + 1));
                    if (!spy_header_done)
                        fail("spy reset check still running at the end of the case");
                end
            join_none
            wait (setup_done);
            spy_header_reset_check;
            spy_header_done = 1'b1;
        end
    end

`ifdef AVARUA_PROBES
    // =========================================================================
    // Held spy registers
    // =========================================================================

    // Writer states of the spy unit
    localparam [3:0] SPY_WRITER_IDLE = 4'd0;
    localparam [3:0] SPY_WRITER_DONE = 4'd8;

    integer    spy_abandons      = 0;
    integer    abandons_at_start = 0;
    integer    held_events       = 0;
    integer    held_records      = 0;
    integer    held_abandoned    = 0;
    reg        held_open         = 1'b0;
    reg        held_record_open  = 1'b0;
    reg [7:0]  held_reported     = 8'd0;

    reg [35:0] held_stored;
    reg [35:0] held_count;
    reg [5:0]  held_accepted;
    reg [7:0]  held_slot;
    reg [9:0]  held_pointer;
    reg [31:0] held_ranks;
    reg        held_start_seen;
    reg        held_end_seen;
    reg [31:0] ranks_before [0:1];

    // Core resets that abandon an event. A register reset clears
    // write_pointer at once, before the SRAM side sees the request fall, so
    // the window is closed from the core side.
    always @(posedge dut.u_spy.core_clk)
        if (dut.u_spy.register_reset || (dut.u_spy.core_reset && !dut.u_spy.record_request))
            spy_abandons = spy_abandons + 1;

    task automatic check_held(input integer which, input string name, input [35:0] held,
                              input [35:0] value);
        begin
            if (value !== held && !held_reported[which]) begin
                held_reported[which] = 1'b1;
                fail($sformatf("spy register %s of slot %0d changed from %h to %h at the SRAM edge of %0.1f ns, before the writer was done",
                               name, held_slot, held, value, $realtime / 1000.0));
            end
        end
    endtask

    // Every value is taken before the edge, as the writer's flops take it
    always @(posedge dut.u_spy.sram_clk_int) begin
        // Abandoned events
        if (held_open && (dut.u_spy.sram_reset || spy_abandons != abandons_at_start
                          || !dut.u_spy.stub_request_sram
                          || dut.u_spy.writer_state == SPY_WRITER_IDLE)) begin
            held_open        = 1'b0;
            held_record_open = 1'b0;
            held_abandoned   = held_abandoned + 1;
        end

        // The first rank reaches the writer through remaining_ranks and
        // next_rank, so the ranks are held from two edges before the request.
        if (held_open && !held_record_open && dut.u_spy.record_request_sram) begin
            held_record_open = 1'b1;
            held_records     = held_records + 1;
            held_ranks       = ranks_before[1];
            held_start_seen  = dut.u_spy.event_start_seen;
            held_end_seen    = dut.u_spy.event_end_seen;
            check_held(5, "event_ranks", held_ranks, ranks_before[0]);
        end

        if (held_open) begin
            check_held(0, "event_stored",   held_stored,   dut.u_spy.event_stored);
            check_held(1, "event_count",    held_count,    dut.u_spy.event_count);
            check_held(2, "event_accepted", held_accepted, dut.u_spy.event_accepted);
            check_held(3, "event_slot",     held_slot,     dut.u_spy.event_slot);
            check_held(4, "write_pointer",  held_pointer,  dut.u_spy.write_pointer);
            if (held_record_open) begin
                check_held(5, "event_ranks",      held_ranks,      dut.u_spy.event_ranks);
                check_held(6, "event_start_seen", held_start_seen, dut.u_spy.event_start_seen);
                check_held(7, "event_end_seen",   held_end_seen,   dut.u_spy.event_end_seen);
            end
            if (dut.u_spy.writer_state == SPY_WRITER_DONE) begin
                held_open        = 1'b0;
                held_record_open = 1'b0;
                held_events      = held_events + 1;
            end
        end else if (reset_n && !dut.u_spy.sram_reset && dut.u_spy.writer_state == SPY_WRITER_IDLE
                     && dut.u_spy.writer_armed && dut.u_spy.stub_request_sram) begin
            held_open         = 1'b1;
            held_reported     = 8'd0;
            abandons_at_start = spy_abandons;
            held_stored       = dut.u_spy.event_stored;
            held_count        = dut.u_spy.event_count;
            held_accepted     = dut.u_spy.event_accepted;
            held_slot         = dut.u_spy.event_slot;
            held_pointer      = dut.u_spy.write_pointer;
        end

        ranks_before[1] = ranks_before[0];
        ranks_before[0] = dut.u_spy.event_ranks;
    end

    task automatic report_held;
        $display("held spy registers: %0d events watched to done, %0d from the record request, %0d abandoned",
                 held_events, held_records, held_abandoned);
    endtask
`endif

    // =========================================================================
    // Power-up state
    // =========================================================================

    // Left without a start value, so that the run shows whether the build
    // gave random ones
    reg [31:0] start_value_witness;

    // With random start values the schedule flags must still read zero once
    // the register file is out of reset, before anything clears them
    initial begin : power_up_flags
        reg [31:0] status_value;
        reg [31:0] faults_value;
        if ($test$plusargs("power_up_check")) begin
            $display("start value witness %h", start_value_witness);
            wait (setup_done);
            #(1_000_000);
            spi_read(ADDRESS_SCHEDULE_STATUS, status_value);
            spi_read(ADDRESS_SCHEDULE_FAULTS, faults_value);
            $display("power-up flags: SCHEDULE_STATUS %h, SCHEDULE_FAULTS %0d at %0.2f us", status_value,
                     faults_value, $realtime / 1.0e6);
            if (status_value == 32'h0 && faults_value == 32'h0)
                passed = passed + 1;
            else
                fail($sformatf("after power-up SCHEDULE_STATUS %h, SCHEDULE_FAULTS %0d, expected zero",
                               status_value, faults_value));
        end
    end

    // =========================================================================
    // Transmit reset released at a chosen tx_cycle
    // =========================================================================

    // An event with bits 3 and 11 sets TRANSMIT 200 ns after the marker of
    // its slot and clears it so that the transmitter leaves reset at
    // tx_cycle 74 + bits [15:12] of slot index end. The frame of end - 2 is
    // the one whose header follows, and its outcome is the one that
    // expect_release.txt gives for the cycle seen.
    localparam real WORD_PS         = TICK_PS / 3.0;
    localparam real RELEASE_LEAD_PS = 80_000.0;

    reg [3:0] release_outcome  [0:107];
    reg [3:0] release_decided  [0:MAX_SLOTS-1];
    integer   release_cycle_of [0:MAX_SLOTS-1];

    initial begin : clear_releases
        integer index;
        for (index = 0; index < MAX_SLOTS; index = index + 1) begin
            release_decided[index]  = 4'd7;
            release_cycle_of[index] = -1;
        end
    end

    reg release_outcomes_read = 1'b0;

    // One line a tx_cycle: cycle and flag (0 frame, 1 not ready, 5 no frame)
    task automatic read_release_outcomes;
        integer file;
        integer code;
        integer cycle;
        integer outcome;
        string  line;
        begin
            for (cycle = 0; cycle < 108; cycle = cycle + 1)
                release_outcome[cycle] = 4'hf;
            file = $fopen({case_dir, "/expect_release.txt"}, "r");
            if (file == 0)
                $fatal(1, "cannot open %s/expect_release.txt", case_dir);
            while (!$feof(file)) begin
                code = $fgets(line, file);
                if (code > 0 && line.len() > 1 && line.substr(0, 0) != "#") begin
                    code = $sscanf(line, "%d %d", cycle, outcome);
                    if (code != 2 || cycle < 0 || cycle > 107 ||
                        !(outcome == 0 || outcome == 1 || outcome == 5))
                        $fatal(1, "expect_release.txt: cannot read line %s", line);
                    release_outcome[cycle] = outcome;
                end
            end
            $fclose(file);
            for (cycle = 0; cycle < 108; cycle = cycle + 1)
                if (release_outcome[cycle] == 4'hf)
                    $fatal(1, "expect_release.txt: no outcome for tx_cycle %0d", cycle);
            release_outcomes_read = 1'b1;
        end
    endtask

`ifdef AVARUA_PROBES
    // The release cycle is the tx_cycle of the first word cycle in which the
    // transmitter of output link 0 sees its reset low.
    integer probe_release_cycle = -1;
    real    probe_release_time  = 0.0;
    reg     probe_reset_before  = 1'b1;

    always @(negedge dut.g_transmitter[0].u_transmitter.tx_word_clk) begin
        if (probe_reset_before && !dut.g_transmitter[0].u_transmitter.tx_reset) begin
            probe_release_cycle = dut.g_transmitter[0].u_transmitter.tx_cycle;
            probe_release_time  = $realtime;
        end
        probe_reset_before = dut.g_transmitter[0].u_transmitter.tx_reset;
    end
`endif

    task automatic write_at_effect(input real at, input [31:0] value);
        begin
            if (at - SPI_EFFECT_PS > $realtime)
                #(at - SPI_EFFECT_PS - $realtime);
            spi_write(ADDRESS_CONTROL, value);
            if (spi_effect_time - at > 1000.0)
                fail($sformatf("CONTROL write %h took effect %0.1f ns late", value,
                               (spi_effect_time - at) / 1000.0));
        end
    endtask

    task automatic run_releases;
        integer s;
        integer end_index;
        integer target;
        integer observed;
        string  outcome;
        real    correction;
        real    aimed;
        begin
            correction = 0.0;
            for (s = 0; s < slots; s = s + 1)
                if (stim_events[s][EVENT_AIMED]) begin
`ifndef AVARUA_PROBES
                    $fatal(1, "an aimed transmit release needs the testbench built with AVARUA_PROBES");
`endif
                    if (!release_outcomes_read)
                        read_release_outcomes;

                    end_index = stim_events[s][31:16];
                    target    = 74 + stim_events[s][15:12];
                    write_at_effect(marker_time(s) + 200_000.0, 32'h0000_0002);

                    // tx_cycle k spans word cycle k + 3 after the marker edge
                    aimed = marker_time(end_index) - MARKER_DELAY + (target + 3.5) * WORD_PS
                            - RELEASE_LEAD_PS + correction;
                    write_at_effect(aimed, 32'h0000_0000);
                    #(400_000);
                    observed = -1;
`ifdef AVARUA_PROBES
                    if (probe_release_time > spi_effect_time)
                        observed = probe_release_cycle;
`endif
                    if (observed < 0) begin
                        fail($sformatf("transmit reset aimed at tx_cycle %0d of slot index %0d: no release seen",
                                       target, end_index));
                    end else begin
                        correction = correction + (target - observed) * WORD_PS;
                        release_cycle_of[end_index - 2] = observed;
                        release_decided[end_index - 2]  = release_outcome[observed];
                        expect_flags[end_index - 2]     = release_outcome[observed];
                        if (release_outcome[observed] == 0)
                            outcome = "its frame";
                        else if (release_outcome[observed] == 1)
                            outcome = "a not-ready frame";
                        else
                            outcome = "no frame";
                        $display("NOTE transmit release at tx_cycle %0d, aimed at %0d: slot index %0d expects %s",
                                 observed, target, end_index - 2, outcome);
                    end
                end
        end
    endtask

    // After the register setup of the main sequence
    initial begin : releases
        wait (case_ready);
        #(8_000_000.0 + 4.0 * SPI_EFFECT_PS);
        if (!loopback)
            run_releases;
    end

    // Read by compare.py, which checks the same frames
    task automatic write_release_outcomes;
        integer file;
        integer index;
        begin
            file = $fopen({case_dir, "/release_outcome.txt"}, "w");
            for (index = 0; index < slots; index = index + 1)
                if (release_cycle_of[index] >= 0)
                    $fdisplay(file, "%0d %0d %0d", index, release_cycle_of[index], release_decided[index]);
            $fclose(file);
        end
    endtask

    // =========================================================================
    // Manual tap
    // =========================================================================

    // Input models replace a sample within 150 ps of its clock edge, and a
    // tap adds 25 ps to the data lanes alone, so the eye of each lane
    // follows from its skew.
    localparam real TAP_PS  = 25.0;
    localparam real EDGE_PS = 150.0;

    // Middle of the taps that put every lane of a link inside its first eye,
    // or every lane inside the capture window of its clock edge
    function automatic integer eye_tap(input integer link_number, input reg centred);
        integer n;
        integer low;
        integer high;
        real    skew;
        begin
            low  = 0;
            high = 127;
            for (n = 0; n < 4; n = n + 1) begin
                skew = lane_skew(link_number, n);
                if (centred) begin
                    if ($ceil((EDGE_PS - skew) / TAP_PS) > low)
                        low = $rtoi($ceil((EDGE_PS - skew) / TAP_PS));
                    if ($floor((BIT_PS - EDGE_PS - skew) / TAP_PS) < high)
                        high = $rtoi($floor((BIT_PS - EDGE_PS - skew) / TAP_PS));
                end else begin
                    if ($ceil((-EDGE_PS - skew) / TAP_PS) > low)
                        low = $rtoi($ceil((-EDGE_PS - skew) / TAP_PS));
                    if ($floor((EDGE_PS - skew) / TAP_PS) < high)
                        high = $rtoi($floor((EDGE_PS - skew) / TAP_PS));
                end
            end
            if (low > high)
                $fatal(1, "link %0d has no common tap %s the eye", link_number, centred ? "inside" : "outside");
            eye_tap = (low + high) / 2;
        end
    endfunction

    // Effect time of the last LINK_TAP_CONTROL write: scan, inside, outside
    real tap_write_time [0:2];

    initial begin : clear_taps
        integer mode;
        for (mode = 0; mode < 3; mode = mode + 1)
            tap_write_time[mode] = -1.0;
    end

    // Mode 0 returns to the scan, 1 sets a tap inside the eye, 2 one outside
    task automatic manual_tap(input integer link_number, input integer mode, input string where);
        integer    tap;
        reg [31:0] value;
        string     action;
        integer    forced;
        begin
            tap = (mode == 0) ? 0 : eye_tap(link_number, mode == 1);
            // A wrong tap on purpose, to see the checks of either tap fail
            if (mode == 2 && $value$plusargs("tap_outside=%d", forced))
                tap = forced;
            if (mode == 1 && $value$plusargs("tap_inside=%d", forced))
                tap = forced;
            spi_write(15'h0020 + 8 * link_number, (mode == 0) ? 32'h0 : {15'h0, 1'b1, 9'h0, tap[6:0]});
            tap_write_time[mode] = spi_effect_time;
            if (mode == 0)
                action = "back to the scan";
            else if (mode == 1)
                action = $sformatf("manual tap %0d, inside the eye", tap);
            else
                action = $sformatf("manual tap %0d, outside the eye", tap);
            $display("NOTE %s: link %0d %s", where, link_number, action);

            // A move of 127 taps takes 3.2 us
            if (mode != 0) begin
                #(2_500_000);
                spi_read(15'h0021 + 8 * link_number, value);
                if (value == {4{1'b0, tap[6:0]}})
                    passed = passed + 1;
                else
                    fail($sformatf("%s: LINK_LANE_TAPS %h, expected tap %0d on every lane", where,
                                   value, tap));
            end
        end
    endtask

    // The action runs in its own process, which keeps it out of the main
    // sequence that Verilator cannot split once it grows.
    reg     tap_busy = 1'b0;
    integer tap_request_link;
    integer tap_request_mode;
    string  tap_request_where;

    task automatic request_tap(input integer link_number, input integer mode, input string where);
        begin
            tap_request_link  = link_number;
            tap_request_mode  = mode;
            tap_request_where = where;
            tap_busy          = 1'b1;
            wait (!tap_busy);
        end
    endtask

    initial begin : tap_actions
        forever begin
            wait (tap_busy);
            manual_tap(tap_request_link, tap_request_mode, tap_request_where);
            tap_busy = 1'b0;
        end
    end

    // A manual tap write retrains its link. The link is incomplete from the
    // slot of the write up to the slot whose header completes the lock, at
    // most seven slots, and each of them is counted in LINK_INCOMPLETE and in
    // neither LINK_FRAMES nor LINK_CRC_ERRORS.
    localparam integer TAP_RETRAIN_SLOTS = 7;

    function automatic reg tap_incomplete(input integer index, input integer link_number,
                                          input integer output_link);
        tap_incomplete = frame_seen[index * 2 + output_link] &&
                         captured[(index * 2 + output_link) * WORDS + 34][34 + link_number];
    endfunction

    function automatic reg level_at(input real at);
        integer n;
        begin
            level_at = 1'b0;
            for (n = 0; n < up_changes; n = n + 1)
                if (up_time[n] <= at)
                    level_at = up_level[n];
        end
    endfunction

    // Slots of the retrain, status[1] and the link counters around it
    task automatic check_tap_retrain(input integer link_number);
        integer    write_index;
        integer    run;
        integer    limit;
        integer    broken;
        integer    index;
        integer    n;
        integer    later;
        integer    counter;
        integer    wanted;
        integer    step;
        integer    unknown;
        integer    kind;
        real       fall_limit;
        real       fell;
        real       back_up;
        reg        unstable;
        string     name;
        begin
            write_index = event_index(tap_write_time[1]);
            // Wrong limits on purpose, to see these checks fail
            if (!$value$plusargs("tap_retrain_limit=%d", limit))
                limit = TAP_RETRAIN_SLOTS;
            if (!$value$plusargs("tap_fall_limit_ns=%f", fall_limit))
                fall_limit = 1000.0;

            run = 0;
            while (run <= limit && write_index + run < slots &&
                   tap_incomplete(write_index + run, link_number, 0) &&
                   tap_incomplete(write_index + run, link_number, 1))
                run = run + 1;
            broken = 0;
            for (index = write_index + run; index < write_index + TAP_RETRAIN_SLOTS; index = index + 1)
                if (!frame_seen[index * 2] || !frame_seen[index * 2 + 1] ||
                    tap_incomplete(index, link_number, 0) || tap_incomplete(index, link_number, 1))
                    broken = broken + 1;
            $display("NOTE link %0d retrained by the manual tap inside the eye: incomplete in slot indices %0d to %0d",
                     link_number, write_index, write_index + run - 1);
            if (run >= 1 && run <= limit && broken == 0)
                passed = passed + 1;
            else
                fail($sformatf("link %0d: manual tap inside the eye at slot index %0d, incomplete in %0d slots from it and %0d more frames missing or incomplete, expected 1 to %0d slots from it",
                               link_number, write_index, run, broken, limit));

            // status[1] falls with the link and is up again for the first complete slot
            fell     = -1.0;
            unstable = 1'b0;
            back_up  = marker_time(write_index + run) + 1_000_000.0;
            for (n = 0; n < up_changes; n = n + 1) begin
                if (!up_level[n] && fell < 0.0 && up_time[n] > tap_write_time[1])
                    fell = up_time[n];
                if (!up_level[n] && up_time[n] > back_up && up_time[n] < tap_write_time[2])
                    unstable = 1'b1;
            end
            if (fell >= 0.0 && fell - tap_write_time[1] <= fall_limit * 1000.0)
                passed = passed + 1;
            else
                fail($sformatf("link %0d: status[1] fell at %0.1f ns after the manual tap inside the eye, limit %0.1f ns",
                               link_number, (fell - tap_write_time[1]) / 1000.0, fall_limit));
            if (level_at(back_up) && !unstable)
                passed = passed + 1;
            else
                fail($sformatf("link %0d: status[1] not up from %0.1f ns until the tap outside the eye",
                               link_number, back_up / 1000.0));

            // Each counter read twice, the second read after the retrain
            if (counter_reads > 0)
                $readmemh({case_dir, "/expect_counts.hex"}, slot_increment, 0, slots * COUNTER_STRIDE - 1);
            for (n = 0; n < counter_reads; n = n + 1)
                for (later = n + 1; later < counter_reads; later = later + 1)
                    if (counter_read_address[later] == counter_read_address[n]) begin
                        kind    = (counter_read_address[n] - 15'h0022) % 8;
                        counter = 12 + 3 * ((counter_read_address[n] - 15'h0022) / 8) + kind;
                        name    = $sformatf("%0s of link %0d", kind == 0 ? "LINK_FRAMES" :
                                            kind == 1 ? "LINK_CRC_ERRORS" : "LINK_INCOMPLETE",
                                            (counter - 12) / 3);
                        wanted  = 0;
                        unknown = 0;
                        // Passes of slot indices up to three before each read
                        for (index = counter_read_index[n] - 2; index <= counter_read_index[later] - 3;
                             index = index + 1) begin
                            step = slot_step(index, counter);
                            if ((counter - 12) / 3 == link_number && index >= write_index && index < write_index + run)
                                step = kind == 2 ? 1 : 0;
                            if (step < 0)
                                unknown = unknown + 1;
                            else
                                wanted = wanted + step;
                        end
                        if (unknown == 0 && counter_read_value[later] - counter_read_value[n] == wanted)
                            passed = passed + 1;
                        else
                            fail($sformatf("%0s rose by %0d from slot index %0d to %0d, expected %0d (%0d slots unknown)",
                                           name, counter_read_value[later] - counter_read_value[n],
                                           counter_read_index[n], counter_read_index[later], wanted, unknown));
                    end
        end
    endtask

    // Retrained with the tap inside the eye, incomplete outside it, then back
    // through the scan as after a receiver reset
    task automatic check_manual_taps;
        integer s;
        integer index;
        integer output_link;
        integer link_number;
        integer end_index;
        integer complete;
        begin
            for (s = 0; s < slots; s = s + 1)
                if (stim_events[s][EVENT_TAP]) begin
                    link_number = stim_events[s][10:8];
                    end_index   = stim_events[s][31:16];
                    if (tap_write_time[1] < 0.0 || tap_write_time[2] < tap_write_time[1] ||
                        tap_write_time[0] < tap_write_time[2]) begin
                        fail($sformatf("link %0d: manual tap writes missing or out of order", link_number));
                    end else begin
                        check_tap_retrain(link_number);

                        complete = 0;
                        for (index = s + 1; index <= end_index; index = index + 1)
                            for (output_link = 0; output_link < 2; output_link = output_link + 1)
                                if (!frame_seen[index * 2 + output_link] ||
                                    !captured[(index * 2 + output_link) * WORDS + 34][34 + link_number])
                                    complete = complete + 1;
                        if (complete == 0)
                            passed = passed + 1;
                        else
                            fail($sformatf("link %0d: %0d frames of slot indices %0d to %0d missing or with the link complete, tap outside the eye",
                                           link_number, complete, s + 1, end_index));

                        check_rejoin(link_number, tap_write_time[2], 3.0 * SLOT_PS + 1_000_000.0, end_index);
                    end
                end
        end
    endtask

    // =========================================================================
    // Bend filter registers
    // =========================================================================

    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    localparam integer MAX_REGISTER_WRITES = 64;
    localparam integer WRITE_SPACING       = 400;

    integer    register_write_count = 0;
    integer    register_write_index   [0:MAX_REGISTER_WRITES-1];
    integer    register_write_cycle   [0:MAX_REGISTER_WRITES-1];
    reg [14:0] register_write_address [0:MAX_REGISTER_WRITES-1];
    reg [31:0] register_write_data    [0:MAX_REGISTER_WRITES-1];

    reg [31:0] bend_status_expected;
    integer    drop_bend_expected;

    // One write a line: slot index, core cycle c from which the register
    // holds the new value, address and data
    task automatic read_register_writes;
        integer    file;
        integer    code;
        string     line;
        integer    index;
        integer    cycle;
        reg [31:0] address;
        reg [31:0] data;
        integer    last;
        begin
            file = $fopen({case_dir, "/register_writes.txt"}, "r");
            if (file == 0)
                $fatal(1, "cannot open %s/register_writes.txt", case_dir);
            last = -WRITE_SPACING;
            while (!$feof(file)) begin
                code = $fgets(line, file);
                if (code > 0 && line.len() > 1 && line.substr(0, 0) != "#") begin
                    code = $sscanf(line, "%d %d %h %h", index, cycle, address, data);
                    if (code != 4 || register_write_count == MAX_REGISTER_WRITES || index < 0 ||
                        index >= slots || cycle < 0 || cycle > 62 || address > 32'h7fff)
                        $fatal(1, "register_writes.txt: cannot read line %s", line);
                    if (63 * index + cycle - last < WRITE_SPACING)
                        $fatal(1, "register_writes.txt: line %s is fewer than %0d core cycles after the write before",
                               line, WRITE_SPACING);
                    last = 63 * index + cycle;
                    register_write_index[register_write_count]   = index;
                    register_write_cycle[register_write_count]   = cycle;
                    register_write_address[register_write_count] = address[14:0];
                    register_write_data[register_write_count]    = data;
                    register_write_count = register_write_count + 1;
                end
            end
            $fclose(file);
        end
    endtask

    task automatic read_bend_expectation;
        integer file;
        integer code;
        begin
            file = $fopen({case_dir, "/expect_bend.txt"}, "r");
            if (file == 0)
                $fatal(1, "cannot open %s/expect_bend.txt", case_dir);
            code = $fscanf(file, " bend_status %h", bend_status_expected);
            if (code == 1)
                code = $fscanf(file, " drop_bend %d", drop_bend_expected);
            $fclose(file);
            if (code != 1 || drop_bend_expected < -1)
                $fatal(1, "expect_bend.txt: no bend_status and drop_bend lines");
        end
    endtask

    task automatic read_bend_files;
        begin
            read_register_writes;
            read_bend_expectation;
        end
    endtask

    // -------------------------------------------------------------------------
    // Core cycle grid and write probe
    // -------------------------------------------------------------------------

`ifdef AVARUA_PROBES
    // Latest rising core clock edge that starts c = 0 with a valid slot number
    real    grid_time = 0.0;
    integer grid_slot = -1;

    // Latest register file write: the edge from which the register holds
    // the new value, and the slot phase of the cycle that edge starts
    integer    probe_writes        = 0;
    real       probe_write_time    = 0.0;
    reg [14:0] probe_write_address = 15'h0;
    reg [31:0] probe_write_data    = 32'h0;
    reg [5:0]  probe_write_phase   = 6'h0;
    reg [7:0]  probe_write_slot    = 8'h0;
    reg        probe_write_valid   = 1'b0;

    reg        bus_write_seen   = 1'b0;
    reg [14:0] bus_address_seen = 15'h0;
    reg [31:0] bus_data_seen    = 32'h0;

    // The bus write comes from a flop of the SPI port, so it is taken at the
    // falling edge and acted on at the next rising edge. The slot timing is
    // read 1 ps after that edge, when its flops hold the new cycle.
    always @(negedge dut.core_clk) begin
        bus_write_seen   = dut.u_registers.bus_write;
        bus_address_seen = dut.u_registers.bus_address;
        bus_data_seen    = dut.u_registers.bus_write_data;
    end

    always @(posedge dut.core_clk) begin
        #1;
        if (dut.u_timing.core_slot_valid && dut.u_timing.core_phase == 6'd0) begin
            grid_time = $realtime - 1.0;
            grid_slot = dut.u_timing.core_slot;
        end
        if (bus_write_seen) begin
            probe_writes        = probe_writes + 1;
            probe_write_time    = $realtime - 1.0;
            probe_write_address = bus_address_seen;
            probe_write_data    = bus_data_seen;
            probe_write_phase   = dut.u_timing.core_phase;
            probe_write_slot    = dut.u_timing.core_slot;
            probe_write_valid   = dut.u_timing.core_slot_valid;
        end
    end
`endif

    // -------------------------------------------------------------------------
    // Aimed writes
    // -------------------------------------------------------------------------

    // The 48th clock edge is acted on at the third core edge after it reaches
    // the pin (two synchronizer flops, then the port), and the register takes
    // the data at the fourth. The edge is therefore sent 3.5 core cycles
    // before the aimed cycle, half a cycle from either neighbour.
    localparam real AIM_LEAD_CYCLES = 3.5;

    reg  register_writes_done = 1'b0;
    real register_write_skew  = 0.0;

    task automatic run_register_writes;
        integer n;
        integer reference;
        integer landed;
        integer writes_before;
        real    reference_time;
        real    target;
        real    start;
        string  where;
        begin
            for (n = 0; n < register_write_count; n = n + 1) begin
                where = $sformatf("register write %0d (%h to %h) at slot index %0d, c = %0d", n + 1,
                                  register_write_data[n], register_write_address[n],
                                  register_write_index[n], register_write_cycle[n]);
`ifndef AVARUA_PROBES
                // Without the probe a write cannot be aimed or checked, so it is
                // allowed only in the warm-up, three slots or more before the data,
                // where the case makes no outcome depend on its exact cycle.
                if (register_write_index[n] + 3 > warmup)
                    $fatal(1, "%s needs the testbench built with AVARUA_PROBES", where);
                start = marker_time(register_write_index[n]) + register_write_cycle[n] * CORE_PS
                      - SPI_EFFECT_PS;
                if (start > $realtime)
                    #(start - $realtime);
                wait (!spi_busy);
                spi_write(register_write_address[n], register_write_data[n]);
                $display("NOTE %s made without the probe, in the warm-up", where);
`else
                // The grid is taken up about a slot before the transaction starts
                start = marker_time(register_write_index[n]) - SPI_EFFECT_PS - 2.0 * SLOT_PS;
                if (start > $realtime)
                    #(start - $realtime);
                if (grid_slot < 0)
                    $fatal(1, "%s: no core slot has started yet", where);
                reference_time = grid_time;
                reference = event_index(reference_time);
                while (reference > event_index(reference_time) - 3 && slot_number(reference) != grid_slot)
                    reference = reference - 1;
                if (slot_number(reference) != grid_slot)
                    $fatal(1, "%s: core slot number %0d does not follow the case", where, grid_slot);

                target = reference_time + ((register_write_index[n] - reference) * 63.0
                                           + register_write_cycle[n]) * CORE_PS;
                start  = target - AIM_LEAD_CYCLES * CORE_PS - SPI_EFFECT_PS + register_write_skew;
                if (start > $realtime)
                    #(start - $realtime);
                wait (!spi_busy);
                if ($realtime - start > 1000.0)
                    fail($sformatf("%s: started %0.1f ns late", where, ($realtime - start) / 1000.0));
                writes_before = probe_writes;
                spi_write(register_write_address[n], register_write_data[n]);
                #(8.0 * CORE_PS);

                landed = $rtoi((probe_write_time - reference_time) / CORE_PS + 63.5) - 63;
                if (probe_writes == writes_before || probe_write_address != register_write_address[n] ||
                    probe_write_data != register_write_data[n])
                    fail($sformatf("%s: the probe saw no such write", where));
                else if (landed != 63 * (register_write_index[n] - reference) + register_write_cycle[n])
                    fail($sformatf("%s: took effect %0d core cycles off the aimed one", where,
                                   landed - 63 * (register_write_index[n] - reference)
                                   - register_write_cycle[n]));
                else if (probe_write_valid && (probe_write_slot != slot_number(register_write_index[n]) ||
                                               probe_write_phase != register_write_cycle[n]))
                    fail($sformatf("%s: took effect at slot %0d, c = %0d", where, probe_write_slot,
                                   probe_write_phase));
                else
                    passed = passed + 1;
`endif
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // End of case
    // -------------------------------------------------------------------------

    task automatic identity_check;
        reg [31:0] value;
        begin
            extend_run($realtime + 20_000_000.0);
            spi_read(15'h0000, value);
            if (value[31:16] == 16'h4854 && value[7:0] == VARIANT)
                passed = passed + 1;
            else
                fail($sformatf("ID register %h", value));
        end
    endtask

    // The counter and register checks clear DROP_BEND on the way, so there
    // the total of the case is not compared and a NOTE says so.
    task automatic bend_check;
        reg [31:0] status_value;
        reg [31:0] drop_value;
        begin
            extend_run($realtime + 20_000_000.0);
            spi_read(ADDRESS_BEND_STATUS, status_value);
            spi_read(ADDRESS_DROP_BEND, drop_value);
            $display("bend registers: BEND_STATUS %h, DROP_BEND %0d", status_value, drop_value);
            if (status_value == bend_status_expected)
                passed = passed + 1;
            else
                fail($sformatf("BEND_STATUS %h, expected %h", status_value, bend_status_expected));
            if (counter_check || register_check || schedule_fault_check)
                $display("NOTE DROP_BEND not compared, the counters were cleared during the case");
            else if (drop_bend_expected < 0)
                $display("NOTE DROP_BEND not compared, the model cannot give the count of every slot");
            else if (drop_value == drop_bend_expected)
                passed = passed + 1;
            else
                fail($sformatf("DROP_BEND %0d, expected %0d", drop_value, drop_bend_expected));
        end
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    // Soft resets, pin actions and the warm-up check run side by side, each
    // in its own process. Verilator declares the join of a fork in the first
    // part of a split function and uses it in a later one, which does not
    // compile, so the main sequence holds no fork.
    reg actions_started = 1'b0;
    reg resets_done     = 1'b0;
    reg accesses_done   = 1'b0;
    reg warmup_checked  = 1'b0;

    initial begin : soft_resets
        wait (actions_started);
        if (!loopback)
            run_resets;
        resets_done = 1'b1;
    end

    initial begin : pin_actions
        wait (actions_started);
        if (!loopback)
            run_accesses;
        accesses_done = 1'b1;
    end

    initial begin : register_writes
        if ($value$plusargs("register_write_skew_ps=%f", register_write_skew))
            $display("NOTE register writes moved by %0.1f ns", register_write_skew / 1000.0);
        wait (actions_started);
        if (!loopback)
            run_register_writes;
        register_writes_done = 1'b1;
    end

    // Start of the first scripted SPI transaction, a soft reset write or a
    // pin action other than a reset_n pulse
    function automatic real first_scripted;
        integer n;
        begin
            first_scripted = 1.0e30;
            if (write_count > 0)
                first_scripted = write_at[0] - SPI_EFFECT_PS;
            for (n = 0; n < access_count; n = n + 1)
                if (access_kind[n] != "B" &&
                    marker_time(access_index[n]) + access_offset[n] < first_scripted)
                    first_scripted = marker_time(access_index[n]) + access_offset[n];
        end
    endfunction

    // Links must be up at the end of the warm-up. The read ends before the
    // first scripted transaction, so that it delays none of them, and is
    // moved earlier where the two would meet.
    initial begin : warmup_links
        reg [31:0] link_status;
        reg [5:0]  required;
        integer    link_number;
        real       read_at;
        wait (actions_started);
        if (!loopback && warmup > 0) begin
            read_at = marker_time(warmup) - SPI_EFFECT_PS - 200000.0;
            if (read_at > first_scripted() - SPI_TRANSACTION_PS)
                read_at = first_scripted() - SPI_TRANSACTION_PS;
            if (read_at > $realtime)
                #(read_at - $realtime);
            if ($realtime - read_at > 1000.0)
                fail($sformatf("warm-up read of LINK_STATUS started %0.1f ns late, after the setup",
                               ($realtime - read_at) / 1000.0));
            spi_read(15'h0005, link_status);
            required = link_enable[5:0];
            for (link_number = 0; link_number < LINKS; link_number = link_number + 1)
                if (link_mode(warmup - 1, link_number) == 4'd2 || link_mode(warmup, link_number) == 4'd2)
                    required[link_number] = 1'b0;
            if ((link_status[5:0] & required) == required)
                passed = passed + 1;
            else
                fail($sformatf("links not up at the end of the warm-up: link_up %b, required %b",
                               link_status[5:0], required));
        end
        warmup_checked = 1'b1;
    end

    integer    index;
    integer    output_link;
    real       end_time;
    integer    n;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            $fatal(1, "no +case=<folder>");
        loopback = $test$plusargs("loopback");
        result_file = $fopen({case_dir, "/result.txt"}, "w");
        if (result_file == 0)
            $fatal(1, "cannot write %s/result.txt", case_dir);
        read_case;
        read_bend_files;
        first_bit  = 24 - $rtoi((tick_time(MARKER_TICK) + MARKER_DELAY) / BIT_PS);
        case_ready = 1'b1;
        $display("case %s: %0d slots, first slot %0d, warm-up %0d, latency %0d ticks, variant %0d",
                 case_dir, slots, first_slot, warmup, latency_ticks, VARIANT);

        // Reset, then configuration
        #(2_000_000);
        reset_n = 1'b1;
        wait (status[0] === 1'b1);
        #(SETUP_DELAY_PS);

        // BEND_CONTROL resets to bank 0 with the filter on, so only a case
        // with the filter off writes it
        if (!loopback) begin
            spi_write(15'h0002, threshold);
            spi_write(15'h0003, engine_enable);
            spi_write(15'h0004, link_enable);
            if (bend_enable == 0)
                spi_write(ADDRESS_BEND_CONTROL, 32'h0);
        end
        setup_done = 1'b1;

        plan_resets;
        read_accesses;
        actions_started = 1'b1;
        wait (resets_done && accesses_done && warmup_checked && register_writes_done);

        end_time = marker_time(slots + 2) + (latency_ticks + 2) * TICK_PS;
        if (end_time > $realtime)
            #(end_time - $realtime);

        // Checks
        for (index = 0; index < slots; index = index + 1) begin
            if (loopback) begin
                if (index >= warmup)
                    check_loopback(index);
            end else if (expect_flags[index] != 4'd3) begin
                for (output_link = 0; output_link < 2; output_link = output_link + 1) begin
                    check_frame(index, output_link);
                    if (frame_seen[index * 2 + output_link])
                        check_latency(index, output_link);
                end
            end
        end
        if (loopback)
            for (index = warmup; index < slots; index = index + 1)
                if (frame_seen[index * 2])
                    check_latency(index, 0);

        if (!loopback)
            check_reset_limits;

        frames_checked = 1'b1;
        wait (extra_done);
        wait (case_end_done);

`ifdef AVARUA_PROBES
        report_held;
`endif
        if (u_sram.errors != sram_errors_at_reset)
            fail($sformatf("SRAM model reported %0d protocol errors after reset",
                           u_sram.errors - sram_errors_at_reset));

        $writememh({case_dir, "/captured_words.hex"}, captured, 0, slots * 2 * WORDS - 1);
        $fdisplay(result_file, "pass %0d", passed);
        $fdisplay(result_file, "fail %0d", failed);
        $fclose(result_file);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "testbench failed");
        $finish;
    end

    // Time-out
    initial begin
        wait (case_ready);
        if (timeout_at < marker_time(slots + 6) + 10_000_000.0)
            timeout_at = marker_time(slots + 6) + 10_000_000.0;
        while ($realtime < timeout_at)
            #(timeout_at - $realtime);
        $display("FAIL time-out at %0t ps", $time);
        $fdisplay(result_file, "time-out");
        $fdisplay(result_file, "fail 1");
        $fclose(result_file);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "testbench timed out");
    end

endmodule
