# =============================================================================
# test_routed_sta.py : routed static timing against nextpnr's own report
# =============================================================================

import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "routed_sta.py"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
TOOL_TIMEOUT = 600

# Two outputs of one PLL, one negative-edge register and a transfer from the
# reference clock, so that derived, related and unrelated clocks all appear.
PLL_DESIGN = """
module pll_design (
    input  wire       ref_clk,
    input  wire [3:0] data_in,
    output reg  [3:0] data_out,
    output wire       word_out
);
    wire bit_clk, word_clk;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
    ) u_pll (
        .CLKI(ref_clk), .CLKFB(bit_clk), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(bit_clk), .CLKOS(word_clk), .LOCK());

    reg [15:0] ref_count;
    reg [3:0]  ref_data;
    always @(posedge ref_clk) begin
        ref_count <= ref_count + 1;
        ref_data  <= data_in ^ ref_count[3:0];
    end

    reg [7:0] word_total;
    reg [3:0] word_sample;
    always @(posedge word_clk) begin
        word_sample <= ref_data;
        word_total  <= word_total * 3 + word_sample;
    end

    reg [7:0] bit_total;
    reg [3:0] bit_falling;
    always @(posedge bit_clk) begin
        bit_total <= bit_total + word_total;
        data_out  <= bit_total[7:4] ^ bit_falling;
    end
    always @(negedge bit_clk)
        bit_falling <= bit_total[3:0];

    assign word_out = word_total[7];
endmodule
"""

PLL_LPF = 'FREQUENCY PORT "ref_clk" 40.08 MHZ;\n'

# The project's FIFO and slot timing under the instance names of the full
# design, so that the crossing rows of link 0 and of the slot toggle find them.
CROSSING_DESIGN = """
module fixture_taps (
    input  wire       word_clk,
    input  wire       reset,
    input  wire       manual,
    input  wire [6:0] manual_tap,
    input  wire       move,
    output reg  [6:0] tap
);
    always @(posedge word_clk)
        if (reset)
            tap <= 7'd0;
        else if (manual)
            tap <= manual_tap;
        else if (move)
            tap <= tap + 7'd1;
endmodule

module fixture_receiver (
    input  wire        word_clk,
    input  wire        core_clk,
    input  wire        reset,
    input  wire        write_enable,
    input  wire [7:0]  write_data,
    input  wire        pop,
    input  wire        tap_manual,
    input  wire [6:0]  tap_value,
    input  wire [3:0]  tap_move,
    output wire        valid,
    output wire [7:0]  data,
    output reg  [7:0]  taken,
    output reg  [27:0] lane_taps
);
    async_fifo #(.WIDTH(8), .ADDR_BITS(4), .DISTRIBUTED(1)) u_fifo (
        .write_clk(word_clk), .write_reset(reset), .write_enable(write_enable), .write_data(write_data),
        .full(), .read_clk(core_clk), .read_reset(reset), .head_valid(valid), .head_data(data),
        .head_pop(pop));

    // Tap control
    (* async_reg = "true" *) reg [7:0] control_meta;
    (* async_reg = "true" *) reg [7:0] control_sync;
    reg [7:0] control_last;
    always @(posedge word_clk) begin
        control_meta <= {tap_manual, tap_value};
        control_sync <= control_meta;
        control_last <= control_sync;
        if (reset || control_sync == control_last)
            taken <= control_sync;
    end

    // Lane taps
    wire [27:0] lane_tap;
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            fixture_taps u_taps (
                .word_clk(word_clk), .reset(reset), .manual(taken[7]), .manual_tap(taken[6:0]),
                .move(tap_move[lane]), .tap(lane_tap[7*lane +: 7]));
        end
    endgenerate

    // Tap readback
    (* async_reg = "true" *) reg [27:0] tap_meta;
    (* async_reg = "true" *) reg [27:0] tap_sync;
    reg [27:0] tap_last;
    always @(posedge core_clk) begin
        tap_meta <= lane_tap;
        tap_sync <= tap_meta;
        tap_last <= tap_sync;
    end

    wire tap_still = (tap_sync == tap_last);
    always @(posedge core_clk)
        lane_taps <= (tap_sync & {28{tap_still}}) | (lane_taps & {28{!tap_still}});
endmodule

module fixture_registers (
    input  wire       core_clk,
    input  wire       write,
    input  wire [7:0] write_data,
    output reg        tap_manual_setting,
    output reg  [6:0] tap_setting
);
    always @(posedge core_clk)
        if (write)
            {tap_manual_setting, tap_setting} <= write_data;
endmodule

module crossing_fixture (
    input  wire        word_clk,
    input  wire        core_clk,
    input  wire        tx_word_clk,
    input  wire        reset,
    input  wire        write_enable,
    input  wire [7:0]  write_data,
    input  wire        pop,
    input  wire        slot_marker,
    input  wire        tap_write,
    input  wire [3:0]  tap_move,
    output wire        valid,
    output wire [7:0]  data,
    output wire [7:0]  tap_taken,
    output wire [27:0] lane_taps,
    output wire [7:0]  core_slot,
    output wire        core_slot_valid,
    output wire [5:0]  core_phase
);
    wire       tap_manual;
    wire [6:0] tap_value;
    fixture_registers u_registers (
        .core_clk(core_clk), .write(tap_write), .write_data(write_data), .tap_manual_setting(tap_manual),
        .tap_setting(tap_value));

    genvar link;
    generate
        for (link = 0; link < 1; link = link + 1) begin : g_receiver
            fixture_receiver u_receiver (
                .word_clk(word_clk), .core_clk(core_clk), .reset(reset), .write_enable(write_enable),
                .write_data(write_data), .pop(pop), .tap_manual(tap_manual), .tap_value(tap_value),
                .tap_move(tap_move), .valid(valid), .data(data), .taken(tap_taken), .lane_taps(lane_taps));
        end
    endgenerate

    slot_timing u_timing (
        .tx_word_clk(tx_word_clk), .tx_reset(reset), .marker_capture(slot_marker), .hold_request(1'b0),
        .tx_cycle(), .tx_slot(), .tx_slot_valid(), .tx_hold(), .phase_error(),
        .core_clk(core_clk), .core_reset(reset), .core_phase(core_phase), .core_slot(core_slot),
        .core_slot_valid(core_slot_valid));
endmodule
"""

