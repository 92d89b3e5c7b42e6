# =============================================================================
# test_interface_outcomes.py : request outcomes of the interface datasheet
# =============================================================================

import shutil
import subprocess
import sys

import pytest

from test_top import (BUILD, ROOT, VARIANTS, assert_case_passed, rewrite_line, simulate, summary,
                      verilator_build)

CASE_SCRIPT = ROOT / "tests" / "cases" / "outcome_cases.py"
WARMUP = 24

# Data slots of each run and the slot index that its checks start from. The
# testbench does not wait for these checks, so each case is long enough for
# its sequence of SPI transactions, about six slots each.
SPY_SWEEP = ["+outcome_first=7.8", "+outcome_step=0.7", "+outcome_points=9"]
RUNS = {
    "slot_status":      (100, WARMUP + 4,  ["+outcome_first=-3", "+outcome_step=1", "+outcome_points=16"]),
    "spy_disable":      (124, WARMUP + 9,  []),
    "spy_enable_sweep": (300, WARMUP + 33, SPY_SWEEP),
    "spy_freeze_sweep": (300, WARMUP + 33, SPY_SWEEP),
    "counter_sweep":    (224, WARMUP + 12, ["+outcome_first=193", "+outcome_step=1", "+outcome_points=16"]),
}
# Listed misses: the design's outcome differs from specification 2.2 (README
# known issue 27)
PHASE_KINDS = ["phase_missing", "phase_early", "phase_late", "phase_double"]
PHASE_MISSES = [pytest.param(kind, marks=pytest.mark.xfail(strict=True, reason="README known issue 27"))
                for kind in PHASE_KINDS]
