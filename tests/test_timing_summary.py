# =============================================================================
# test_timing_summary.py : timing summary on passing, failing and bad logs
# =============================================================================

import json

from flow_fixtures import MET_CLOCKS, nextpnr_log, timing_summary, with_core, write_run

FAILED, UNREADABLE, HOLD_UNKNOWN = 1, 2, 3


def row(output, clock):
    return next(line.split() for line in output.splitlines() if line.startswith(clock + " "))


# -----------------------------------------------------------------------------
# Readable runs
# -----------------------------------------------------------------------------

def test_met_run_leaves_hold_open(tmp_path):
    report, log, sources = write_run(tmp_path, nextpnr_log())
    result = timing_summary(report, log, "--clock-sources", sources)
    assert result.returncode == HOLD_UNKNOWN, result.stdout
    assert "setup met, hold not established (no figure on 5 clocks)" in result.stdout
    assert row(result.stdout, "core_clk")[4:7] == ["pass", "no", "figure"]


def test_setup_miss_is_a_fail_row(tmp_path):
    clocks = with_core(55.62)
    report, log, sources = write_run(tmp_path, nextpnr_log(clocks), clocks)
    summary_json = tmp_path / "timing.json"
    result = timing_summary(report, log, "--clock-sources", sources, "--json", summary_json)
    assert result.returncode == FAILED, result.stdout
    assert row(result.stdout, "core_clk")[:5] == ["core_clk", "70.14", "55.62", "-3.72", "FAIL"]
    assert "FAIL: setup missed on core_clk" in result.stdout.splitlines()[-1]
    core = next(clock for clock in json.loads(summary_json.read_text())["clocks"] if clock["clock"] == "core_clk")
    assert abs(core["setup_slack_ns"] - (1000 / 70.14 - 1000 / 55.62)) < 1e-6
    assert core["hold"] == "no figure"


def test_hold_violation_fails_its_clock(tmp_path):
    report, log, sources = write_run(tmp_path, nextpnr_log(hold=["$glbnet$sram_clk_int"] * 2))
    result = timing_summary(report, log, "--clock-sources", sources)
    assert result.returncode == FAILED, result.stdout
    assert row(result.stdout, "sram_clk_int")[5] == "FAIL"
    assert row(result.stdout, "core_clk")[5:7] == ["no", "figure"]
    assert "2 hold violations" in result.stdout.splitlines()[-1]


def test_ten_listed_hold_violations_of_many(tmp_path):
    report, log, sources = write_run(tmp_path, nextpnr_log(hold=["$glbnet$core_clk"] * 10, hold_count=37))
    result = timing_summary(report, log)
    assert result.returncode == FAILED, result.stdout
    assert "37 hold violations" in result.stdout.splitlines()[-1]


def test_same_pll_transfer_over_budget_fails(tmp_path):
    transfers = [("posedge $glbnet$tx_word_clk", "posedge tx_bit_clk", 4.31)]
    report, log, sources = write_run(tmp_path, nextpnr_log(transfers=transfers))
    result = timing_summary(report, log, "--clock-sources", sources)
    assert result.returncode == FAILED
    assert "budget 4.16 ns, FAIL" in result.stdout


def test_clock_without_constraint_fails(tmp_path):
    clocks = dict(MET_CLOCKS, unnamed_clk=(300.0, 12.0))
    report, log, sources = write_run(tmp_path, nextpnr_log(clocks), clocks)
    result = timing_summary(report, log)
    assert result.returncode == FAILED
    assert "no constraint on unnamed_clk" in result.stdout


def test_out_of_context_target_counts_as_constraint(tmp_path):
    clocks = {"clk": (101.5, 93.0)}
    report, log, sources = write_run(tmp_path, nextpnr_log(clocks, transfers=[]), clocks)
    result = timing_summary(report, log, "--target-mhz", "93")
    assert result.returncode == HOLD_UNKNOWN, result.stdout
    assert row(result.stdout, "clk")[-1] == "--freq"


# -----------------------------------------------------------------------------
# Bad logs must be unreadable, never a pass
# -----------------------------------------------------------------------------

def test_other_error_line_is_unreadable(tmp_path):
    text = nextpnr_log(with_core(55.62), other_errors=[
        "ERROR: Error occurred while executing Python script flow/post_route_checks.py"], finished=False)
    report, log, sources = write_run(tmp_path, text, with_core(55.62))
    result = timing_summary(report, log)
    assert result.returncode == UNREADABLE
    assert "does not end normally" in result.stdout


def test_error_besides_timing_failure_is_unreadable(tmp_path):
    text = nextpnr_log(with_core(55.62), other_errors=["ERROR: Unable to find legal placement for cell 'x'"])
    report, log, sources = write_run(tmp_path, text, with_core(55.62))
    result = timing_summary(report, log, "--json", tmp_path / "timing.json")
    assert result.returncode == UNREADABLE
    assert "an error other than a timing failure" in result.stdout
    assert json.loads((tmp_path / "timing.json").read_text())["result"] == "unreadable"


def test_error_count_must_match(tmp_path):
    report, log, sources = write_run(tmp_path, nextpnr_log(with_core(55.62), error_count=2), with_core(55.62))
    result = timing_summary(report, log)
    assert result.returncode == UNREADABLE
    assert "counts 2 errors" in result.stdout


def test_error_for_a_passing_clock_is_unreadable(tmp_path):
    text = nextpnr_log().replace("Info: Max frequency for clock  ", "ERROR: Max frequency for clock  ", 1)
    report, log, sources = write_run(tmp_path, text)
    assert timing_summary(report, log).returncode == UNREADABLE


def test_hold_list_must_match_its_count(tmp_path):
    report, log, sources = write_run(tmp_path, nextpnr_log(hold=["$glbnet$core_clk"], hold_count=3))
    result = timing_summary(report, log)
    assert result.returncode == UNREADABLE
    assert "reports 3 hold violations but lists 1" in result.stdout


def test_unparsed_timing_line_is_unreadable(tmp_path):
    text = nextpnr_log(block_extra=["Info: Clock to clock delay posedge a -> posedge b: 0.31 ns"])
    report, log, sources = write_run(tmp_path, text)
    result = timing_summary(report, log)
    assert result.returncode == UNREADABLE
    assert "unparsed line" in result.stdout


def test_truncated_log_is_unreadable(tmp_path):
    report, log, sources = write_run(tmp_path, nextpnr_log(finished=False))
    assert timing_summary(report, log).returncode == UNREADABLE


def test_report_and_log_must_agree(tmp_path):
    report, log, sources = write_run(tmp_path, nextpnr_log(with_core(55.62)), with_core(57.00))
    result = timing_summary(report, log)
    assert result.returncode == UNREADABLE
    assert "report says" in result.stdout


def test_missing_report_is_unreadable(tmp_path):
    report, log, sources = write_run(tmp_path, nextpnr_log())
    report.unlink()
    assert timing_summary(report, log).returncode == UNREADABLE
