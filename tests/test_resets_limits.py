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


def mask_slots(folder, spans, reason):
    """Flag 4 with the link in the mask for each (link, first slot, count)."""
    flags = (folder / "expect_flags.hex").read_text().split()
    masks = (folder / "expect_mask.hex").read_text().split()
    for link, first, count in spans:
        for index in range(first, first + count):
            assert flags[index] == "0", f"slot index {index}: flag {flags[index]} before the {reason} mask"
            flags[index] = "4"
            masks[index] = "%02x" % (int(masks[index], 16) | 1 << link)
    (folder / "expect_flags.hex").write_text("\n".join(flags) + "\n")
    (folder / "expect_mask.hex").write_text("\n".join(masks) + "\n")


# The tap link may be incomplete in the seven slots from the manual tap write
# inside the eye, and the case leaves it without stubs there
TAP_RETRAIN_SLOTS = 7


def mask_tap_retrain(folder):
    accesses = [line.split() for line in (folder / "stim_access.txt").read_text().splitlines()
                if not line.startswith("#")]
    inside, link = next((int(fields[0]), int(fields[3], 16)) for fields in accesses
                        if fields[2] == "T" and int(fields[4], 16) == 1)
    mask_slots(folder, [(link, inside, TAP_RETRAIN_SLOTS)], "retrain")


def run_manual_tap(variant, label="manual_tap", plusargs=(), corrupt=None):
    binary = verilator_build(variant)
    folder = BUILD / "cases" / f"{label}.{variant}"
    make_case("manual_tap", variant, folder)
    mask_tap_retrain(folder)
    if corrupt:
        corrupt(folder)
    code, output = simulate([str(binary), f"+case={folder}"] + list(plusargs), folder)
    return folder, code, output


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
def test_manual_tap(variant):
    assert_case_passed(*run_manual_tap(variant))


# A link that has passed frames keeps its taps through a header gap of two
# slots or more and aligns on its second returning header, so it may be
# incomplete in the slots of its first two headers back. The case leaves it
# without stubs there.
GAP_RETURN_SLOTS = 2


