# =============================================================================
# test_flow_keys.py : content-keyed rebuilds of the flow stages
# =============================================================================

import json
import os
import time

import pytest

from flow_fixtures import Flow


@pytest.fixture
def flow(tmp_path):
    return Flow(tmp_path)


def touch(path):
    later = time.time() + 5
    os.utime(path, (later, later))


def append_byte(path):
    with open(path, "a") as stream:
        stream.write(" ")


# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

def test_touch_does_not_resynthesize(flow):
    assert flow.make("synth").returncode == 0
    assert len(flow.calls_of("yosys")) == 1
    for path in (flow.source, flow.sources_list):
        touch(path)
    result = flow.make("synth")
    assert result.returncode == 0, result.stderr
    assert len(flow.calls_of("yosys")) == 1, result.stdout


def test_changed_byte_resynthesizes(flow):
    flow.make("synth")
    append_byte(flow.source)
    result = flow.make("synth")
    assert result.returncode == 0, result.stderr
    assert len(flow.calls_of("yosys")) == 2
    assert "slot_timing.v changed" in result.stdout


@pytest.mark.parametrize("change", ["source list", "variant", "tool version"])
def test_inputs_besides_sources_resynthesize(flow, change):
    flow.make("synth")
    settings = {}
    if change == "source list":
        flow.sources_list.write_text(flow.sources_list.read_text() + "# one more comment\n")
    elif change == "variant":
        settings["VARIANT"] = "B"
    else:
        flow.environment["STUB_VERSION"] = "2"
    assert flow.make("synth", **settings).returncode == 0
    assert len(flow.calls_of("yosys")) == 2


def test_failed_synthesis_leaves_no_netlist(flow):
    flow.tools["yosys"].write_text(flow.tools["yosys"].read_text().replace('record("yosys', 'sys.exit(1)\nrecord("'))
    assert flow.make("synth").returncode != 0
    assert not (flow.build / "A" / "avarua_ht.json").exists()
    assert flow.make("synth").returncode != 0


# -----------------------------------------------------------------------------
# Place and route, packing, pack check
# -----------------------------------------------------------------------------

def test_place_and_route_keyed_by_content_and_settings(flow):
    report = flow.build / "A" / "report_seed3.json"
    assert flow.make(str(report), SEED=3).returncode == 0
    touch(flow.lpf)
    touch(flow.source)
    assert flow.make(str(report), SEED=3).returncode == 0
    assert len(flow.calls_of("nextpnr seed")) == 1

    assert flow.make(str(report), SEED=3, PLACER="static").returncode == 0
    assert flow.calls_of("nextpnr seed")[-1].endswith("placer static")
    append_byte(flow.lpf)
    assert flow.make(str(report), SEED=3, PLACER="static").returncode == 0
    assert len(flow.calls_of("nextpnr seed")) == 3

    # The stand-in netlist does not follow the sources, so a new netlist of
    # the same content starts no run, and a changed one does
    append_byte(flow.source)
    assert flow.make(str(report), SEED=3, PLACER="static").returncode == 0
    assert len(flow.calls_of("yosys")) == 2
    assert len(flow.calls_of("nextpnr seed")) == 3
    append_byte(flow.build / "A" / "avarua_ht.json")
    assert flow.make(str(report), SEED=3, PLACER="static").returncode == 0
    assert len(flow.calls_of("nextpnr seed")) == 4


def test_pack_and_pack_check_keyed(flow):
    assert flow.make("pack", "pack-check", SEED=3).returncode == 0
    touch(flow.build / "A" / "avarua_ht_seed3.config")
    touch(flow.lpf)
    assert flow.make("pack", "pack-check", SEED=3).returncode == 0
    assert len(flow.calls_of("ecppack")) == 1
    assert len(flow.calls_of("nextpnr pack-only")) == 1
    append_byte(flow.lpf)
    assert flow.make("pack-check", SEED=3).returncode == 0
    assert len(flow.calls_of("nextpnr pack-only")) == 2