PHASE_SLOTS = 40
PHASE_INDEX = WARMUP + 20


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def write_case(folder, generator):
    """A case folder from a generator command, completed by the model."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.parent.mkdir(parents=True, exist_ok=True)
    for step in (generator + ["--out", str(folder)], ["model/run_model.py", str(folder)]):
        result = subprocess.run([sys.executable] + step, cwd=ROOT, capture_output=True, text=True,
                                timeout=600)
        assert result.returncode == 0, f"{step[0]} failed:\n{result.stdout}{result.stderr}"


def outcome_case(case, variant, folder):
    write_case(folder, [str(CASE_SCRIPT), "--case", case, "--variant", variant])


def single_track(variant, folder, slots):
    write_case(folder, ["model/generate.py", "--case", "single_track", "--variant", variant,
                        "--slots", str(slots)])


# Frames whose slot timing the marker disturbs are not compared. A missing
# marker or extra markers leave the slot number off until the next long
# marker, so every later frame is left out as well.
def ignore_disturbed_frames(folder, kind, index):
    path = folder / "expect_flags.hex"
    flags = path.read_text().split()
    last = index + 3 if kind in ("phase_early", "phase_late") else len(flags) - 1
    for number in range(index - 3, last + 1):
        flags[number] = "3"
    path.write_text("\n".join(flags) + "\n")
    return flags


def run_outcome(label, variant, outcome, slots, index, plusargs=(), corrupt=None):
    binary = verilator_build(variant)
    folder = BUILD / "cases" / f"{label}.{variant}"
    single_track(variant, folder, slots)
    if outcome in PHASE_KINDS:
        ignore_disturbed_frames(folder, outcome, index)
    if corrupt:
        corrupt(folder)
    code, output = simulate([str(binary), f"+case={folder}", f"+outcome={outcome}",
                             f"+outcome_slot={index}"] + list(plusargs), folder)
    return folder, code, output


def assert_failed(code, output, text):
    passed, failed = summary(output)
    assert code != 0 and failed >= 1, output[-3000:]
    assert text in output, output[-3000:]


# -----------------------------------------------------------------------------
# CI set
# -----------------------------------------------------------------------------

# Records of eight indices that take flagged entries of list R - 1, compared
# word for word with the model
def test_record_eight_b():
    binary = verilator_build("B")
    folder = BUILD / "cases" / "record_eight.B"
    outcome_case("record_eight", "B", folder)
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    assert_case_passed(folder, code, output)


# -----------------------------------------------------------------------------
# Long set
# -----------------------------------------------------------------------------

@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("outcome", sorted(RUNS))
def test_outcome(outcome, variant):
    slots, index, plusargs = RUNS[outcome]
    assert_case_passed(*run_outcome(outcome, variant, outcome, slots, index, plusargs))


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("kind", PHASE_MISSES)
def test_phase_error(kind, variant):
    assert_case_passed(*run_outcome(kind, variant, kind, PHASE_SLOTS, PHASE_INDEX))


# -----------------------------------------------------------------------------
# Checks seen to fail
# -----------------------------------------------------------------------------

def spoil_record_index(folder):
    """Change the last index of the first record of the first data slot."""
    path = folder / "expect_words.hex"
    lines = path.read_text().splitlines()
    number = (WARMUP * 2) * 36 + 2
    rewrite_line(path, number, "%012x" % (int(lines[number], 16) ^ 0x01))


def spoil_spy_headers(folder):
    """Flip the lowest bit of every predicted event header."""
    path = folder / "expect_spy.txt"
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("000 "):
            offset, word = line.split()
            lines[number] = "%s %09x" % (offset, int(word, 16) ^ 0x1)
    path.write_text("\n".join(lines) + "\n")


@pytest.mark.long
def test_record_eight_bad_index_fails():
    binary = verilator_build("B")
    folder = BUILD / "cases" / "bad_record_eight.B"
    outcome_case("record_eight", "B", folder)
    spoil_record_index(folder)
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    assert_failed(code, output, "word 2")


@pytest.mark.long
def test_slot_status_bound_fails():
    slots, index, plusargs = RUNS["slot_status"]
    folder, code, output = run_outcome("bad_slot_status", "A", "slot_status", slots, index,
                                       list(plusargs) + ["+outcome_skew=-6"])
    assert_failed(code, output, "core_slot")


@pytest.mark.long
def test_phase_error_count_fails():
    folder, code, output = run_outcome("bad_phase_count", "A", "phase_double", PHASE_SLOTS, PHASE_INDEX,
                                       ["+outcome_expect=2"])
    assert_failed(code, output, "PHASE_ERRORS 3 after the phase_double marker of slot index")


@pytest.mark.long
def test_spy_header_check_fails():
    slots, index, plusargs = RUNS["spy_disable"]
    folder, code, output = run_outcome("bad_spy_disable", "A", "spy_disable", slots, index, plusargs,
                                       corrupt=spoil_spy_headers)
    assert_failed(code, output, "the model predicts")


# The enable written 8 slots early, so the slot after the one disabled in
# mid-capture is captured as well
@pytest.mark.long
def test_spy_disable_outcome_fails():
    slots, index, plusargs = RUNS["spy_disable"]
    folder, code, output = run_outcome("bad_spy_enable_again", "A", "spy_disable", slots, index,
                                       ["+outcome_skew=-8"])
    assert_failed(code, output, "SPY_EVENTS rose by 4, expected 3")
    assert "event disabled in mid-capture: block" in output


# Two points past one bound each, with the bounds moved so that both points
# must give the other outcome
SPY_BAD_SWEEPS = {
    "apply":     ("spy_freeze_sweep", ["+outcome_first=12.7", "+outcome_skew=4.5"], "the write must apply"),
    "not_apply": ("spy_enable_sweep", ["+outcome_first=7.8", "+outcome_skew=-6"], "the write must not apply"),
}


@pytest.mark.long
@pytest.mark.parametrize("bound", sorted(SPY_BAD_SWEEPS))
def test_spy_sweep_bound_fails(bound):
    outcome, plusargs, text = SPY_BAD_SWEEPS[bound]
    slots, index, _ = RUNS[outcome]
    folder, code, output = run_outcome(f"bad_spy_{bound}", "A", outcome, 128, index,
                                       plusargs + ["+outcome_step=0.7", "+outcome_points=2"])
    assert_failed(code, output, text)


def spoil_slot_counts(folder):
    """Double the SLOTS_PROCESSED increment of every slot the model knows."""
    path = folder / "expect_counts.hex"
    lines = path.read_text().split()
    for number in range(0, len(lines), 31):
        if lines[number] != "fff":
            lines[number] = "%03x" % (2 * int(lines[number], 16))
    path.write_text("\n".join(lines) + "\n")


# Two reads of each counter, with the bounds moved 10 cycles so that the
# first read must give the other value, or with the model's counts spoiled
COUNTER_BAD_SWEEPS = {
    "new":     (["+outcome_first=195", "+outcome_skew=-10"], None, "expected the new value"),
    "old":     (["+outcome_first=205", "+outcome_skew=10"], None, "expected the old value"),
    "neither": (["+outcome_first=193"], spoil_slot_counts, ", neither "),
}


@pytest.mark.long
@pytest.mark.parametrize("bound", sorted(COUNTER_BAD_SWEEPS))
def test_counter_sweep_check_fails(bound):
    plusargs, corrupt, text = COUNTER_BAD_SWEEPS[bound]
    slots, index, _ = RUNS["counter_sweep"]
    folder, code, output = run_outcome(f"bad_counter_{bound}", "A", "counter_sweep", 64, index,
                                       plusargs + ["+outcome_step=10", "+outcome_points=2"],
                                       corrupt=corrupt)
    assert_failed(code, output, text)


def test_outcome_case_needs_variant_b(tmp_path):
    result = subprocess.run([sys.executable, str(CASE_SCRIPT), "--case", "record_eight", "--variant", "A",
                             "--out", str(tmp_path / "case")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "needs variant B" in result.stderr