def header_gaps(folder):
    """(link, first slot index back) of every run of two or more idle slots."""
    modes = [int(word, 16) & 0xF for word in (folder / "stim_control.hex").read_text().split()]
    gaps = []
    for link in range(6):
        run = 0
        for index in range(len(modes) // 6):
            if modes[index * 6 + link] == 1:
                run += 1
                continue
            if run >= 2:
                gaps.append((link, index))
            run = 0
    return gaps


def mask_gap_return(folder, slots=GAP_RETURN_SLOTS):
    gaps = header_gaps(folder)
    assert gaps, "no header gap of two slots or more"
    mask_slots(folder, [(link, back, slots) for link, back in gaps], "gap")


def run_header_gap(case, variant, label=None, slots=GAP_RETURN_SLOTS):
    binary = verilator_build(variant)
    folder = BUILD / "cases" / f"{label or case}.{variant}"
    make_case(case, variant, folder)
    mask_gap_return(folder, slots)
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    return folder, code, output


@pytest.mark.parametrize("variant", VARIANTS)
def test_header_gap(variant):
    assert_case_passed(*run_header_gap("link4_gap_2", variant))


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
def test_long_header_gap(variant):
    assert_case_passed(*run_header_gap("link1_gap_3", variant))


# The transmitter sees a release only on the core cycles that the register
# write can reach, about 63 of the 108 tx_cycles in one core phase, so the
# four phases together must reach every cycle of RELEASE_CYCLES.
RELEASE_CYCLES = {78, 79, 80, 81, 82}
RELEASE_LINE = re.compile(r"^NOTE transmit release at tx_cycle (\d+), aimed at (\d+)", re.M)


def run_releases(variant, phase, label):
    folder, code, output = run_case("transmit_release", variant, [f"+pll_phase={phase}"],
                                    label=f"{label}{phase}")
    cycles = {int(cycle) for cycle, _ in RELEASE_LINE.findall(output)}
    return folder, code, output, cycles


@pytest.mark.parametrize("variant", VARIANTS)
def test_transmit_release(variant):
    folder, code, output, cycles = run_releases(variant, 0, "transmit_release_phase")
    assert_case_passed(folder, code, output)
    assert len(RELEASE_LINE.findall(output)) == len(RELEASE_CYCLES)


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
def test_transmit_release_phases(variant):
    seen, failures = set(), []
    for phase in range(4):
        # Own folders, so that the CI case may run beside this one
        folder, code, output, cycles = run_releases(variant, phase, "transmit_release_sweep_phase")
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


# Link 4 expected whole from its second returning header, one slot early
def test_gap_return_check_fails():
    folder, code, output = run_header_gap("link4_gap_2", "A", label="bad_gap_return", slots=1)
    passed, failed = summary(output)
    assert code != 0 and failed >= 1, output[-3000:]
    (link, back), = header_gaps(folder)
    assert re.search(r"^FAIL \d+ ps: slot index %d \(number \d+\) output link \d flag 0: word 34 "
                     r"[0-9a-f]+ expected [0-9a-f]+: incomplete 10/00"
                     % (back + 1), output, re.M), output[-3000:]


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


def assert_manual_tap_failed(output, text):
    passed, failed = summary(output)
    assert failed >= 1, output[-3000:]
    assert text in output, output[-3000:]


def tap_writes(folder):
    """Slot indices of the inside and outside tap writes."""
    writes = {int(fields[4], 16): int(fields[0])
              for fields in (line.split() for line in (folder / "stim_access.txt").read_text().splitlines())
              if fields[2:3] == ["T"]}
    return writes[1], writes[2]


def ignore_until_outside_tap(folder):
    inside, outside = tap_writes(folder)
    path = folder / "expect_flags.hex"
    flags = path.read_text().split()
    flags[inside:outside] = ["3"] * (outside - inside)
    path.write_text("\n".join(flags) + "\n")


# The inside tap set outside the eye, so the link stays down until the next
# write. Its frames are left unchecked, to keep the report to these checks.
@pytest.mark.long
def test_tap_retrain_check_fails():
    folder, code, output = run_manual_tap("A", "bad_tap_retrain", ["+tap_inside=1"],
                                          corrupt=ignore_until_outside_tap)
    assert_manual_tap_failed(output, "expected 1 to 7 slots from it")
    assert "status[1] not up from" in output


@pytest.mark.long
def test_tap_fall_check_fails():
    folder, code, output = run_manual_tap("A", "bad_tap_fall", ["+tap_fall_limit_ns=20"])
    assert_manual_tap_failed(output, "after the manual tap inside the eye, limit 20.0 ns")


def spoil_link_counts(folder):
    """One more of every link counter in the slot eight before the inside tap."""
    inside, _ = tap_writes(folder)
    path = folder / "expect_counts.hex"
    lines = path.read_text().split()
    for counter in range(12, 30):
        number = (inside - 8) * 31 + counter
        lines[number] = "%03x" % (int(lines[number], 16) + 1)
    path.write_text("\n".join(lines) + "\n")


@pytest.mark.long
def test_tap_counter_check_fails():
    folder, code, output = run_manual_tap("A", "bad_tap_counters", corrupt=spoil_link_counts)
    assert_manual_tap_failed(output, "LINK_INCOMPLETE of link 2 rose by")
    assert "LINK_INCOMPLETE of link 3 rose by" in output


# The tap meant to be outside the eye is set inside it, so link 2 is back
# after its retrain
def test_tap_outside_eye_check_fails():
    folder, code, output = run_manual_tap("A", "bad_manual_tap", ["+tap_outside=41"])
    passed, failed = summary(output)
    assert code != 0 and failed >= 2, output[-3000:]
    assert "with the link complete, tap outside the eye" in output
    assert "status[1] fell at" in output
