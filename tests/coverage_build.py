# =============================================================================
# coverage_build.py : pytest plugin for line-coverage testbench runs
# =============================================================================

import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import test_top  # noqa: E402

COVERAGE_ROOT = test_top.ROOT / "build" / "coverage"
CONTROL = "tests/coverage.vlt"
BUILD_JOBS = os.environ.get("COVERAGE_BUILD_JOBS", "2")

# A renamed hook would leave the runs without coverage, so fail at load
for name in ("BUILD", "cached_build", "simulate", "run_case", "verilator_build"):
    if not hasattr(test_top, name):
        raise ImportError(f"coverage_build: tests/test_top.py has no {name}")

original_cached_build = test_top.cached_build
original_simulate = test_top.simulate

# The test module keeps its own build command, so the coverage build follows
# any change to it. Builds and case folders move under build/coverage to
# leave the regular testbench builds alone.
test_top.BUILD = COVERAGE_ROOT


def coverage_cached_build(folder, inputs, command):
    if command and command[0] == "verilator":
        command = list(command)
        command[1:1] = ["--coverage-line", CONTROL]
        if "-j" in command:
            command[command.index("-j") + 1] = BUILD_JOBS
        inputs = list(inputs) + [test_top.ROOT / CONTROL]
    return original_cached_build(folder, inputs, command)


def coverage_simulate(command, folder):
    if Path(command[0]).name == "sim":
        command = list(command) + [f"+verilator+coverage+file+{folder / 'coverage.dat'}"]
    return original_simulate(command, folder)


test_top.cached_build = coverage_cached_build
test_top.simulate = coverage_simulate
