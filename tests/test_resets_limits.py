# =============================================================================
# test_resets_limits.py : domain resets, first cycle after reset, limits
# =============================================================================

import re

import pytest

from test_top import (BUILD, VARIANTS, assert_case_passed, make_case, rewrite_line, run_case,
                      simulate, summary, verilator_build)

CI_CASES = [
    "transmit_reset", "sram_reset", "core_reset_first", "crc_every_link",
    "link5_ahead_72", "link5_ahead_36",
    # Listed miss: a manual tap inside the eye drops the link (README known issue 21)
    pytest.param("manual_tap", marks=pytest.mark.xfail(strict=True, reason="README known issue 21")),
]
LONG_CASES = ["core_outage", "dead_link_5", "link0_ahead_72"] + \
    ["link_reset_%d" % link for link in range(6)]


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("case", CI_CASES)
def test_reset_limit_case(case, variant):
    assert_case_passed(*run_case(case, variant))


# Every frame of this case is ignored, so the model comparison has nothing
# to check and the register reads are the result.
@pytest.mark.parametrize("variant", VARIANTS)
def test_spi_first_cycle(variant):
    folder, code, output = run_case("spi_first_cycle", variant)
    reads = sum(1 for line in (folder / "stim_access.txt").read_text().splitlines()
                if line.split()[2:3] == ["R"])
    assert summary(output) == (reads + 4, 0) and code == 0, output[-3000:]


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("case", LONG_CASES)
def test_long_reset_limit_case(case, variant):
    assert_case_passed(*run_case(case, variant))


# The transmitter sees a release only on the core cycles that the register
# write can reach, about 63 of the 108 tx_cycles in one core phase, so the
# four phases together must reach every cycle of RELEASE_CYCLES.
RELEASE_CYCLES = {78, 79, 80, 81, 82}
RELEASE_LINE = re.compile(r"^NOTE transmit release at tx_cycle (\d+), aimed at (\d+)", re.M)


def run_releases(variant, phase):
    folder, code, output = run_case("transmit_release", variant, [f"+pll_phase={phase}"],
                                    label=f"transmit_release_phase{phase}")
    cycles = {int(cycle) for cycle, _ in RELEASE_LINE.findall(output)}
    return folder, code, output, cycles


@pytest.mark.parametrize("variant", VARIANTS)
def test_transmit_release(variant):
    folder, code, output, cycles = run_releases(variant, 0)
    assert_case_passed(folder, code, output)
    assert len(RELEASE_LINE.findall(output)) == len(RELEASE_CYCLES)


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
def test_transmit_release_phases(variant):
    seen, failures = set(), []
    for phase in range(4):
        folder, code, output, cycles = run_releases(variant, phase)
        seen |= cycles
        try:
            assert_case_passed(folder, code, output)
        except AssertionError as error:
            failures.append(f"phase {phase}, release cycles {sorted(cycles)}: {error}")
    assert not failures, "\n".join(failures)
    assert RELEASE_CYCLES <= seen, f"release cycles reached {sorted(seen)}"


# -----------------------------------------------------------------------------
# Checks seen to fail
# -----------------------------------------------------------------------------

def broken_case(case, label, change):
    """Run a case of variant A after change(folder) has spoiled one input."""
    binary = verilator_build("A")
    folder = BUILD / "cases" / f"{label}.A"
    make_case(case, "A", folder)
    change(folder)
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    passed, failed = summary(output)
    assert code != 0 and failed >= 1, output[-3000:]
    return output


def flag_lines(folder):
    return (folder / "expect_flags.hex").read_text().split()


def test_frame_during_transmit_reset_fails():
    def change(folder):
        flags = flag_lines(folder)
        last_exact = max(n for n, flag in enumerate(flags) if flag == "0")
        rewrite_line(folder / "expect_flags.hex", last_exact, "5")
    output = broken_case("transmit_reset", "bad_idle_frame", change)
    assert "frame sent while the transmitter is in reset" in output


