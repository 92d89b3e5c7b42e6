# =============================================================================
# test_release_checks.py : release checkers on good and bad inputs
# =============================================================================

import dataclasses

import pytest

import coverage_report
import netlist_smoke
import rate_runs
import generate
from avarua import bend, geometry
from avarua.router import LINKS, receive_link, route

INFO = """TN:verilator_coverage
SF:rtl/unit.v
DA:10,4
DA:11,0
DA:12,0
DA:13,7
DA:20,0
BRDA:13,0,0,7
end_of_record
SF:tb/avarua_tb.v
DA:5,0
end_of_record
"""


# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

def evaluate(info, waivers, bar=coverage_report.BAR_PERCENT):
    return coverage_report.evaluate(coverage_report.parse_info(info),
                                    coverage_report.parse_waivers(waivers), ["rtl/unit.v"], bar)


def test_coverage_counts_rtl_lines_only():
    rows, totals, groups, _ = evaluate(INFO, "", bar=0)
    assert rows == [("rtl/unit.v", 5, 2)]
    assert totals[:2] == (5, 2)
    assert [(first, last) for _, first, last, _, _, _ in groups] == [(11, 12), (20, 20)]


def test_coverage_below_bar_fails():
    waivers = "rtl/unit.v 11-12 reset-only branch\nrtl/unit.v 20 unused default\n"
    _, _, _, problems = evaluate(INFO, waivers)
    assert problems == ["line coverage 40.00 % is below 90 %"]


def test_coverage_unwaived_group_fails():
    _, _, _, problems = evaluate(INFO, "rtl/unit.v 11-12 reset-only branch\n", bar=0)
    assert problems == ["rtl/unit.v 20-20: 1 missed lines without a waiver"]


def test_coverage_stale_waiver_fails():
    waivers = "rtl/unit.v 11-12 a\nrtl/unit.v 20 b\nrtl/unit.v 13 covered now\n"
    _, _, _, problems = evaluate(INFO, waivers, bar=0)
    assert problems == ["waiver rtl/unit.v 13-13 matches no missed line"]


def test_coverage_all_waived_passes():
    _, _, _, problems = evaluate(INFO, "rtl/unit.v 11-12 a\nrtl/unit.v 20 b\n", bar=40)
    assert problems == []


def test_coverage_rtl_file_without_points_fails():
    _, _, _, problems = coverage_report.evaluate({}, [], ["rtl/unit.v"], 0)
    assert "no RTL line carries a coverage point" in problems


@pytest.mark.parametrize("text", ["SF:rtl/unit.v\nDA:x,1\n", "DA:3,1\n", "junk line\n"])
def test_coverage_unreadable_info_fails(text):
    with pytest.raises(coverage_report.CoverageError):
        coverage_report.parse_info(text)


@pytest.mark.parametrize("text", ["rtl/unit.v 12-11 backwards\n", "rtl/unit.v 12\n",
                                  "unit.v 12 not under rtl\n"])
def test_coverage_unreadable_waiver_fails(text):
    with pytest.raises(coverage_report.CoverageError):
        coverage_report.parse_waivers(text)


# -----------------------------------------------------------------------------
# Rate runs
# -----------------------------------------------------------------------------

def test_rate_run_passes_with_every_check():
    problems, passed = rate_runs.check_simulation("402 passed, 0 failed\n", 0, 100)
    assert problems == [] and passed == 402


@pytest.mark.parametrize("output, code", [
    ("402 passed, 1 failed\n", 1),
    ("402 passed, 0 failed\n", 1),
    ("398 passed, 0 failed\n", 0),
    ("%Error: simulation stopped\n", 0),
])
def test_rate_run_failures(output, code):
    problems, _ = rate_runs.check_simulation(output, code, 100)
    assert problems


def test_rate_run_speed_needs_report_lines():
    report = ("- Verilator: $finish at 42us; walltime 12.5 s; speed 740.7 ns/s\n"
              "- Verilator: cpu 10.5 s on 1 threads; allocated 18 MB\n")
    assert rate_runs.simulation_speed(report) == (10.5, 0.7407)
    with pytest.raises(ValueError):
        rate_runs.simulation_speed(report.splitlines()[0])
    with pytest.raises(ValueError):
        rate_runs.simulation_speed("402 passed, 0 failed\n")


# Tracks in noise

@pytest.fixture(scope="module")
def track_slot():
    case, expectation = generate.generate("bend_tracks_full", "A", 1, 1, generate.WARMUP_SLOTS)
    index = case.warmup
    v = geometry.variant("A")
    links = [receive_link(link, case.words[index][link], case.control[index][link],
                          case.slot_number(index)) for link in range(LINKS)]
    truths = [truth for truth in case.tracks if truth.index == index]
    return v, links, route(v, links), expectation.bend_result.samples[index], truths


def spoiled_sample(v, links, sample, truth):
    """The sample with the window of the track's last stub emptied."""
    stub = rate_runs.track_stubs(links, truth)[-1]
    address = bend.table_address(stub.layer, bend.stub_class(stub.r, sample.boundaries[stub.layer]),
                                 stub.bend)
    table = list(sample.table)
    table[address] = 1 << 10
    return dataclasses.replace(sample, table=tuple(table))


