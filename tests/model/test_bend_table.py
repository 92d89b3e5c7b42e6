# =============================================================================
# test_bend_table.py : committed bend tables against their generator
# =============================================================================

import subprocess
import sys

from conftest import ROOT

FILES = ("bend_table_a.hex", "bend_table_b.hex", "bend_boundary_a.hex", "bend_boundary_b.hex")


def test_committed_tables_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_bend_table.py"), "--out",
                    str(tmp_path)], check=True, capture_output=True)
    for name in FILES:
        assert (tmp_path / name).read_text() == (ROOT / "rtl" / name).read_text(), name


def test_table_file_shape():
    for name in FILES:
        lines = (ROOT / "rtl" / name).read_text().splitlines()
        assert lines[0].startswith("// %s : written by model/make_bend_table.py" % name)
        assert len(lines) == 1 + (256 if "table" in name else 8)
        assert all(len(line) == 3 and line == line.lower() and int(line, 16) < 2048
                   for line in lines[1:])
