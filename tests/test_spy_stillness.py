# =============================================================================
# test_spy_stillness.py : held spy registers during the SRAM write
# =============================================================================

import re
import shutil
import subprocess

import pytest

from test_top import (BUILD, BUILD_TIMEOUT, ROOT, assert_case_passed, make_case, primitive_models,
                      run_case, simulate, summary, verilator_command)

pytestmark = pytest.mark.long

# One full event, at slot index 24
CASE = "full_uniform"

WATCHED = re.compile(r"^held spy registers: (\d+) events watched to done, (\d+) from the record request, "
                     r"(\d+) abandoned$", re.M)
HELD_FAILURE = re.compile(r"spy register (\w+) of slot (\d+) changed from \w+ to \w+ at the SRAM edge of "
                          r"[\d.]+ ns, before the writer was done")

# The stub request raised at event cycle 20, while positions up to 34 are
# still being stored, so event_stored changes after the writer has started.
# The writer's masks follow event_stored, so the data stay right.
STUB_START = "    localparam [7:0] STUB_START   = 8'd117;"
EARLY_STUB_START = "    localparam [7:0] STUB_START   = 8'd20;"


def build_from_copy(rtl, folder, variant):
    sources = [ROOT / "tb" / "avarua_tb.v", ROOT / "tb" / "sram_model.v"] + primitive_models() + \
        sorted(rtl.glob("*.v"))
    command = verilator_command(variant, folder, str(rtl), [str(path) for path in sources])
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    (folder.parent / "build.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"build failed:\n{result.stderr[-3000:]}"
    return folder / "sim"


def test_held_registers_watched():
    folder, code, output = run_case(CASE, "A", label="held_spy_registers")
    assert_case_passed(folder, code, output)
    found = WATCHED.findall(output)
    assert len(found) == 1, output[-3000:]
    done, records, abandoned = (int(number) for number in found[0])
    assert done > 0 and records == done and abandoned == 0, found[0]


# The copy differs from rtl/ in spy_sram.v alone, and the run reads the
# memory files of rtl/ from the repository root as every other run does.
def test_early_stub_request_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / "spy_sram.v"
    text = path.read_text()
    assert text.count(STUB_START) == 1, "STUB_START line not found in rtl/spy_sram.v"
    path.write_text(text.replace(STUB_START, EARLY_STUB_START))

    binary = build_from_copy(rtl, tmp_path / "sim", "A")
    folder = BUILD / "cases" / "held_spy_early_request.A"
    make_case(CASE, "A", folder)
    code, output = simulate([str(binary), f"+case={folder}"], folder)

    passed, failed = summary(output)
    assert code != 0 and failed >= 1, output[-3000:]
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    first = HELD_FAILURE.search(failures[0])
    assert first and first.group(1) == "event_stored", "\n".join(failures[:10])
    result = (folder / "result.txt").read_text()
    assert HELD_FAILURE.search(result), result[-3000:]
    assert re.search(r"^fail [1-9]\d*$", result, re.M), result[-3000:]
