# =============================================================================
# test_bend_filter.py : bend filter cases, filter-off runs, aimed writes
# =============================================================================

import re
import subprocess

import pytest

from test_top import (BUILD, ROOT, VARIANTS, assert_case_passed, make_case, run_case, simulate,
                      summary, verilator_build)

CI_CASES = ["bend_windows", "bend_ring", "bend_sample", "bend_refused", "bend_core_reset",
            "bend_full", "bend_netlist"]
LONG_CASES = ["bend_windows_long", "bend_ring_long", "bend_sample_long", "bend_refused_long",
              "bend_core_reset_long"]

# The CI cases of the top level and of the resets and limits. spi_first_cycle
# carries no stub, and manual_tap is a listed miss.
FILTER_OFF_CI = ["smoke"]
FILTER_OFF_LONG = [
    "single_track", "back_to_back", "radius_limits", "full_uniform", "full_zordered", "over_32",
    "full_list", "full_record", "crc_error", "late_frame", "dead_link", "crc_every_link",
    "link5_ahead_72", "link5_ahead_36", "core_reset", "transmit_reset", "sram_reset",
    "core_reset_first",
]

BEND_LINE = re.compile(r"^bend registers: BEND_STATUS ([0-9a-f]{8}), DROP_BEND (\d+)$", re.M)


# -----------------------------------------------------------------------------
# Filter cases
# -----------------------------------------------------------------------------

def assert_bend_case_passed(folder, code, output):
    assert_case_passed(folder, code, output)
    writes = [line for line in (folder / "register_writes.txt").read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    assert writes, "the case writes no register"
    assert BEND_LINE.search(output), "no end-of-case read of the bend registers"


@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("case", CI_CASES)
def test_bend_case(case, variant):
    assert_bend_case_passed(*run_case(case, variant))


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("case", LONG_CASES)
def test_long_bend_case(case, variant):
    assert_bend_case_passed(*run_case(case, variant))


# Every frame is ignored after the first reset_n pulse, so the BEND_STATUS
# reads after each write are the result.
@pytest.mark.parametrize("variant", VARIANTS)
def test_bend_first_cycle(variant):
    folder, code, output = run_case("bend_first_cycle", variant)
    reads = sum(1 for line in (folder / "stim_access.txt").read_text().splitlines()
                if line.split()[2:3] == ["R"])
    assert summary(output) == (reads + 4, 0) and code == 0, output[-3000:]


# -----------------------------------------------------------------------------
# Filter off
# -----------------------------------------------------------------------------

def set_case_key(path, key, value):
    lines = [line for line in path.read_text().splitlines() if line.split()[:1] != [key]]
    path.write_text("\n".join(lines + [f"{key} {value}"]) + "\n")


def run_filter_off(case, variant):
    binary = verilator_build(variant)
    folder = BUILD / "cases" / f"{case}_filter_off.{variant}"
    make_case(case, variant, folder)
    set_case_key(folder / "case.txt", "bend_enable", 0)
    result = subprocess.run(["python3", "model/run_model.py", str(folder)], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, f"run_model.py failed:\n{result.stdout}{result.stderr}"
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    assert_case_passed(folder, code, output)
    assert BEND_LINE.findall(output)[-1] == ("00000000", "0")


@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("case", FILTER_OFF_CI)
def test_filter_off(case, variant):
    run_filter_off(case, variant)


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("case", FILTER_OFF_LONG)
def test_long_filter_off(case, variant):
    run_filter_off(case, variant)


# -----------------------------------------------------------------------------
# Aimed register writes and checks seen to fail
# -----------------------------------------------------------------------------

# Each write leaves its register as the configuration has it, so the frames
# stay those of the model: THRESHOLD at the case's value and BEND_CONTROL
# with bank 0 and the filter on.
AIMED_WRITES = [(30, 0, 0x0002, 5), (37, 58, 0x0002, 5), (44, 59, 0x000D, 1), (51, 62, 0x000D, 1)]
CORE_CYCLE_PS = 14257
AIM_LINE = re.compile(r"register write \d+ \(\w+ to \w+\) at slot index \d+, c = \d+: "
                      r"took effect 1 core cycles off the aimed one")


def aimed_case(label):
    folder = BUILD / "cases" / f"{label}.A"
    make_case("smoke", "A", folder, ["--slots", "30"])
    (folder / "register_writes.txt").write_text(
        "# slot index, core cycle, address, data\n" +
        "".join("%d %d %04x %08x\n" % write for write in AIMED_WRITES))
    return folder


def test_aimed_writes():
    binary = verilator_build("A")
    folder = aimed_case("aimed_writes")
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    assert_case_passed(folder, code, output)


def test_write_one_cycle_late_fails():
    binary = verilator_build("A")
    folder = aimed_case("bad_aim")
    code, output = simulate([str(binary), f"+case={folder}",
                             f"+register_write_skew_ps={CORE_CYCLE_PS}"], folder)
    passed, failed = summary(output)
    assert code != 0 and failed == len(AIMED_WRITES)
    assert len(AIM_LINE.findall(output)) == len(AIMED_WRITES), output[-3000:]


def test_missing_register_writes_fails():
    binary = verilator_build("A")
    folder = BUILD / "cases" / "missing_writes.A"
    make_case("smoke", "A", folder)
    (folder / "register_writes.txt").unlink()
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    assert code != 0 and "register_writes.txt" in output


def test_bad_drop_bend_fails():
    binary = verilator_build("A")
    folder = BUILD / "cases" / "bad_drop_bend.A"
    make_case("smoke", "A", folder)
    text = (folder / "expect_bend.txt").read_text()
    drop_bend = int(re.search(r"drop_bend (\d+)", text).group(1))
    (folder / "expect_bend.txt").write_text(
        re.sub(r"drop_bend \d+", f"drop_bend {drop_bend + 1}", text))
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    passed, failed = summary(output)
    assert code != 0 and failed == 1
    assert f"expected {drop_bend + 1}" in output