CROSSING_FREQUENCY = "100"

# The fixture is routed with every clock at 100 MHz. The core and receive
# word clocks are timed at their own rates where a row's bound is the period
# of one of them.
CROSSING_LPF = """FREQUENCY PORT "core_clk" 70.14 MHZ;
FREQUENCY PORT "word_clk" 120.24 MHZ;
"""

# Two PLLs on one reference, the project's frame buffer between them and a
# word-to-bit transfer, under the instance names of the full design.
TRANSFER_DESIGN = """
module fixture_clocks (
    input  wire ref_clk,
    output wire core_clk,
    output wire tx_bit_clk,
    output wire tx_word_clk
);
    EHXPLLL #(
        .CLKI_DIV(4), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0)
    ) u_core_pll (
        .CLKI(ref_clk), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(core_clk), .LOCK());
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
    ) u_tx_pll (
        .CLKI(ref_clk), .CLKFB(tx_bit_clk), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_bit_clk), .CLKOS(tx_word_clk), .LOCK());
endmodule

module fixture_merger (
    input  wire         core_clk,
    input  wire         tx_word_clk,
    output wire [107:0] frame_data
);
    reg [8:0] write_address = 9'd0;
    reg [8:0] read_address = 9'd0;
    always @(posedge core_clk)
        write_address <= write_address + 9'd1;
    always @(posedge tx_word_clk)
        read_address <= read_address + 9'd3;

    genvar link;
    generate
        for (link = 0; link < 1; link = link + 1) begin : g_buffer
            merge_frame_buffer u_buffer (
                .write_clk(core_clk), .write_enable(1'b1), .write_address(write_address),
                .write_data({12{write_address}}), .read_clk(tx_word_clk), .read_address(read_address),
                .read_data(frame_data));
        end
    endgenerate
endmodule

module fixture_transmitter (
    input  wire       tx_word_clk,
    input  wire       tx_bit_clk,
    input  wire [7:0] frame_data,
    output reg  [1:0] lane_pair
);
    reg [7:0] lane_word;
    reg       word_phase = 1'b0;
    always @(posedge tx_word_clk) begin
        lane_word  <= frame_data;
        word_phase <= ~word_phase;
    end

    reg [7:0] gear_hold;
    reg       phase_sample;
    always @(posedge tx_bit_clk) begin
        phase_sample <= word_phase;
        gear_hold    <= phase_sample ? lane_word : {gear_hold[5:0], 2'b00};
        lane_pair    <= gear_hold[7:6];
    end
endmodule

module transfer_fixture (
    input  wire       ref_clk,
    output wire [1:0] lane_pair,
    output wire       frame_parity
);
    wire core_clk, tx_bit_clk, tx_word_clk;
    wire [107:0] frame_data;

    fixture_clocks u_clocks (.ref_clk(ref_clk), .core_clk(core_clk), .tx_bit_clk(tx_bit_clk),
                             .tx_word_clk(tx_word_clk));
    fixture_merger u_merger (.core_clk(core_clk), .tx_word_clk(tx_word_clk), .frame_data(frame_data));

    genvar link;
    generate
        for (link = 0; link < 1; link = link + 1) begin : g_transmitter
            fixture_transmitter u_transmitter (.tx_word_clk(tx_word_clk), .tx_bit_clk(tx_bit_clk),
                                               .frame_data(frame_data[7:0]), .lane_pair(lane_pair));
        end
    endgenerate

    assign frame_parity = ^frame_data[107:8];
endmodule
"""


