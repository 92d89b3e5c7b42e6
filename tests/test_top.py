# =============================================================================
# test_top.py : top-level testbench and primitive self-tests
# =============================================================================

import fcntl
import hashlib
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "tb"
PRIMITIVES = ROOT / "tb" / "primitives"

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)

CI_CASES = [
    "smoke", "single_track", "back_to_back", "radius_limits", "full_uniform",
    "full_zordered", "over_32", "full_list", "full_record", "crc_error",
    "late_frame", "dead_link", "core_reset",
]
LONG_CASES = ["link_reset", "reference_loss", "engine_overload", "engine_boundary"]
VARIANTS = ["A", "B"]

# Marker edge at the ball from the bunch clock edge, at the two ends of the
# window of the slot marker budget
MARKER_ENDS = {"early": -3000, "late": 3000}
SCHEDULE_LINE = re.compile(r"^schedule flags: SCHEDULE_STATUS ([0-9a-f]{8}), SCHEDULE_FAULTS (\d+)$",
                           re.M)

SIMULATION_TIMEOUT = 1800
BUILD_TIMEOUT = 3000


# -----------------------------------------------------------------------------
# Sources and builds
# -----------------------------------------------------------------------------

def primitive_models():
    return sorted(p for p in PRIMITIVES.glob("*.v") if not p.name.startswith("selftest_"))


def sources_of_testbench():
    return [ROOT / "tb" / "avarua_tb.v", ROOT / "tb" / "sram_model.v"] + primitive_models() + \
        sorted((ROOT / "rtl").glob("*.v"))


