# =============================================================================
# test_spy_registers.py : spy SRAM, registers and counters at the pins
# =============================================================================

import pytest

from test_top import (BUILD, VARIANTS, assert_case_passed, make_case, rewrite_line, simulate,
                      summary, verilator_build)

SPY_CHECK = "+spy_check"
SRAM_RESET_CHECK = "+sram_reset_check"
REGISTER_CHECK = "+register_check"
COUNTER_CHECK = "+counter_check"


def run_checks(case, variant, plusargs, label, corrupt=None):
    binary = verilator_build(variant)
    folder = BUILD / "cases" / f"{label}.{variant}"
    make_case(case, variant, folder)
    if corrupt:
        corrupt(folder)
    code, output = simulate([str(binary), f"+case={folder}"] + list(plusargs), folder)
    return folder, code, output


def assert_failed(code, output, text):
    passed, failed = summary(output)
    assert code != 0 and failed >= 1, output[-3000:]
    assert text in output, output[-3000:]


# -----------------------------------------------------------------------------
# CI set
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("variant", VARIANTS)
def test_spy_light(variant):
    assert_case_passed(*run_checks("spy_light", variant, [SPY_CHECK], "spy_light"))


def test_spy_sram_reset():
    assert_case_passed(*run_checks("spy_light", "A", [SPY_CHECK, SRAM_RESET_CHECK],
                                   "spy_sram_reset"))


@pytest.mark.parametrize("variant", VARIANTS)
def test_registers(variant):
    assert_case_passed(*run_checks("single_track", variant, [REGISTER_CHECK], "registers"))


@pytest.mark.parametrize("variant", VARIANTS)
def test_counters(variant):
    assert_case_passed(*run_checks("counters", variant, [COUNTER_CHECK], "counters"))


# -----------------------------------------------------------------------------
# Long set
# -----------------------------------------------------------------------------

@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
def test_spy_full(variant):
    assert_case_passed(*run_checks("spy_full", variant, [SPY_CHECK], "spy_full"))


# -----------------------------------------------------------------------------
# Checks seen to fail
# -----------------------------------------------------------------------------

def corrupt_spy_word(folder):
    """Flip one bit of the first stub word of the first expected event."""
    path = folder / "expect_spy.txt"
    lines = path.read_text().splitlines()
    number = next(n for n, line in enumerate(lines) if line.startswith("068 "))
    offset, word = lines[number].split()
    rewrite_line(path, number, "%s %09x" % (offset, int(word, 16) ^ 0x1))


def corrupt_drop_count(folder):
    """Add one range drop to the fourth data slot, well inside the window."""
    path = folder / "expect_counts.hex"
    lines = path.read_text().splitlines()
    known = [n for n in range(0, len(lines), 31) if lines[n] != "fff"]
    number = known[3] + 4
    rewrite_line(path, number, "%03x" % (int(lines[number], 16) + 1))


def test_bad_spy_word_fails():
    folder, code, output = run_checks("spy_light", "A", [SPY_CHECK], "bad_spy_word",
                                      corrupt_spy_word)
    assert_failed(code, output, "spy event slot 24 block")


def test_bad_counter_expectation_fails():
    folder, code, output = run_checks("counters", "A", [COUNTER_CHECK], "bad_counter",
                                      corrupt_drop_count)
    assert_failed(code, output, "counter 0014")


def test_missing_spy_expectation_fails():
    folder, code, output = run_checks("spy_light", "A", [SPY_CHECK], "missing_spy",
                                      lambda folder: (folder / "expect_spy.txt").unlink())
    assert code != 0
    assert "expect_spy.txt" in output


def test_bad_reset_value_fails():
    folder, code, output = run_checks("single_track", "A", [REGISTER_CHECK, "+threshold_reset=6"],
                                      "bad_reset_value")
    assert_failed(code, output, "(THRESHOLD)")
