# =============================================================================
# test_spy_core_reset.py : core reset just before a spy header write
# =============================================================================

import sys

import pytest

from test_top import BUILD, ROOT, VARIANTS, assert_case_passed, simulate, summary, verilator_build
from test_interface_outcomes import write_case

CASE_SCRIPT = ROOT / "tests" / "cases" / "spy_reset_cases.py"
WARMUP = 24
CAPTURE_INDEX = WARMUP + 16

# The core reset and the not-ready frames after it lie within these slots
# from the capture slot, so their frames are left unchecked
UNCHECKED_FROM = -1
UNCHECKED_SLOTS = 18

# Reset lead before the header write, in ns, across the window of the fault
LEADS = [15, 40, 65]


def unchecked_reset_slots(folder):
    path = folder / "expect_flags.hex"
    flags = path.read_text().split()
    for index in range(CAPTURE_INDEX + UNCHECKED_FROM, CAPTURE_INDEX + UNCHECKED_FROM + UNCHECKED_SLOTS):
        flags[index] = "3"
    path.write_text("\n".join(flags) + "\n")


def run_spy_reset(variant, lead, label):
    binary = verilator_build(variant)
    folder = BUILD / "cases" / f"{label}.{variant}"
    write_case(folder, [str(CASE_SCRIPT), "--variant", variant])
    unchecked_reset_slots(folder)
    code, output = simulate([str(binary), f"+case={folder}", f"+spy_header_slot={CAPTURE_INDEX}",
                             f"+spy_header_lead_ns={lead}"], folder)
    return folder, code, output


# Interface datasheet section 6 (core domain in reset) with sections 4.1
# and 4.3: the event is abandoned without its header, or counted with the
# pointer past it, never written and left for the next event
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("lead", LEADS)
def test_spy_core_reset_header(lead, variant):
    folder, code, output = run_spy_reset(variant, lead, f"spy_core_reset_{lead}")
    assert "NOTE spy reset" in output, output[-3000:]
    assert_case_passed(folder, code, output)


# A reset 500 ns ahead of the header lies outside the window, so the aim check fails
def test_spy_reset_aim_fails():
    folder, code, output = run_spy_reset("A", 500, "spy_core_reset_aim")
    passed, failed = summary(output)
    assert code != 0 and failed >= 1, output[-3000:]
    assert "aimed at 500.0 ns" in output, output[-3000:]