# The project's spy unit between a core and an SRAM clock, fed from a pattern
# register and a read window, so that the rows of the registers read in the
# SRAM domain find it.
SPY_DESIGN = """
module fixture_read_window (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        address_write,
    input  wire        data_read,
    input  wire [31:0] write_data,
    output reg         sram_read_request,
    output reg  [18:0] sram_read_address
);
    reg auto_increment;
    always @(posedge core_clk) begin
        sram_read_request <= 1'b0;
        if (reset) begin
            sram_read_address <= 19'd0;
            auto_increment    <= 1'b0;
        end else if (address_write) begin
            sram_read_address <= write_data[18:0];
            auto_increment    <= write_data[31];
            sram_read_request <= 1'b1;
        end else if (data_read && auto_increment) begin
            sram_read_address <= sram_read_address + 19'd1;
            sram_read_request <= 1'b1;
        end
    end
endmodule

module spy_fixture (
    input  wire        core_clk,
    input  wire        sram_clk_int,
    input  wire        reset,
    input  wire        stream_in,
    input  wire        address_write,
    input  wire        data_read,
    output wire        sram_clk,
    output wire [18:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire        sram_cke_n,
    output wire [3:0]  sram_bw_n,
    output wire        read_parity,
    output wire [9:0]  spy_write_pointer
);
    reg [31:0] pattern = 32'h1;
    reg [7:0]  slot = 8'd0;
    reg [5:0]  position = 6'd0;
    always @(posedge core_clk) begin
        pattern  <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0] ^ stream_in};
        position <= position + 6'd1;
        if (position == 6'd63)
            slot <= slot + 8'd1;
    end

    wire        sram_read_request;
    wire [18:0] sram_read_address;
    fixture_read_window u_registers (
        .core_clk(core_clk), .reset(reset), .address_write(address_write), .data_read(data_read),
        .write_data(pattern), .sram_read_request(sram_read_request), .sram_read_address(sram_read_address));

    wire [35:0] read_data;
    wire        read_valid;
    spy_sram #(.VARIANT(0)) u_spy (
        .core_clk(core_clk), .core_reset(reset), .register_reset(reset),
        .spy_enable(1'b1), .spy_freeze(1'b0), .spy_frozen(), .spy_busy(),
        .spy_write_pointer(spy_write_pointer), .spy_event_written(),
        .spy_valid(1'b1), .spy_slot(slot), .spy_position(position), .spy_words({9{pattern}}),
        .spy_present(pattern[5:0]), .frame_write(pattern[7:6]), .frame_write_address(pattern[17:0]),
        .frame_write_data({7{pattern[30:0]}}), .sram_read_request(sram_read_request),
        .sram_read_address(sram_read_address), .sram_read_valid(read_valid), .sram_read_data(read_data),
        .sram_clk_int(sram_clk_int), .sram_reset(reset), .sram_clk(sram_clk), .sram_addr(sram_addr),
        .sram_dq(sram_dq), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n),
        .sram_adv_ld_n(sram_adv_ld_n), .sram_cke_n(sram_cke_n), .sram_bw_n(sram_bw_n));

    assign read_parity = ^read_data ^ read_valid;
endmodule
"""

# The clock output's ODDRX1F packs only beside a placed pin
SPY_LPF = """FREQUENCY PORT "core_clk" 70.14 MHZ;
FREQUENCY PORT "sram_clk_int" 100.20 MHZ;
LOCATE COMP "sram_clk" SITE "E11";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33;
"""


# -----------------------------------------------------------------------------
# Routed designs
# -----------------------------------------------------------------------------

def run_tool(command, folder):
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=TOOL_TIMEOUT)
    assert result.returncode == 0, "%s failed:\n%s" % (command[0], (result.stdout + result.stderr)[-3000:])


def route(folder, sources, top, extra):
    folder.mkdir(parents=True, exist_ok=True)
    run_tool(["yosys", "-q", "-p", "read_verilog -sv -I%s %s; synth_ecp5 -nowidelut -top %s -json synth.json"
              % (ROOT / "rtl", " ".join(str(source) for source in sources), top)], folder)
    run_tool(["nextpnr-ecp5"] + DEVICE + ["--json", "synth.json", "--placer", "static", "--seed", "1",
                                          "--write", "routed.json", "--sdf", "routed.sdf", "-l", "pnr.log", "-q"]
             + extra, folder)
    return folder


@pytest.fixture(scope="module")
def pll_run(tmp_path_factory):
    folder = tmp_path_factory.mktemp("pll_design")
    (folder / "design.v").write_text(PLL_DESIGN)
    (folder / "design.lpf").write_text(PLL_LPF)
    return route(folder, [folder / "design.v"], "pll_design",
                 ["--lpf", "design.lpf", "--lpf-allow-unconstrained"])


@pytest.fixture(scope="module")
def crossing_run(tmp_path_factory):
    folder = tmp_path_factory.mktemp("crossing_design")
    (folder / "design.v").write_text(CROSSING_DESIGN)
    (folder / "rates.lpf").write_text(CROSSING_LPF)
    sources = [ROOT / "rtl" / "async_fifo.v", ROOT / "rtl" / "slot_timing.v", folder / "design.v"]
    return route(folder, sources, "crossing_fixture", ["--out-of-context", "--freq", CROSSING_FREQUENCY])