def test_tracks_found_with_the_configured_table(track_slot):
    v, links, routed, sample, truths = track_slot
    slot = rate_runs.slot_tracks(v, links, routed, sample, 5, 0x3F, truths)
    assert slot.found == {truth.number for truth in truths} and len(truths) == 4
    assert slot.candidates >= len(truths)


def test_track_lost_on_a_spoiled_window_is_traced(track_slot):
    v, links, routed, sample, truths = track_slot
    spoiled = spoiled_sample(v, links, sample, truths[0])
    slot = rate_runs.slot_tracks(v, links, routed, spoiled, 5, 0x3F, truths)
    assert truths[0].number not in slot.found
    trace = rate_runs.trace_track(v, links, spoiled, truths[0])
    assert sum("misses the own column" in line for line in trace) == 1
    assert "misses" not in "".join(rate_runs.trace_track(v, links, sample, truths[0]))


def test_lost_tracks_compare_filter_states():
    def run(state, found):
        result = rate_runs.RunResult("A", "bend_tracks_full", state)
        result.figures = rate_runs.Figures(track_case=True, found=found)
        return result

    both = {(24, 0), (24, 1)}
    assert rate_runs.lost_tracks([run("on", both), run("off", both)]) == {
        ("A", "bend_tracks_full"): set()}
    assert rate_runs.lost_tracks([run("on", {(24, 0)}), run("off", both)]) == {
        ("A", "bend_tracks_full"): {(24, 1)}}
    assert rate_runs.lost_tracks([run("on", both)]) == {("A", "bend_tracks_full"): None}


# -----------------------------------------------------------------------------
# Netlist models
# -----------------------------------------------------------------------------

def test_netlist_models_from_one_source():
    sources = netlist_smoke.assign_models({"LUT4": 3, "DCCA": 1, "$_TBUF_": 2, "$scopeinfo": 5},
                                          {"LUT4"}, {"$_TBUF_"}, {"DCCA": None}, "netlist")
    assert sources == {"LUT4": "yosys", "DCCA": "testbench", "$_TBUF_": "simcells",
                       "$scopeinfo": "not written"}


@pytest.mark.parametrize("cells, bench", [({"MULT18X18D": 1}, {}),
                                          ({"LUT4": 1}, {"LUT4": None})])
def test_netlist_model_missing_or_doubled_fails(cells, bench):
    with pytest.raises(RuntimeError):
        netlist_smoke.assign_models(cells, {"LUT4"}, set(), bench, "netlist")


# -----------------------------------------------------------------------------
# Netlist block forms
# -----------------------------------------------------------------------------

def ram(kind, connections=None, **parameters):
    return {"type": kind, "parameters": parameters, "connections": connections or {}}


WIDE = dict(DATA_WIDTH_A=36, DATA_WIDTH_B=36)
WRITTEN = {"CEA": [7], "ADA0": ["1"], "WEB": ["0"]}


def test_block_forms_of_the_design_are_covered():
    forms, uncovered = netlist_smoke.block_forms({
        "queue": ram("DP16KD", WRITTEN, **WIDE),
        "buffer": ram("DP16KD", WRITTEN, REGMODE_A="OUTREG", REGMODE_B="OUTREG", **WIDE),
        "list": ram("PDPW16KD", {"CEW": [8], "BE0": [9]}, DATA_WIDTH_R=18),
        "rom": ram("DP16KD", {"WEA": ["0"], "WEB": ["0"]}, WRITEMODE_A="READBEFOREWRITE")})
    assert uncovered == {}
    assert forms["rom"] == ("DP16KD 18/18 NOREG/NOREG read-only", True)


@pytest.mark.parametrize("cell", [ram("PDPW16KD", DATA_WIDTH_R=36),
                                  ram("DP16KD", WRITTEN, REGMODE_B="OUTREG", **WIDE),
                                  ram("DP16KD", DATA_WIDTH_A=36, DATA_WIDTH_B=72)])
def test_uncovered_block_form_fails(cell):
    _, uncovered = netlist_smoke.block_forms({"planted": cell})
    assert len(uncovered) == 1


def test_block_form_without_readback_fails():
    forms = {"a": ("DP16KD 36/36 NOREG/NOREG write A", False), "b": ("DP16KD 36/36 NOREG/NOREG write A", False)}
    _, unused = netlist_smoke.form_use(forms, {"a": ("DP16KD", 5, 9, 0), "b": ("DP16KD", 0, 9, 0)})
    assert unused == ["DP16KD 36/36 NOREG/NOREG write A: no cell written and read back"]
    _, unused = netlist_smoke.form_use(forms, {"a": ("DP16KD", 5, 9, 2)})
    assert unused == ["DP16KD 36/36 NOREG/NOREG write A: 1 use reports for 2 cells"]


def test_exchanged_halves_fail():
    connections = {f"DI{half}{i}": [offset + i] for half, offset in (("A", 0), ("B", 18)) for i in range(18)}
    connections.update({f"DO{half}{i}": [100 + offset + i] for half, offset in (("A", 0), ("B", 18))
                        for i in range(18)})
    names = {**{i: f"write[{i}]" for i in range(36)}, **{100 + i: f"read[{i}]" for i in range(36)}}
    cell = {"connections": connections}
    assert netlist_smoke.half_order(cell, names, "write", "read") == []
    assert len(netlist_smoke.half_order(netlist_smoke.exchange_halves(cell), names, "write", "read")) == 36
