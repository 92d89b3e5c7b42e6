# =============================================================================
# test_bend_window.py : unit testbench of the bend lookup and column gate
# =============================================================================

import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "unit_bend_window"
SOURCES = ["tb/unit/bend_window_tb.v", "rtl/bend_window.v", "rtl/ht_column.v", "rtl/ht_bin_ram.v",
           "tb/primitives/pdpw16kd.v", "tb/primitives/trellis_dpr16x4.v"]
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


@pytest.mark.parametrize("variant", [0, 1])
def test_bend_window_unit(variant):
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / f"bend_window_{variant}.vvp"
    build = subprocess.run(["iverilog", "-g2012", f"-Pbend_window_tb.VARIANT={variant}", "-Irtl",
                            "-s", "bend_window_tb", "-o", str(binary)] + SOURCES,
                           cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert build.returncode == 0, build.stderr[-3000:]
    run = subprocess.run(["vvp", "-n", str(binary)], cwd=ROOT, capture_output=True, text=True,
                         timeout=600)
    found = SUMMARY.findall(run.stdout)
    assert found, "no 'N passed, M failed' line:\n" + run.stdout[-3000:]
    passed, failed = (int(number) for number in found[-1])
    assert failed == 0 and passed > 0, run.stdout[-3000:]