def test_register_read_check_fails():
    def change(folder):
        path = folder / "stim_access.txt"
        path.write_text(path.read_text().replace(" R 0002 00000004 ", " R 0002 00000005 "))
    output = broken_case("core_reset_first", "bad_register_read", change)
    assert "read 00000004, expected 00000005" in output


# The release write goes out one slot after the time the model assumes, so
# the slot that must be processed in full after the release is not.
def test_first_slot_after_core_reset_fails():
    def change(folder):
        path = folder / "stim_events.hex"
        events = path.read_text().split()
        index = next(n for n, word in enumerate(events) if int(word, 16) & 1)
        word = int(events[index], 16)
        rewrite_line(path, index, "%08x" % (word + (1 << 16)))
    output = broken_case("core_reset_first", "bad_core_release", change)
    assert "FAIL" in output


def test_not_ready_check_fails():
    def change(folder):
        flags = flag_lines(folder)
        rewrite_line(folder / "expect_flags.hex", flags.index("0"), "1")
    output = broken_case("core_reset_first", "bad_not_ready", change)
    assert "not a well-formed not-ready frame" in output


# Link 4 stays idle after its clock returns, so it can never train again
def test_rejoin_check_fails():
    def change(folder):
        path = folder / "stim_control.hex"
        words = path.read_text().split()
        dead = [n // 6 for n, word in enumerate(words) if n % 6 == 4 and int(word, 16) & 0xF == 2]
        for index in range(dead[-1] + 1, len(words) // 6):
            words[index * 6 + 4] = "00000001"
        path.write_text("\n".join(words) + "\n")
    output = broken_case("dead_link", "bad_rejoin", change)
    assert "status[1] did not rise again" in output


def test_overflow_check_fails():
    def change(folder):
        path = folder / "stim_access.txt"
        path.write_text(path.read_text().replace(" 00000205\n", " 00000105\n"))
    output = broken_case("link5_ahead_36", "bad_overflow", change)
    assert "an overflow required" in output


def test_release_outcome_check_fails():
    def change(folder):
        path = folder / "expect_release.txt"
        path.write_text("".join("%d 5\n" % cycle for cycle in range(108)))
    output = broken_case("transmit_release", "bad_release_outcome", change)
    assert "frame sent while the transmitter is in reset" in output


def add_access(folder, line):
    path = folder / "stim_access.txt"
    path.write_text(path.read_text() + line + "\n")


def reset_index(folder):
    events = (folder / "stim_events.hex").read_text().split()
    return next(n for n, word in enumerate(events) if int(word, 16) & 1)


# A read that starts 5 us before the reset slot's marker holds the bus when
# the reset write should start, so the write takes effect late.
def test_late_reset_write_fails():
    def change(folder):
        add_access(folder, "%d -5000000 R 0002 00000000 00000000" % reset_index(folder))
    output = broken_case("core_reset", "late_reset_write", change)
    assert re.search(r"soft reset write 0 \(CONTROL 00000001\) took effect [\d.]+ ns after its event time",
                     output)


# A read at slot index 10 leaves no room for the warm-up read between the
# register setup and itself.
def test_warmup_read_without_room_fails():
    def change(folder):
        add_access(folder, "10 0 R 0002 00000000 00000000")
    output = broken_case("core_reset", "warmup_read_late", change)
    assert "warm-up read of LINK_STATUS started" in output


# The tap meant to be outside the eye is set inside it, so link 2 stays up
def test_tap_outside_eye_check_fails():
    binary = verilator_build("A")
    folder = BUILD / "cases" / "bad_manual_tap.A"
    make_case("manual_tap", "A", folder)
    code, output = simulate([str(binary), f"+case={folder}", "+tap_outside=41"], folder)
    passed, failed = summary(output)
    assert code != 0 and failed >= 2, output[-3000:]
    assert "with the link complete, tap outside the eye" in output
    assert "status[1] fell at" in output