@pytest.fixture(scope="module")
def transfer_run(tmp_path_factory):
    folder = tmp_path_factory.mktemp("transfer_design")
    (folder / "design.v").write_text(TRANSFER_DESIGN)
    (folder / "design.lpf").write_text(PLL_LPF)
    sources = [ROOT / "rtl" / "merge_frame_buffer.v", folder / "design.v"]
    return route(folder, sources, "transfer_fixture", ["--lpf", "design.lpf", "--lpf-allow-unconstrained"])


@pytest.fixture(scope="module")
def spy_run(tmp_path_factory):
    folder = tmp_path_factory.mktemp("spy_design")
    (folder / "design.v").write_text(SPY_DESIGN)
    (folder / "design.lpf").write_text(SPY_LPF)
    sources = [ROOT / "rtl" / "spy_sram.v", folder / "design.v"]
    return route(folder, sources, "spy_fixture", ["--lpf", "design.lpf", "--lpf-allow-unconstrained"])


def sta(folder, *options, netlist="routed.json", sdf="routed.sdf"):
    report = folder / "report.txt"
    if report.exists():
        report.unlink()
    command = [sys.executable, str(SCRIPT), "--netlist", str(folder / netlist), "--sdf", str(folder / sdf),
               "--out", str(report)] + list(options)
    result = subprocess.run(command, capture_output=True, text=True, timeout=TOOL_TIMEOUT)
    text = report.read_text() if report.exists() else ""
    return result.returncode, text, result.stdout


# -----------------------------------------------------------------------------
# Agreement with nextpnr
# -----------------------------------------------------------------------------

def test_worst_paths_agree_with_nextpnr(pll_run):
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), "--pnr-log", str(pll_run / "pnr.log"))
    assert code == 0, report
    assert "  0 mismatches" in report
    clocks = set(re.findall(r"Max frequency for clock\s+'([^']+)'", (pll_run / "pnr.log").read_text()))
    assert len(clocks) == 3
    for clock in clocks:
        assert re.search(r"^  %s \((posedge|negedge) -> (posedge|negedge)\): nextpnr .*: agrees" % re.escape(clock),
                         report, re.M), clock


def test_related_outputs_are_timed_with_assumed_skew(pll_run):
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"))
    assert code == 0, report
    assert re.search(r"posedge \$glbnet\$word_clk -> posedge \$glbnet\$bit_clk: \d+ endpoints, setup \+", report)
    assert "(relations 4.158 / 0.000 ns, 0.25 ns)" in report
    assert re.search(r"\$glbnet\$ref_clk\S* +-> posedge \$glbnet\$word_clk .*unrelated clocks, not timed", report)


def test_crossing_rows_of_the_fixture(crossing_run):
    code, report, _ = sta(crossing_run, "--default-frequency", CROSSING_FREQUENCY,
                          "--pnr-log", str(crossing_run / "pnr.log"),
                          "--crossing", "gray-*-0", "--crossing", "toggle-slot", "--crossing", "tap-*-0")
    assert code == 0, report
    assert "  0 mismatches" in report
    for row in ("gray-write-0", "gray-read-0", "toggle-slot", "tap-control-0", "tap-readback-0"):
        assert re.search(r"^%s +.* pass$" % row, report, re.M), report
    assert re.search(r"^  tap-control-0: 8 bits from u_registers\.", report, re.M), report


# The tap readback bound is one core cycle (14.257 ns) less the core clock's
# jitter, against 8.317 ns less jitter for the tap control on the word clock.
def test_tap_readback_row_of_the_fixture(crossing_run):
    code, report, _ = sta(crossing_run, "--lpf", str(crossing_run / "rates.lpf"),
                          "--default-frequency", CROSSING_FREQUENCY, "--crossing", "tap-*-0")
    assert code == 0, report
    assert re.search(r"^tap-readback-0 +tap readback skew to tap_meta +\d+\.\d+ +< +14\.057 .* pass$",
                     report, re.M), report
    assert re.search(r"^tap-control-0 +tap control skew to control_meta +\d+\.\d+ +< +8\.117 .* pass$",
                     report, re.M), report
    assert re.search(r"^  tap-readback-0: 28 bits from g_receiver\[0\]\.u_receiver\.g_lane\[0\]\.u_taps\."
                     r"tap_TRELLIS_FF_Q, .* \+ 0\.600 ns network skew, receive clock core_clk less 0\.200 ns jitter$",
                     report, re.M), report


