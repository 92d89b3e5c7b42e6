# =============================================================================
# test_interface_outcomes.py : request outcomes of the interface datasheet
# =============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from avarua.exchange import read_case  # noqa: E402
from avarua.formats import IDLE  # noqa: E402
from avarua.merger import not_ready_frames  # noqa: E402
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
# Marker faults of one slot. Every frame must equal the model's.
PHASE_KINDS = ["phase_missing", "phase_early", "phase_late", "phase_extra", "phase_double"]
PHASE_SLOTS = 40
PHASE_INDEX = WARMUP + 20

# Moved markers: whole ticks (later when positive) and slots without a
# marker before the move. The links stay in place, so a move must keep
# their headers inside the acceptance window, from 16 ticks before to one
# tick after the marker. A move of 12 ticks restarts the core phase near 21,
# while the walk of an earlier slot is in progress. Each move starts at two
# slot indices, so that the restart cuts slots of other contents.
MARKER_MOVES = {
    "marker_absent_late":  (5, 3),
    "marker_absent_early": (-1, 2),
    "marker_move_early":   (-1, 0),
    "marker_move_late":    (12, 0),
}
MARKER_SLOTS = 76
MARKER_STARTS = [WARMUP + 30, WARMUP + 34]
CUT_FRAMES = 4
SLOT_CYCLES = 108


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


def run_outcome(label, variant, outcome, slots, index, plusargs=(), corrupt=None):
    binary = verilator_build(variant)
    folder = BUILD / "cases" / f"{label}.{variant}"
    single_track(variant, folder, slots)
    if corrupt:
        corrupt(folder)
    code, output = simulate([str(binary), f"+case={folder}", f"+outcome={outcome}",
                             f"+outcome_slot={index}"] + list(plusargs), folder)
    return folder, code, output


# -----------------------------------------------------------------------------
# Moved markers
# -----------------------------------------------------------------------------

def marker_restart(index, ticks, absent):
    """Slot index of the confirming marker and PHASE_ERRORS at the restart.

    Running slot s of the old count starts without a marker from the move
    on. Once the absence is over it holds the moved marker of slot s for a
    late move and of slot s + 1 for an early one. A marker confirms when the
    running slot before its own held one too and neither started in phase.
    """
    count = 3 * ticks % SLOT_CYCLES
    errors = 0
    started_in_phase = {}
    for slot in range(index - 1, index + absent + 4):
        in_phase = slot < index
        errors += not in_phase
        marker = slot + (count >= SLOT_CYCLES // 2)
        if marker < index + absent:
            continue
        errors += 1
        if started_in_phase.get(slot - 1) is False and not in_phase:
            return marker, errors
        started_in_phase[slot] = in_phase
    raise AssertionError("the moved marker never confirms")


def expect_restart(folder, restart, ticks, cut_frames=True):
    """Frames around a confirmed restart at slot index restart.

    The frames of restart - 2 to restart + 1 are not ready. After an early
    restart at count 105 to 107 the header of restart - 2 replaces the idle
    word 35 of the frame before it.
    """
    count = 3 * ticks % SLOT_CYCLES
    assert count < SLOT_CYCLES // 2 or count >= 105, "frame of restart - 3 not covered"
    path = folder / "expect_flags.hex"
    flags = path.read_text().split()
    assert all(flag == "0" for flag in flags[restart - 3:])
    if cut_frames:
        for index in range(restart - 2, restart - 2 + CUT_FRAMES):
            flags[index] = "1"
    path.write_text("\n".join(flags) + "\n")

    if count >= SLOT_CYCLES // 2:
        number = read_case(str(folder)).slot_number(restart - 2)
        for link, frame in enumerate(not_ready_frames(number)):
            rewrite_line(folder / "expect_words.hex", ((restart - 3) * 2 + link) * 36 + 35,
                         "%012x" % frame[0])


# A plusarg in spoil comes first, and the testbench takes the first match,
# so it replaces the expectation of the same name.
def run_marker_move(label, variant, move, start=MARKER_STARTS[0], spoil=(), corrupt=None,
                    cut_frames=True):
    ticks, absent = MARKER_MOVES[move]
    restart, errors = marker_restart(start, ticks, absent)

    def expect(folder):
        expect_restart(folder, restart, ticks, cut_frames)
        if corrupt:
            corrupt(folder)

    return run_outcome(label, variant, "marker_move", MARKER_SLOTS, start,
                       list(spoil) + [f"+marker_move_slot={start}", f"+marker_move_ticks={ticks}",
                                      f"+marker_absent={absent}", f"+marker_restart_slot={restart}",
                                      f"+outcome_expect={errors}", f"+outcome_not_ready={CUT_FRAMES}"],
                       expect)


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
@pytest.mark.parametrize("kind", PHASE_KINDS)
def test_phase_error(kind, variant):
    assert_case_passed(*run_outcome(kind, variant, kind, PHASE_SLOTS, PHASE_INDEX))


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("move", sorted(MARKER_MOVES))
@pytest.mark.parametrize("start", MARKER_STARTS)
def test_marker_move(start, move, variant):
    assert_case_passed(*run_marker_move(f"{move}_{start}", variant, move, start))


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
                                       ["+outcome_expect=3"])
    assert_failed(code, output, "after the phase_double marker of slot index %d, expected 3" % PHASE_INDEX)