def content_hash(paths, command):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in paths:
        digest.update(str(path.relative_to(ROOT)).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def cached_build(folder, inputs, command):
    """Run command once for these inputs; later calls reuse the result."""
    folder.parent.mkdir(parents=True, exist_ok=True)
    stamp = folder / "inputs.sha256"
    key = content_hash(inputs, command)
    with open(folder.parent / (folder.name + ".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if stamp.exists() and stamp.read_text() == key:
            return
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=BUILD_TIMEOUT)
        (folder / "build.log").write_text(result.stdout + result.stderr)
        assert result.returncode == 0, \
            f"build failed, see {folder / 'build.log'}:\n{result.stderr[-3000:]}"
        stamp.write_text(key)


def verilator_command(variant, folder, include, sources):
    jobs = int(os.environ.get("VERILATOR_JOBS", max(2, (os.cpu_count() or 4) // 2)))
    return [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ps/1ps", "--top-module", "avarua_tb",
        f"-GVARIANT={0 if variant == 'A' else 1}",
        "--output-split", "4000", "--output-split-cfuncs", "4000", "-CFLAGS", "-O1",
        f"-I{include}", f"-I{PRIMITIVES.relative_to(ROOT)}", "-DAVARUA_PROBES",
        "-Mdir", str(folder), "-o", "sim", "-j", str(jobs),
    ] + sources


def verilator_build(variant):
    folder = BUILD / variant
    rtl = sorted((ROOT / "rtl").glob("*"))
    command = verilator_command(variant, folder, "rtl",
                                [str(p.relative_to(ROOT)) for p in sources_of_testbench()])
    cached_build(folder, sources_of_testbench() + [p for p in rtl if p.suffix in (".vh", ".hex")], command)
    return folder / "sim"


def icarus_build(variant):
    folder = BUILD / f"icarus_{variant}"
    command = [
        "iverilog", "-g2012", "-o", str(folder / "sim.vvp"), "-s", "avarua_tb",
        f"-Pavarua_tb.VARIANT={0 if variant == 'A' else 1}",
        "-Irtl", f"-I{PRIMITIVES.relative_to(ROOT)}",
    ] + [str(p.relative_to(ROOT)) for p in sources_of_testbench()]
    rtl = sorted((ROOT / "rtl").glob("*"))
    cached_build(folder, sources_of_testbench() + [p for p in rtl if p.suffix in (".vh", ".hex")], command)
    return folder / "sim.vvp"


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def make_case(case, variant, folder, arguments=()):
    if folder.exists():
        shutil.rmtree(folder)
    folder.parent.mkdir(parents=True, exist_ok=True)
    for step in (["model/generate.py", "--case", case, "--variant", variant, "--out", str(folder)]
                 + list(arguments),
                 ["model/run_model.py", str(folder)]):
        result = subprocess.run(["python3"] + step, cwd=ROOT, capture_output=True, text=True,
                                timeout=600)
        assert result.returncode == 0, f"{step[0]} failed:\n{result.stdout}{result.stderr}"


def summary(output):
    """Counts from the closing line; a run without one has failed."""
    found = SUMMARY.findall(output)
    assert found, "no 'N passed, M failed' line:\n" + output[-3000:]
    passed, failed = (int(n) for n in found[-1])
    return passed, failed


def simulate(command, folder):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            timeout=SIMULATION_TIMEOUT)
    output = result.stdout + result.stderr
    (folder / "simulation.log").write_text(output)
    return result.returncode, output


def run_case(case, variant, plusargs=(), label=None):
    binary = verilator_build(variant)
    folder = BUILD / "cases" / f"{label or case}.{variant}"
    make_case(case, variant, folder)
    code, output = simulate([str(binary), f"+case={folder}"] + list(plusargs), folder)
    return folder, code, output


def assert_case_passed(folder, code, output):
    passed, failed = summary(output)
    assert failed == 0 and code == 0, f"{failed} failed, see {folder / 'result.txt'}:\n" + \
        "\n".join(line for line in output.splitlines() if line.startswith("FAIL"))[:4000]
    assert passed > 0
    assert SCHEDULE_LINE.search(output), "no end-of-case read of the schedule flags"
    compare = subprocess.run(["python3", "model/compare.py", str(folder)], cwd=ROOT,
                             capture_output=True, text=True, timeout=600)
    assert compare.returncode == 0, f"compare.py:\n{compare.stdout[-3000:]}{compare.stderr[-2000:]}"
    return passed


@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("case", CI_CASES)
def test_case(case, variant):
    assert_case_passed(*run_case(case, variant))


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("case", LONG_CASES)
def test_long_case(case, variant):
    assert_case_passed(*run_case(case, variant))


# The core PLL locks in one of four phases to the bunch clock. Every phase must
# give the same frames and the same latency.
@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("phase", [0, 1, 2, 3])
def test_core_phase(phase, variant):
    folder, code, output = run_case("single_track", variant, [f"+pll_phase={phase}"],
                                    label=f"single_track_phase{phase}")
    assert f"lock phase {phase}" in output
    assert_case_passed(folder, code, output)


# Full traffic with the marker at either end of its window
@pytest.mark.parametrize("variant", VARIANTS)
def test_marker_early(variant):
    run_marker_end("early", variant)


@pytest.mark.long
@pytest.mark.parametrize("variant", VARIANTS)
def test_marker_late(variant):
    run_marker_end("late", variant)


def run_marker_end(end, variant):
    offset = MARKER_ENDS[end]
    folder, code, output = run_case("full_uniform", variant, [f"+marker_offset_ps={offset}"],
                                    label=f"marker_{end}")
    assert f"marker offset {offset} ps" in output
    assert_case_passed(folder, code, output)


# Each flag is forced at its source, because no stimulus raises one
@pytest.mark.parametrize("variant", VARIANTS)
def test_schedule_fault(variant):
    folder, code, output = run_case("smoke", variant, ["+schedule_fault_check"],
                                    label="schedule_fault")
    assert_case_passed(folder, code, output)
    assert SCHEDULE_LINE.findall(output)[-1] == ("00000001", "1")


# -----------------------------------------------------------------------------
# Checks seen to fail
# -----------------------------------------------------------------------------

def rewrite_line(path, line_number, text):
    lines = path.read_text().splitlines()
    lines[line_number] = text
    path.write_text("\n".join(lines) + "\n")


def first_checked_slot(folder):
    flags = (folder / "expect_flags.hex").read_text().split()
    return next(n for n, flag in enumerate(flags) if flag == "0")


def test_bad_expectation_fails():
    binary = verilator_build("A")
    folder = BUILD / "cases" / "bad_expectation.A"
    make_case("smoke", "A", folder)
    slot = first_checked_slot(folder)
    rewrite_line(folder / "expect_words.hex", (slot * 2) * 36 + 33, "000000000001")
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    passed, failed = summary(output)
    assert code != 0 and failed >= 1
    assert "word 33" in output


def test_bad_latency_fails():
    binary = verilator_build("A")
    folder = BUILD / "cases" / "bad_latency.A"
    make_case("smoke", "A", folder)
    (folder / "expect_latency.txt").write_text("latency_ticks 99\n")
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    passed, failed = summary(output)
    assert code != 0 and failed >= 1
    assert "latency" in output


def test_missing_case_file_fails():
    binary = verilator_build("A")
    folder = BUILD / "cases" / "missing_file.A"
    make_case("smoke", "A", folder)
    (folder / "stim_events.hex").unlink()
    (folder / "case.txt").unlink()
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    assert code != 0
    assert not SUMMARY.search(output) or summary(output)[1] > 0


def test_bad_schedule_expectation_fails():
    binary = verilator_build("A")
    folder = BUILD / "cases" / "bad_schedule.A"
    make_case("smoke", "A", folder)
    code, output = simulate([str(binary), f"+case={folder}", "+schedule_status_expected=4"], folder)
    passed, failed = summary(output)
    assert code != 0 and failed == 1
    assert "SCHEDULE_STATUS 00000000, SCHEDULE_FAULTS 0, expected 00000004 and 0" in output


# The marker one word cycle late moves every frame 8.3 ns
def test_late_marker_fails():
    binary = verilator_build("A")
    folder = BUILD / "cases" / "bad_marker.A"
    make_case("smoke", "A", folder)
    code, output = simulate([str(binary), f"+case={folder}", "+marker_offset_ps=9000"], folder)
    passed, failed = summary(output)
    assert code != 0 and failed >= 1
    assert "latency" in output


def test_summary_requires_closing_line():
    with pytest.raises(AssertionError):
        summary("case smoke\n%Error: simulation stopped\n")


# -----------------------------------------------------------------------------
# Four-state run
# -----------------------------------------------------------------------------

# The build stays outside the expected failure below, which would otherwise
# take a testbench that Icarus cannot elaborate for the known issue.
@pytest.mark.long
def test_icarus_build():
    assert icarus_build("A").exists()


# Icarus keeps X and Z, so an unknown control output after reset fails the run.
@pytest.mark.long
def test_icarus_four_state():
    program = icarus_build("A")
    folder = BUILD / "cases" / "icarus_smoke.A"
    make_case("smoke", "A", folder)
    code, output = simulate(["vvp", "-n", str(program), f"+case={folder}"], folder)
    assert "unknown control output" not in output
    assert_case_passed(folder, code, output)


# -----------------------------------------------------------------------------
# Primitive self-tests
# -----------------------------------------------------------------------------

SELFTESTS = sorted(p.stem for p in PRIMITIVES.glob("selftest_*.v"))


def selftest_sources(name):
    return [PRIMITIVES / f"{name}.v"] + primitive_models() + [ROOT / "tb" / "sram_model.v"]


@pytest.mark.parametrize("name", SELFTESTS)
def test_primitive_icarus(name):
    folder = BUILD / "selftest" / f"icarus_{name}"
    sources = selftest_sources(name)
    command = ["iverilog", "-g2012", "-o", str(folder / "sim.vvp"), "-s", name,
               f"-I{PRIMITIVES.relative_to(ROOT)}"] + [str(p.relative_to(ROOT)) for p in sources]
    cached_build(folder, sources + [PRIMITIVES / "selftest.vh"], command)
    code, output = simulate(["vvp", "-n", str(folder / "sim.vvp")], folder)
    passed, failed = summary(output)
    assert code == 0 and failed == 0 and passed > 0, output[-3000:]


@pytest.mark.parametrize("name", SELFTESTS)
def test_primitive_verilator(name):
    folder = BUILD / "selftest" / f"verilator_{name}"
    sources = selftest_sources(name)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", name, f"-I{PRIMITIVES.relative_to(ROOT)}",
               "-Mdir", str(folder), "-o", "sim", "-j", "2"] + [str(p.relative_to(ROOT)) for p in sources]
    cached_build(folder, sources + [PRIMITIVES / "selftest.vh"], command)
    code, output = simulate([str(folder / "sim")], folder)
    passed, failed = summary(output)
    assert code == 0 and failed == 0 and passed > 0, output[-3000:]