def test_spy_rows_of_the_fixture(spy_run):
    code, report, _ = sta(spy_run, "--lpf", str(spy_run / "design.lpf"), "--pnr-log", str(spy_run / "pnr.log"),
                          "--crossing", "sram-*")
    assert code == 0, report
    assert "  0 mismatches" in report
    for row in ("sram-read", "sram-address", "sram-held"):
        assert re.search(r"^%s +.* pass$" % row, report, re.M), report
    assert re.search(r"^sram-address +sram_read_address path with setup +-?\d+\.\d+ +< +9\.480 ", report, re.M), report
    assert re.search(r"^  sram-address: worst u_registers\.sram_read_address_TRELLIS_FF_Q\S* -> "
                     r"u_spy\.item_read_address_TRELLIS_FF_Q\S*\.(DI|M); toggle u_spy\.read_toggle -> "
                     r"u_spy\.request_sync_0 -?\d+\.\d+ ns at the earliest; \$glbnet\$sram_clk_int\S* period less "
                     r"0\.500 ns uncertainty$", report, re.M), report
    assert re.search(r"^  sram-held: \d+ paths from write_pointer, event_count, event_stored, event_accepted, "
                     r"event_ranks, event_slot, event_start_seen, event_end_seen; .*sram_clk_int", report, re.M), report


# A register renamed in the netlist and the SDF alike is a register the row
# no longer finds.
@pytest.mark.parametrize("row, register", [("sram-held", "event_ranks"), ("sram-address", "item_read_address")])
def test_held_register_missing_fails(spy_run, row, register):
    for name in ("routed.json", "routed.sdf"):
        text = (spy_run / name).read_text()
        assert register in text
        (spy_run / ("renamed_" + name)).write_text(text.replace(register, "other_" + register))
    code, report, _ = sta(spy_run, "--lpf", str(spy_run / "design.lpf"), "--crossing", row,
                          netlist="renamed_routed.json", sdf="renamed_routed.sdf")
    assert code == 1, report
    assert re.search(r"^%s .*FAIL: no register matches u_spy\.%s$" % (row, register), report, re.M), report


# An SRAM clock with 1 ns more setup uncertainty than its period of 9.980 ns
# leaves the address path a bound of -1 ns. The path includes the routed
# clock latency at both ends, so it can itself be slightly negative.
def test_address_path_fails_beyond_sram_period(spy_run):
    options = uncertainty_table(spy_run, "sram_jitter.txt", {("source", "pin"): 10.98})
    code, report, _ = sta(spy_run, "--lpf", str(spy_run / "design.lpf"), "--crossing", "sram-address", *options)
    assert code == 1, report
    assert re.search(r"^sram-address +sram_read_address path with setup +-?\d+\.\d+ +< +-1\.000 .* FAIL$",
                     report, re.M), report
    assert re.search(r"^  sram-address: .*sram_clk_int\S* period less 10\.980 ns uncertainty$", report, re.M), report


def test_frame_buffer_and_transmitter_rows(transfer_run):
    code, report, _ = sta(transfer_run, "--lpf", str(transfer_run / "design.lpf"),
                          "--pnr-log", str(transfer_run / "pnr.log"),
                          "--crossing", "frame-buffer-0", "--crossing", "transfer-tx-0")
    assert code == 0, report
    assert "  0 mismatches" in report
    assert re.search(r"^frame-buffer-0 +write-to-read time .* >= +14\.257 .* pass$", report, re.M), report
    assert re.search(r"^transfer-tx-0 +data path \+ setup \+ uncertainty .* < +4\.158 .* pass$", report, re.M), report


# -----------------------------------------------------------------------------
# Clock uncertainty
# -----------------------------------------------------------------------------

# Clocks of the PLL design that reach registers. The bit and word clocks
# come from the PLL and the reference from its pin, all three on global
# networks.
BIT_CLOCK = "$glbnet$bit_clk"
REFERENCE_CLOCK = "$glbnet$ref_clk$TRELLIS_IO_IN"
PLL_CLOCKS = [BIT_CLOCK, REFERENCE_CLOCK, "$glbnet$word_clk"]
TERMS = [("source", "pll"), ("source", "pin"), ("source", "oscillator"), ("source", "default"),
         ("network", "primary"), ("network", "edge"), ("network", "fabric"), ("network", "port"),
         ("hold", "primary"), ("hold", "edge"), ("hold", "fabric"), ("hold", "port"),
         ("span", "branch"), ("span", "column"), ("span", "row"),
         ("offset", "pll-outputs"), ("offset", "pll-pair")]
SPAN = {("span", "branch"): 14, ("span", "column"): 68, ("span", "row"): 47}
MARGIN = 0.1


def uncertainty_table(folder, name, figures=None, drop=(), extra=""):
    """Every term at zero unless given, the span as stated, as a table file named by --uncertainty."""
    figures = {**SPAN, **(figures or {})}
    lines = ["# term  name  ns  basis"]
    for term in TERMS:
        if term not in drop:
            lines.append("%s %s %.3f test figure" % (term[0], term[1], figures.get(term, 0.0)))
    path = folder / name
    path.write_text("\n".join(lines) + "\n" + extra)
    return ["--uncertainty", str(path)]


def clock_rows(report):
    """Setup and hold uncertainty, worst slack and failing count of every clock."""
    table = report.split("Setup and hold by capture clock", 1)[1].split("\n\n", 1)[0]
    rows = {}
    for line in table.splitlines()[3:]:
        fields = line.split()
        rows[fields[0]] = {"setup_uncertainty": float(fields[2]), "hold_uncertainty": float(fields[3]),
                           "setup": float(fields[5]), "setup_failing": int(fields[6]),
                           "hold": float(fields[8]), "hold_failing": int(fields[9]),
                           "near_hold_uncertainty": float(fields[10])}
    return rows


