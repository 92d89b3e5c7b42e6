# =============================================================================
# test_run.py : planted-bug runner and draw seen to fail
# =============================================================================

import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
LPF = "constraints/avarua_ht.lpf"

sys.path.insert(0, str(HERE))
import run  # noqa: E402


def lpf_row(identifier, predicate, change):
    """A fault row on the first LPF line that satisfies predicate."""
    lines = (ROOT / LPF).read_text().split("\n")
    index = next(number for number, line in enumerate(lines) if predicate(line))
    above, below = run.neighbours(lines, index)
    text = lines[index].strip()
    before, after = change(text)
    return {"id": identifier, "draw": 0, "commit": "-", "group": "settings", "file": LPF, "line": index + 1,
            "text": text, "previous": above, "next": below, "operator": "test", "from": before, "to": after,
            "mutated": text.replace(before, after, 1), "checks": ["check-pins"], "status": "active", "note": ""}


def run_table(tmp_path, rows, root=ROOT):
    table = tmp_path / "faults.json"
    table.write_text(json.dumps({"faults": rows}))
    result = subprocess.run([sys.executable, str(HERE / "run.py"), "--table", str(table), "--root", str(root),
                             "--work", str(tmp_path / "work")], capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def comment_row(identifier):
    return lpf_row(identifier, lambda line: re.match(r"# [A-Z][a-z]+ .*[a-z]$", line),
                   lambda text: (text.split()[-1], text.split()[-1].upper()))


def standard_row(identifier):
    return lpf_row(identifier, lambda line: "IO_TYPE=LVCMOS33" in line,
                   lambda text: ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"))


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def test_fault_in_a_comment_is_not_caught(tmp_path):
    code, output = run_table(tmp_path, [comment_row(1)])
    assert code != 0
    assert "verdict: missed" in output and "faults 1 are not caught" in output


def test_changed_standard_is_caught(tmp_path):
    code, output = run_table(tmp_path, [standard_row(1)])
    assert code == 0, output
    assert "verdict: caught by check-pins" in output


def test_one_missed_fault_fails_the_run(tmp_path):
    code, output = run_table(tmp_path, [standard_row(1), comment_row(2)])
    assert code != 0
    assert "1 caught, 1 not caught" in output


def test_lost_line_stops_the_run(tmp_path):
    row = standard_row(1)
    row.update(text="IOBUF PORT \"no_such_port\" IO_TYPE=LVDS;", previous="", next="",
               **{"from": "IO_TYPE=HSTL15", "to": "IO_TYPE=LVDS"})
    code, output = run_table(tmp_path, [row])
    assert code != 0
    assert "cannot place" in output


def test_failing_baseline_voids_the_verdicts(tmp_path):
    tree = tmp_path / "tree"
    run.copy_tree(ROOT, tree)
    lpf = tree / LPF
    lpf.write_text(re.sub(r'SITE "N6"', 'SITE "N7"', lpf.read_text(), count=1))
    code, output = run_table(tmp_path, [standard_row(1)], root=tree)
    assert code != 0
    assert "the unchanged tree fails check-pins" in output


def test_failing_simulation_is_not_a_build_failure():
    stopped = "E  FAIL 42166169 ps: slot index 24\n%Error: tb/avarua_tb.v:938: Verilog $stop\n"
    assert run.classify("tb:smoke-A", "fail", stopped) == "fail"
    assert run.classify("tb:smoke-A", "fail", "AssertionError: build failed, see build/tb/A/build.log") == "not built"
    assert run.classify("lint", "fail", "%Warning-WIDTH: x\n%Error: Exiting due to 1 warning(s)") == "fail"
    assert run.classify("lint", "fail", "%Error: rtl/x.v:3:1: syntax error") == "not built"
    assert run.classify("check-pins", "fail", "Traceback (most recent call last):") == "crashed"


def test_row_without_a_known_status_stops_the_run(tmp_path):
    row = standard_row(1)
    row["status"] = "skipped"
    code, output = run_table(tmp_path, [row])
    assert code != 0 and "need a status" in output


def test_unknown_check_is_rejected():
    with pytest.raises(ValueError):
        run.commands("tb:smoke")


# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

SOURCE = """module demo;
    assign ready = valid && !stall;

    assign spare = valid && !stall;
    assign other = mode;
endmodule
"""


def demo_row(**changes):
    row = {"id": 9, "file": "rtl/demo.v", "line": 2, "text": "assign ready = valid && !stall;",
           "previous": "module demo;", "next": "assign spare = valid && !stall;",
           "from": "valid && !stall;", "to": "valid || !stall;", "mutated": "assign ready = valid || !stall;"}
    row.update(changes)
    return row


def demo_tree(tmp_path, text):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "demo.v").write_text(text)
    return tmp_path


def test_placement_of_an_unchanged_line(tmp_path):
    path, index, mutated, how = run.place(demo_row(), demo_tree(tmp_path, SOURCE))
    assert (index, how) == (1, "exact")
    assert mutated == "    assign ready = valid || !stall;"


def test_placement_follows_a_moved_line(tmp_path):
    moved = SOURCE.replace("module demo;\n", "module demo;\n    wire unused;\n\n")
    path, index, mutated, how = run.place(demo_row(), demo_tree(tmp_path, moved))
    assert index == 3 and how.startswith("moved")


def test_placement_uses_the_neighbours(tmp_path):
    row = demo_row(line=4, text="assign spare = valid && !stall;", previous="assign ready = valid && !stall;",
                   next="assign other = mode;", mutated="assign spare = valid || !stall;")
    twin = SOURCE.replace("assign ready", "assign spare", 1).replace("module demo;\n", "module demo;\n\n\n")
    path, index, mutated, how = run.place(row, demo_tree(tmp_path, twin))
    assert index == 5


def test_placement_follows_a_rewritten_line(tmp_path):
    rewritten = SOURCE.replace("assign ready = valid && !stall;", "assign ready_out = valid  &&  !stall;")
    path, index, mutated, how = run.place(demo_row(), demo_tree(tmp_path, rewritten))
    assert index == 1 and how.startswith("rewritten")
    assert mutated == "    assign ready_out = valid || !stall;"


def test_placement_refuses_a_line_without_its_fragment(tmp_path):
    deleted = SOURCE.replace("assign ready = valid && !stall;", "assign ready = mode;")
    deleted = deleted.replace("assign spare = valid && !stall;", "assign spare = mode;")
    with pytest.raises(run.PlacementError):
        run.place(demo_row(), demo_tree(tmp_path, deleted))


# -----------------------------------------------------------------------------
# Draw
# -----------------------------------------------------------------------------

def test_table_has_three_faults_and_one_setting():
    rows = [row for row in json.loads((HERE / "faults.json").read_text())["faults"] if row["status"] == "active"]
    assert len(rows) >= 3
    assert any(row["file"].startswith(("constraints/", "flow/")) or row["group"] == "settings" for row in rows)


def test_table_is_reproduced_by_its_draws():
    result = subprocess.run([sys.executable, str(HERE / "draw.py"), "--verify"], capture_output=True, text=True,
                            timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr


def test_draw_verify_rejects_an_edited_row(tmp_path):
    table = json.loads((HERE / "faults.json").read_text())
    table["faults"][0]["to"] = table["faults"][0]["from"]
    edited = tmp_path / "faults.json"
    edited.write_text(json.dumps(table))
    result = subprocess.run([sys.executable, str(HERE / "draw.py"), "--verify", "--table", str(edited)],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode != 0 and "does not reproduce" in result.stdout
