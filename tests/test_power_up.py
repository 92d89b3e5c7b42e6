# =============================================================================
# test_power_up.py : random start values in every flop and memory
# =============================================================================

import os
import re

import pytest

from test_top import (BUILD, PRIMITIVES, ROOT, SCHEDULE_LINE, VARIANTS, assert_case_passed,
                      cached_build, simulate, sources_of_testbench, summary)
from test_interface_outcomes import write_case

CASE_SCRIPT = ROOT / "tests" / "cases" / "power_up_cases.py"
SEEDS = range(1, 9)

# Every flop and memory without a start value takes a random one, and
# initial blocks and $readmemh still load theirs
RANDOM_BUILD_FLAGS = ["--x-initial", "unique", "--x-assign", "unique"]
RANDOM_RUN_FLAGS = ["+verilator+rand+reset+2"]

# A testbench register without a start value, printed at time 0
WITNESS = re.compile(r"^start value witness ([0-9a-f]{8})$", re.M)

# The quiet case drives no slot marker at all
NO_MARKER = ["+marker_move_slot=-2", "+marker_absent=100000"]


def random_start_build(variant):
    folder = BUILD / f"random_{variant}"
    jobs = int(os.environ.get("VERILATOR_JOBS", max(2, (os.cpu_count() or 4) // 2)))
    rtl = sorted((ROOT / "rtl").glob("*"))
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ps/1ps", "--top-module", "avarua_tb",
        f"-GVARIANT={0 if variant == 'A' else 1}",
        "--output-split", "4000", "--output-split-cfuncs", "4000", "-CFLAGS", "-O1",
        "-Irtl", f"-I{PRIMITIVES.relative_to(ROOT)}", "-DAVARUA_PROBES",
    ] + RANDOM_BUILD_FLAGS + [
        "-Mdir", str(folder), "-o", "sim", "-j", str(jobs),
    ] + [str(p.relative_to(ROOT)) for p in sources_of_testbench()]
    cached_build(folder, sources_of_testbench() + [p for p in rtl if p.suffix in (".vh", ".hex")], command)
    return folder / "sim"


def unchecked_frames(folder):
    path = folder / "expect_flags.hex"
    path.write_text("\n".join("3" for _ in path.read_text().split()) + "\n")


# Without a marker no frame is sent, so the quiet case leaves compare.py out,
# which has no slot to check there
def assert_quiet_passed(folder, code, output):
    passed, failed = summary(output)
    assert failed == 0 and code == 0, f"{failed} failed, see {folder / 'result.txt'}:\n" + \
        "\n".join(line for line in output.splitlines() if line.startswith("FAIL"))[:4000]
    assert passed > 0
    assert SCHEDULE_LINE.search(output), "no end-of-case read of the schedule flags"


CASES = {
    "power_up_table": ([], None, assert_case_passed),
    "power_up_quiet": (NO_MARKER, unchecked_frames, assert_quiet_passed),
}


def run_seed(case, variant, seed):
    binary = random_start_build(variant)
    plusargs, change, _ = CASES[case]
    folder = BUILD / "cases" / f"{case}_seed{seed}.{variant}"
    write_case(folder, [str(CASE_SCRIPT), "--case", case, "--variant", variant])
    if change:
        change(folder)
    code, output = simulate([str(binary), f"+case={folder}", "+power_up_check",
                             f"+verilator+seed+{seed}"] + RANDOM_RUN_FLAGS + plusargs, folder)
    return folder, code, output


# Specification sections 14.1 and 10.6, interface datasheet sections 3.2 and
# 3.4: with arbitrary start values the table is the configured one until a
# BEND_TABLE write, and SCHEDULE_STATUS and SCHEDULE_FAULTS read zero
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("case", sorted(CASES))
def test_power_up(case, variant):
    failures, witnesses = [], set()
    for seed in SEEDS:
        folder, code, output = run_seed(case, variant, seed)
        witnesses.update(WITNESS.findall(output))
        try:
            assert "power-up flags:" in output, "no power-up read of the schedule flags"
            CASES[case][2](folder, code, output)
        except AssertionError as error:
            failures.append(f"seed {seed}: {str(error)[:1500]}")
    # Without random start values every seed would run the same design
    assert len(witnesses) == len(SEEDS), f"start values of the seeds: {sorted(witnesses)}"
    assert not failures, f"{len(failures)} of {len(SEEDS)} seeds failed\n" + "\n".join(failures)