def zero_run(pll_run):
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"),
                          *uncertainty_table(pll_run, "zero_uncertainty.txt"))
    assert code == 0, report
    rows = clock_rows(report)
    assert sorted(rows) == PLL_CLOCKS
    return rows


# The stated table gives a PLL or pin clock on a global network 0.50 ns of
# setup and 0.30 ns of hold uncertainty, 0.10 ns for a near pair (flow/README.rst
# section 6.1). The reference clock keeps more than 0.40 ns of hold slack
# without uncertainty, so its checks are not taken apart and lose 0.30 ns.
def test_stated_uncertainty_applies_to_every_clock(pll_run):
    plain = zero_run(pll_run)
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"))
    assert code == 0, report
    rows = clock_rows(report)
    for net in PLL_CLOCKS:
        assert (rows[net]["setup_uncertainty"], rows[net]["hold_uncertainty"],
                rows[net]["near_hold_uncertainty"]) == (0.5, 0.3, 0.1), (net, rows[net])
    assert abs(rows[BIT_CLOCK]["setup"] - (plain[BIT_CLOCK]["setup"] - 0.5)) < 0.002
    assert plain[REFERENCE_CLOCK]["hold"] > 0.4, plain
    assert abs(rows[REFERENCE_CLOCK]["hold"] - (plain[REFERENCE_CLOCK]["hold"] - 0.3)) < 0.002


# The worst setup path of the bit clock keeps slack S without uncertainty.
# A PLL jitter of S - 0.1 ns leaves it met, one of S + 0.1 ns must fail it.
def test_uncertainty_decides_setup(pll_run):
    slack = zero_run(pll_run)[BIT_CLOCK]["setup"]
    assert slack > 2 * MARGIN, slack
    for extra in (-MARGIN, MARGIN):
        options = uncertainty_table(pll_run, "setup_uncertainty.txt", {("source", "pll"): slack + extra})
        code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), *options)
        row = clock_rows(report)[BIT_CLOCK]
        assert abs(row["setup"] + extra) < 0.002, (extra, row)
        if extra > 0:
            assert code == 1 and row["setup_failing"] > 0, report
            assert re.search(r"\d+ setup and \d+ hold endpoints failing: FAIL", report), report
        else:
            assert code == 0 and row["setup_failing"] == 0, report


# Hold takes the skew of the network, the same near and far here. The
# reference clock keeps hold slack H without uncertainty; a skew of H - 0.1 ns
# leaves every check met, one of H + 0.1 ns must fail its hold.
def test_uncertainty_decides_hold(pll_run):
    plain = zero_run(pll_run)
    slack = plain[REFERENCE_CLOCK]["hold"]
    assert slack > 2 * MARGIN, plain
    for extra in (-MARGIN, MARGIN):
        options = uncertainty_table(pll_run, "hold_uncertainty.txt", {("hold", "primary"): slack + extra,
                                                                      ("network", "primary"): slack + extra})
        code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), *options)
        row = clock_rows(report)[REFERENCE_CLOCK]
        assert abs(row["hold"] + extra) < 0.002, (extra, row)
        if extra > 0:
            assert code == 1 and row["hold_failing"] > 0, report
        else:
            assert code == 0 and row["hold_failing"] == 0, report


def worst_pairs(report):
    """Slack, figure, launch and capture cell, span and launch clock of every listed hold pair."""
    pattern = re.compile(r"^  ([-+]\d+\.\d+) ns at (\d+\.\d+) ns: (\S+)\.\w+ X\d+/Y\d+ -> (\S+)\.\w+ X\d+/Y\d+, "
                         r"span (\d+), from posedge (\S+)$", re.M)
    return [(float(match[0]), float(match[1]), match[2], match[3], int(match[4]), match[5])
            for match in pattern.findall(report.split("Worst hold pairs", 1)[1])]


def move_cell(folder, cell, bel, name):
    netlist = json.loads((folder / "routed.json").read_text())
    attributes = next(iter(netlist["modules"].values()))["cells"][cell]["attributes"]
    if bel is None:
        del attributes["NEXTPNR_BEL"]
    else:
        attributes["NEXTPNR_BEL"] = bel
    (folder / name).write_text(json.dumps(netlist))
    return name