# A late marker costs no slot, so the frame after it is compared
@pytest.mark.long
def test_phase_frame_after_fault_fails():
    number = ((PHASE_INDEX + 1) * 2) * 36 + 33

    def spoil(folder):
        path = folder / "expect_words.hex"
        word = int(path.read_text().splitlines()[number], 16)
        rewrite_line(path, number, "%012x" % (word ^ 0x1))

    folder, code, output = run_outcome("bad_phase_frame", "A", "phase_late", PHASE_SLOTS, PHASE_INDEX,
                                       corrupt=spoil)
    assert_failed(code, output, "slot index %d (number %d) output link 0 flag 0: word 33"
                  % (PHASE_INDEX + 1, PHASE_INDEX + 1))


@pytest.mark.long
def test_marker_restart_slot_fails():
    restart, _ = marker_restart(MARKER_STARTS[0], *MARKER_MOVES["marker_absent_late"])
    folder, code, output = run_marker_move("bad_marker_restart", "A", "marker_absent_late",
                                           spoil=[f"+marker_restart_slot={restart + 1}"])
    assert_failed(code, output, "slot index %d output link 0: latency" % (restart - 2))


@pytest.mark.long
def test_marker_error_count_fails():
    restart, errors = marker_restart(MARKER_STARTS[0], *MARKER_MOVES["marker_absent_late"])
    folder, code, output = run_marker_move("bad_marker_count", "A", "marker_absent_late",
                                           spoil=[f"+outcome_expect={errors + 1}"])
    assert_failed(code, output, "after the restart at slot index %d, expected %d" % (restart, errors + 1))


@pytest.mark.long
def test_marker_not_ready_count_fails():
    folder, code, output = run_marker_move("bad_marker_not_ready", "A", "marker_absent_late",
                                           spoil=[f"+outcome_not_ready={CUT_FRAMES - 1}"])
    assert_failed(code, output, "expected %d" % (CUT_FRAMES - 1))
    assert "NOT_READY_0" in output and "NOT_READY_1" in output


# The transmit valid bit read three slots before it falls
@pytest.mark.long
def test_marker_valid_bit_fails():
    folder, code, output = run_marker_move("bad_marker_valid", "A", "marker_absent_late",
                                           spoil=["+outcome_skew=3"])
    assert_failed(code, output, "tx_slot_valid 0 expected")


# The cut slots expected as the model's frames
@pytest.mark.long
def test_marker_cut_slots_fail():
    restart, _ = marker_restart(MARKER_STARTS[0], *MARKER_MOVES["marker_move_late"])
    folder, code, output = run_marker_move("bad_marker_cut", "A", "marker_move_late", cut_frames=False)
    for index in range(restart - 2, restart - 2 + CUT_FRAMES):
        assert "slot index %d (number %d) output link 0 flag 0: word 0" % (index, index) in output
    assert_failed(code, output, "not_ready 1/0")


# The frame before an early restart expected with its idle word 35
@pytest.mark.long
def test_marker_cut_word_fails():
    restart, _ = marker_restart(MARKER_STARTS[0], *MARKER_MOVES["marker_move_early"])
    number = ((restart - 3) * 2) * 36 + 35

    def spoil(folder):
        rewrite_line(folder / "expect_words.hex", number, "%012x" % IDLE)

    folder, code, output = run_marker_move("bad_marker_word", "A", "marker_move_early", corrupt=spoil)
    assert_failed(code, output, "slot index %d (number %d) output link 0 flag 0: word 35"
                  % (restart - 3, restart - 3))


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
