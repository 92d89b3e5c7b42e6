# =============================================================================
# test_control_sets.py : receiver flops that must share the plain clock set
# =============================================================================

# HeAP's legaliser found no slice for FF-only cells with a clock enable and a
# set/reset of their own (README known issue 2). The receiver's tap copy and
# the other receiver registers of that kind (lock position, hit tap, best
# high tap, manual tap controls, stub count) and the tap movers' direction
# flops are therefore written without either, with the hold in a LUT before
# each flop. Synthesis may turn such logic back into
# an enable, so the receiver is synthesized alone and its flops are checked.

import json
import subprocess

import pytest

from flow_fixtures import ROOT

RECEIVER_SOURCES = ["link_receiver.v", "rx_capture.v", "rx_lane.v", "rx_tap_control.v",
                    "rx_frame.v", "async_fifo.v", "reset_sync.v", "crc16.v"]

# Net name of each register and the number of flops it must have
PLAIN_REGISTERS = {
    "lane_taps": 28,
    "g_lane[0].u_taps.direction": 1,
    "g_lane[1].u_taps.direction": 1,
    "g_lane[2].u_taps.direction": 1,
    "g_lane[3].u_taps.direction": 1,
    "manual": 1,
    "manual_tap": 7,
    "u_frame.stub_count": 6,
}
for lane in range(4):
    PLAIN_REGISTERS[f"g_lane[{lane}].u_lane.lock_position"] = 7
    PLAIN_REGISTERS[f"g_lane[{lane}].u_taps.hit_tap"] = 7
    PLAIN_REGISTERS[f"g_lane[{lane}].u_taps.best_high"] = 7


def synthesize(tmp_path, sources, top):
    netlist = tmp_path / f"{top}.json"
    script = (f"read_verilog -sv -I{ROOT / 'rtl'} {' '.join(str(s) for s in sources)}; "
              f"synth_ecp5 -nowidelut -top {top}; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            cwd=ROOT, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    return json.loads(netlist.read_text())["modules"][top]


def flop_problems(module, registers):
    """Flops of the named registers with an enable, a set/reset or no LUT before D."""
    drivers = {}
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell["type"]
    problems = []
    for name, width in registers.items():
        bits = module["netnames"][name]["bits"]
        flops = [cell for cell in module["cells"].values()
                 if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in bits]
        if len(flops) != width:
            problems.append(f"{name}: {len(flops)} flops, expected {width}")
        for cell in flops:
            connections = cell["connections"]
            if "CE" in connections and connections["CE"] != ["1"]:
                problems.append(f"{name}: clock enable")
            if connections.get("LSR", ["0"]) != ["0"]:
                problems.append(f"{name}: set/reset")
            if drivers.get(connections["DI"][0]) != "LUT4":
                problems.append(f"{name}: D not driven by a LUT")
    return problems


def test_receiver_status_flops_plain(tmp_path):
    module = synthesize(tmp_path, [ROOT / "rtl" / name for name in RECEIVER_SOURCES],
                        "link_receiver")
    problems = flop_problems(module, PLAIN_REGISTERS)
    assert not problems, "\n".join(problems)


# The check must see an enable and a synchronous reset written the usual way
def test_check_finds_enable_and_reset(tmp_path):
    source = tmp_path / "held.v"
    source.write_text(
        "module held (input wire clk, input wire reset, input wire [3:0] a,\n"
        "             input wire [3:0] b, output reg [3:0] q);\n"
        "    always @(posedge clk)\n"
        "        if (reset) q <= 4'd0;\n"
        "        else if (a == b) q <= a;\n"
        "endmodule\n")
    module = synthesize(tmp_path, [source], "held")
    problems = flop_problems(module, {"q": 4})
    assert any("clock enable" in p for p in problems)
    assert any("set/reset" in p for p in problems)
    assert any("not driven by a LUT" in p for p in problems)