# Near pairs take the local hold skew and far pairs the network skew. With no
# local skew and a network skew 0.1 ns above the slack S of the reference
# clock's worst pair of two registers, that pair passes where it is placed and
# must fail once its capture register is placed 58 + 43 tiles away.
def test_hold_span_decides_figure(pll_run):
    wide = uncertainty_table(pll_run, "span_wide.txt", {("network", "primary"): 2.0})
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), "--paths", "200", *wide)
    pairs = [pair for pair in worst_pairs(report) if pair[5] == REFERENCE_CLOCK and pair[2] != pair[3]]
    assert pairs, report
    slack, figure, _, capture, span, _ = min(pairs)
    assert figure == 0.0 and span <= 14, pairs
    options = uncertainty_table(pll_run, "span_edge.txt", {("network", "primary"): slack + MARGIN})
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), "--paths", "200", *options)
    assert clock_rows(report)[REFERENCE_CLOCK]["hold_failing"] == 0, report
    moved = move_cell(pll_run, capture, "X120/Y90/SLICEA.FF0", "moved.json")
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), "--paths", "200", *options, netlist=moved)
    assert code == 1, report
    assert clock_rows(report)[REFERENCE_CLOCK]["hold_failing"] > 0, report
    far = [pair for pair in worst_pairs(report) if pair[3] == capture and pair[4] > 14]
    assert far and all(abs(pair[1] - (slack + MARGIN)) < 0.001 and pair[0] < 0 for pair in far), far


def test_hold_register_without_placement_fails(pll_run):
    wide = uncertainty_table(pll_run, "span_wide.txt", {("network", "primary"): 2.0})
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), *wide)
    capture = worst_pairs(report)[0][3]
    unplaced = move_cell(pll_run, capture, None, "unplaced.json")
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), *wide, netlist=unplaced)
    assert code == 1, report
    assert re.search(r"ERROR hold path (launch|capture) register %s has no placement" % re.escape(capture),
                     report), report


def test_near_figure_above_far_fails(pll_run):
    options = uncertainty_table(pll_run, "near_above_far.txt", {("hold", "primary"): 0.3,
                                                                 ("network", "primary"): 0.1})
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), *options)
    assert code == 1, report
    assert "hold primary (0.300 ns) exceeds network primary (0.100 ns)" in report, report


def test_clock_without_figure_fails(pll_run):
    options = uncertainty_table(pll_run, "no_primary.txt", drop=[("network", "primary")])
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), *options)
    assert code == 1, report
    assert "has no network primary" in report, report
    assert not re.search(r"endpoints failing: PASS", report), report


@pytest.mark.parametrize("line, message", [("network primary 0.30 a second figure\n", "given twice"),
                                           ("network primary about 0.3 assumed\n", "not a figure in ns"),
                                           ("source pll 0.20\n", "unparsed line")],
                         ids=["twice", "not_a_number", "no_basis"])
def test_bad_uncertainty_line_fails(pll_run, line, message):
    options = uncertainty_table(pll_run, "bad_line.txt", extra=line)
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), *options)
    assert code == 1, report
    assert message in report, report


# -----------------------------------------------------------------------------
# Checks that must fail
# -----------------------------------------------------------------------------

def test_setup_failure_fails(pll_run, tmp_path):
    fast = tmp_path / "fast.lpf"
    fast.write_text('FREQUENCY PORT "ref_clk" 160.32 MHZ;\n')
    code, report, _ = sta(pll_run, "--lpf", str(fast))
    assert code == 1
    assert re.search(r"setup and \d+ hold endpoints failing: FAIL", report)


def test_unparsed_sdf_line_fails(pll_run):
    text = (pll_run / "routed.sdf").read_text()
    (pll_run / "garbled.sdf").write_text(text.replace("(IOPATH ", "(IOPATH_X ", 1))
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), sdf="garbled.sdf")
    assert code == 1
    assert "unparsed line" in report


def test_missing_interconnect_section_fails(pll_run):
    lines = (pll_run / "routed.sdf").read_text().splitlines(True)
    kept = [line for line in lines if "(INTERCONNECT " not in line]
    assert len(kept) < len(lines)
    (pll_run / "no_interconnect.sdf").write_text("".join(kept))
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), sdf="no_interconnect.sdf")
    assert code == 1
    assert "no INTERCONNECT delay" in report


def test_truncated_sdf_fails(pll_run):
    text = (pll_run / "routed.sdf").read_text()
    (pll_run / "truncated.sdf").write_text(text[:len(text) // 2].rsplit("\n", 1)[0] + "\n")
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), sdf="truncated.sdf")
    assert code == 1
    assert "ERROR" in report


def test_missing_netlist_fails(pll_run):
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), netlist="absent.json")
    assert code == 1
    assert "cannot read netlist" in report


def test_clock_without_frequency_fails(pll_run, tmp_path):
    empty = tmp_path / "empty.lpf"
    empty.write_text("# no clock constraint\n")
    code, report, _ = sta(pll_run, "--lpf", str(empty))
    assert code == 1
    assert "have no frequency" in report


def test_log_disagreement_fails(pll_run):
    log = (pll_run / "pnr.log").read_text()
    edited, count = re.subn(r"^(Info:\s+setup\s+\S+\s+)(\d+\.\d+)", lambda match: match.group(1) + "%.2f" % (
        float(match.group(2)) + 0.5), log, flags=re.M)
    assert count
    (pll_run / "edited.log").write_text(edited)
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), "--pnr-log", str(pll_run / "edited.log"))
    assert code == 1
    assert "MISMATCH (delay differs)" in report