def test_out_of_context_run_keyed(flow):
    settings = {"OOC_TOP": "slot_timing", "OOC_FREQ": "93"}
    result = flow.make("ooc", **settings)
    assert "setup met, hold not established" in result.stdout
    assert result.returncode != 0
    flow.make("ooc", **settings)
    assert len(flow.calls_of("yosys")) == 1 and len(flow.calls_of("nextpnr seed")) == 1
    flow.make("ooc", OOC_TOP="slot_timing", OOC_FREQ="120")
    assert len(flow.calls_of("yosys")) == 1 and len(flow.calls_of("nextpnr seed")) == 2


# -----------------------------------------------------------------------------
# Outcome of a run
# -----------------------------------------------------------------------------

def test_timing_failure_is_a_complete_run(flow):
    flow.environment["STUB_PLAN"] = json.dumps({"3": "setup"})
    result = flow.make("pnr", SEED=3)
    assert result.returncode != 0
    folder = flow.build / "A"
    assert (folder / "report_seed3.json").exists()
    assert (folder / "pnr_seed3.outcome").read_text().strip() == "complete, nextpnr exit 1"
    assert "FAIL: setup missed on core_clk" in result.stdout
    assert json.loads((folder / "timing_seed3.json").read_text())["result"] == "fail"


def test_other_failure_is_not_a_complete_run(flow):
    flow.environment["STUB_PLAN"] = json.dumps({"3": "crash"})
    assert flow.make("pnr", SEED=3).returncode != 0
    folder = flow.build / "A"
    assert not (folder / "report_seed3.json").exists()
    assert "UNREADABLE" in (folder / "pnr_seed3.outcome").read_text()


def test_stalled_run_times_out(flow):
    flow.environment["STUB_PLAN"] = json.dumps({"3": "hang"})
    start = time.time()
    result = flow.make("pnr", SEED=3, PNR_TIMEOUT=2)
    assert result.returncode != 0
    assert time.time() - start < 60
    assert (flow.build / "A" / "pnr_seed3.outcome").read_text().strip() == "timed out after 2 s"


def test_timed_out_run_is_not_started_again(flow):
    flow.environment["STUB_PLAN"] = json.dumps({"3": "hang"})
    folder = flow.build / "A"
    assert flow.make("pnr", SEED=3, PNR_TIMEOUT=2).returncode != 0
    start = time.time()
    again = flow.make("pnr", SEED=3, PNR_TIMEOUT=2)
    assert again.returncode != 0
    assert time.time() - start < 1.5
    assert "seed 3: timed out after 2 s on the same inputs, not started again" in again.stdout
    assert (folder / "pnr_seed3.outcome").read_text().strip() == "timed out after 2 s"
    # A longer time-out, or PNR_RETRY, starts it again
    start = time.time()
    assert flow.make("pnr", SEED=3, PNR_TIMEOUT=3).returncode != 0
    assert time.time() - start >= 3
    assert (folder / "pnr_seed3.outcome").read_text().strip() == "timed out after 3 s"
    start = time.time()
    assert flow.make("pnr", SEED=3, PNR_TIMEOUT=2, PNR_RETRY=1).returncode != 0
    assert time.time() - start >= 2


def test_seed_summary_names_every_outcome(flow):
    flow.environment["STUB_PLAN"] = json.dumps({"2": "setup", "3": "crash", "4": "hang"})
    result = flow.make("pnr-seeds", PNR_TIMEOUT=2)
    assert result.returncode != 0
    lines = [line for line in result.stdout.splitlines() if line.startswith("seed ")]
    assert lines[0].endswith("setup met, hold not established (no figure on 5 clocks)")
    assert lines[1].endswith("FAIL: setup missed on core_clk")
    assert lines[2].startswith("seed 3: no routed result, nextpnr exit 1, timing_summary: UNREADABLE")
    assert lines[3] == "seed 4: no routed result, timed out after 2 s"
