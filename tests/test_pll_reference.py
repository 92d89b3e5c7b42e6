# =============================================================================
# test_pll_reference.py : PLL LR reference route in a routed probe design
# =============================================================================

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PROBE = ROOT / "tests" / "pll_probe"
TIMEOUT = 900


def route_probe(folder, board_clocks):
    """Synthesize and route the probe with the flow's post-route checks."""
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "pll_probe.json"
    environment = dict(os.environ, TMPDIR="/tmp")
    synthesis = subprocess.run(
        ["yosys", "-q", "-p", "read_verilog -sv %s %s; synth_ecp5 -top pll_probe -json %s"
         % (board_clocks, PROBE / "pll_probe.v", netlist)],
        capture_output=True, text=True, timeout=TIMEOUT, env=environment)
    assert synthesis.returncode == 0, synthesis.stderr[-3000:]

    log = folder / "pnr.log"
    result = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", str(netlist),
         "--lpf", str(PROBE / "pll_probe.lpf"), "--post-route", str(ROOT / "flow" / "post_route_checks.py"),
         "--seed", "1", "-q", "-l", str(log)],
        capture_output=True, text=True, timeout=TIMEOUT, cwd=folder)
    return result.returncode, (log.read_text() if log.exists() else "") + result.stdout + result.stderr


def test_tx_pll_reference_on_dedicated_path(tmp_path):
    code, output = route_probe(tmp_path, ROOT / "rtl" / "board_clocks.v")
    assert code == 0, output[-3000:]
    found = re.search(r"u_clocks\.u_tx_pll CLKI from (\S+) over (\d+) dedicated wires", output)
    assert found, output[-3000:]
    assert found.group(1) == "X126/Y92/JPADDIC_PIO"


def test_fabric_reference_fails(tmp_path):
    source = (ROOT / "rtl" / "board_clocks.v").read_text()
    wrong = re.sub(r"(\) u_tx_pll \(\s*\.CLKI\s*)\(bunch_clk_tx\)", r"\1(bunch_clk)", source)
    assert wrong != source
    planted = tmp_path / "board_clocks.v"
    planted.write_text(wrong)
    code, output = route_probe(tmp_path / "route", planted)
    assert code != 0
    assert "u_clocks.u_tx_pll: CLKI is driven by" in output, output[-3000:]