def test_wrong_clock_source_map_fails(pll_run, tmp_path):
    sources = tmp_path / "clock_sources.json"
    sources.write_text(json.dumps({"$glbnet$word_clk": "u_other_pll"}))
    code, report, _ = sta(pll_run, "--lpf", str(pll_run / "design.lpf"), "--clock-sources", str(sources))
    assert code == 1
    assert "clock source map puts net" in report


def test_missing_crossing_flops_fail(crossing_run):
    code, report, _ = sta(crossing_run, "--default-frequency", CROSSING_FREQUENCY, "--crossings")
    assert code == 1
    assert re.search(r"^gray-write-1 .*FAIL: no register matches g_receiver\[1\]", report, re.M), report
    assert re.search(r"^tap-control-1 .*FAIL: no register matches g_receiver\[1\]\.u_receiver\.control_meta$",
                     report, re.M), report
    assert re.search(r"^tap-readback-1 .*FAIL: no register matches g_receiver\[1\]\.u_receiver\.tap_meta$",
                     report, re.M), report
    assert re.search(r"^sram-address .*FAIL: no register matches u_registers\.sram_read_address$", report, re.M), report
    assert re.search(r"^sram-held .*FAIL: no register matches u_spy\.sram_addr$", report, re.M), report
    assert re.search(r"^frame-buffer-0 .*FAIL: no block RAM matches", report, re.M), report
    assert re.search(r"^transfer-link-1 .*FAIL: no PLL named", report, re.M), report


def test_unknown_crossing_row_fails(crossing_run):
    code, report, _ = sta(crossing_run, "--default-frequency", CROSSING_FREQUENCY, "--crossing", "gray-sideways-*")
    assert code == 1
    assert "matches no row" in report


# A network skew of 5 ns on both port clocks spreads the tap control bits
# beyond one word cycle of 10 ns.
def test_tap_control_fails_with_large_skew(crossing_run):
    options = uncertainty_table(crossing_run, "port_skew.txt", {("network", "port"): 5.0})
    code, report, _ = sta(crossing_run, "--default-frequency", CROSSING_FREQUENCY, "--crossing", "tap-control-0",
                          *options)
    assert code == 1, report
    assert re.search(r"^tap-control-0 +tap control skew to control_meta +1\d\.\d+ +< +10\.000 .* FAIL$",
                     report, re.M), report


# At the core clock's own rate a network skew of 7.5 ns on both port clocks
# spreads the tap readback bits beyond one core cycle of 14.257 ns.
def test_tap_readback_fails_with_large_skew(crossing_run):
    options = uncertainty_table(crossing_run, "port_skew_readback.txt", {("network", "port"): 7.5})
    code, report, _ = sta(crossing_run, "--lpf", str(crossing_run / "rates.lpf"),
                          "--default-frequency", CROSSING_FREQUENCY, "--crossing", "tap-readback-0", *options)
    assert code == 1, report
    assert re.search(r"^tap-readback-0 +tap readback skew to tap_meta +1\d\.\d+ +< +14\.257 .* FAIL$",
                     report, re.M), report


def sdf_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# One tap_meta flop renamed in the netlist and the SDF leaves the link 27.
def test_tap_readback_short_of_bits_fails(crossing_run):
    netlist = json.loads((crossing_run / "routed.json").read_text())
    module = next(iter(netlist["modules"].values()))
    old = "g_receiver[0].u_receiver.tap_meta_TRELLIS_FF_Q"
    new = "g_receiver[0].u_receiver.tap_spare_TRELLIS_FF_Q"
    cell = module["cells"].pop(old)
    module["cells"][new] = cell
    module["netnames"] = {"g_receiver[0].u_receiver.tap_spare": {"bits": cell["connections"]["Q"], "hide_name": 0},
                          **module["netnames"]}
    (crossing_run / "short_taps.json").write_text(json.dumps(netlist))
    sdf, count = re.subn(re.escape(sdf_name(old)) + r"(?=[/)\s])", lambda match: sdf_name(new),
                         (crossing_run / "routed.sdf").read_text())
    assert count, "no SDF entry for " + old
    (crossing_run / "short_taps.sdf").write_text(sdf)
    code, report, _ = sta(crossing_run, "--default-frequency", CROSSING_FREQUENCY, "--crossing", "tap-readback-0",
                          netlist="short_taps.json", sdf="short_taps.sdf")
    assert code == 1, report
    assert re.search(r"^tap-readback-0 .*FAIL: 27 flops match g_receiver\[0\]\.u_receiver\.tap_meta, against 28$",
                     report, re.M), report


def test_crossing_rows_fail_with_large_skews(transfer_run):
    code, report, _ = sta(transfer_run, "--lpf", str(transfer_run / "design.lpf"),
                          "--pll-pair-skew", "12", "--pll-output-skew", "4",
                          "--crossing", "frame-buffer-0", "--crossing", "transfer-tx-0")
    assert code == 1
    assert re.search(r"^frame-buffer-0 .* FAIL$", report, re.M), report
    assert re.search(r"^transfer-tx-0 .* FAIL", report, re.M), report
