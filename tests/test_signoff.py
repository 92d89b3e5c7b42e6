# =============================================================================
# test_signoff.py : sign-off target and tables with stand-in tools
# =============================================================================

import json
import subprocess
import sys

import pytest

from flow_fixtures import ROOT, UNCERTAIN_SETUP, Flow


@pytest.fixture
def flow(tmp_path):
    return Flow(tmp_path)


def signoff(flow, plan, **settings):
    flow.environment["STUB_PLAN"] = json.dumps(plan)
    return flow.make("signoff", timeout=300, PNR_TIMEOUT=3, **settings)


def test_signoff_needs_the_static_timing_script(flow):
    result = flow.make("signoff", ROUTED_STA_SCRIPT=flow.folder / "missing.py")
    assert result.returncode != 0
    assert "missing.py not found" in result.stdout
    assert flow.calls_of("nextpnr") == [] and flow.calls_of("yosys") == []


def test_committed_seed_and_one_other_sign_off(flow):
    result = signoff(flow, {"1": "setup", "2": "hang"}, COMMITTED_SEED_B="6", SIGNOFF_SEEDS_B="6 1 2")
    assert result.returncode != 0
    table_a = (flow.build / "signoff_A.txt").read_text()
    table_b = (flow.build / "signoff_B.txt").read_text()
    assert table_a.splitlines()[-1] == "signoff A: pass (committed seed pass, other seeds passing: 4)"
    assert table_b.splitlines()[-1] == "signoff B: FAIL (committed seed pass, other seeds passing: none)"

    # Every run went side by side and the stalled ones ended as rows
    assert len(flow.calls_of("nextpnr seed")) == 7
    assert "Place and route: timed out after 3 s" in table_a
    assert "2      timed out  -      -      -          FAIL" in table_b
    assert "Seed 1: FAIL, setup missed on core_clk" in table_a
    core = next(line for line in table_a.splitlines() if line.startswith("core_clk "))
    assert core.split()[1:8] == ["70.14", "72.31", "0.50", "0.30", "+0.42", "+0.08", "pass"]
    assert "routed crossing checks: exit 0" in table_a
    assert "budget" not in table_a and "4.16 ns, pass" in table_a


def test_no_routed_figure_is_no_sign_off(flow):
    flow.environment["STUB_STA"] = "nohold"
    result = signoff(flow, {}, COMMITTED_SEED_B="6", SIGNOFF_SEEDS_A="5 1", SIGNOFF_SEEDS_B="6 1")
    assert result.returncode != 0
    table = (flow.build / "signoff_A.txt").read_text()
    core = next(line for line in table.splitlines() if line.startswith("core_clk "))
    assert core.split()[3:] == ["-", "-", "none", "none", "FAIL", "(no", "routed", "figure)"], core
    assert table.splitlines()[-1].startswith("signoff A: FAIL")


# nextpnr meets the core clock by 0.43 ns, and the routed timing misses it
# by 0.05 ns after 0.50 ns of uncertainty. The table shows that margin with
# the uncertainty, and the seed fails.
def test_margin_with_uncertainty_decides(flow):
    flow.environment["STUB_STA"] = "uncertain"
    result = signoff(flow, {}, COMMITTED_SEED_B="6", SIGNOFF_SEEDS_A="5 1", SIGNOFF_SEEDS_B="6 1")
    assert result.returncode != 0
    table = (flow.build / "signoff_A.txt").read_text()
    core = next(line for line in table.splitlines() if line.startswith("core_clk "))
    assert core.split()[3:6] == ["0.50", "0.30", "%+.2f" % UNCERTAIN_SETUP], core
    assert "FAIL (setup)" in core, core
    tx = next(line for line in table.splitlines() if line.startswith("tx_word_clk "))
    assert "+0.42" in tx.split() and tx.rstrip().endswith("pass"), tx
    assert "Seed 5: FAIL" in table
    assert table.splitlines()[-1].startswith("signoff A: FAIL")


def test_unreadable_routed_row_fails(flow):
    flow.environment["STUB_STA"] = "garbled"
    result = signoff(flow, {}, COMMITTED_SEED_B="6", SIGNOFF_SEEDS_A="5 1", SIGNOFF_SEEDS_B="6 1")
    assert result.returncode != 0
    table = (flow.build / "signoff_A.txt").read_text()
    assert "unparsed line in the routed timing table: $glbnet$core_clk" in table
    assert "Seed 5: FAIL" in table


def test_table_needs_the_committed_seed(tmp_path):
    command = [sys.executable, str(ROOT / "flow" / "signoff.py"), "--variant", "A", "--folder", str(tmp_path),
               "--committed", "5", "--seeds", "1", "2", "--timeout", "10800", "--out", str(tmp_path / "t.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "committed seed 5 is not among" in result.stderr
