# =============================================================================
# test_release.py : release summary over stand-in targets
# =============================================================================

import subprocess
import sys

from flow_fixtures import ROOT

# A recipe line that calls $(MAKE) runs even in a dry run, so the stand-in
# test target leaves a file when it is run with -n.
STAND_IN_MAKEFILE = """
test netlist-smoke:
\t@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then : $(MAKE); touch build/dry_run_$@; fi
\t@echo "3 passed"
tb-long:
\t@mkdir -p build/release
\t@echo '<testsuite><testcase name="test_icarus_four_state" time="41.0"/></testsuite>' > build/release/tb-long.xml
\t@echo "17 passed"
rate-runs:
\t@echo "rate runs: B one-engine overload lost frames"; exit 1
signoff:
\t@touch build/signoff_A.txt build/signoff_B.txt
\t@echo "signoff B: FAIL"; exit 1
synth:
\t@echo "synthesised $(VARIANT)"
pack:
\t@touch build/$(VARIANT)/avarua_ht_seed$(SEED).bit
"""


def test_release_lists_every_failed_and_missing_part(tmp_path):
    (tmp_path / "Makefile").write_text(STAND_IN_MAKEFILE)
    (tmp_path / "build" / "A").mkdir(parents=True)
    (tmp_path / "build" / "A" / "report_seed5.json").write_text("{}")
    command = [sys.executable, str(ROOT / "flow" / "release.py"), "--make", "make",
               "--pack", "A=5", "--pack", "B=6"]
    result = subprocess.run(command, cwd=tmp_path, capture_output=True, text=True)
    assert result.returncode != 0
    summary = (tmp_path / "build" / "release_summary.txt").read_text()
    rows = {line.split()[0]: line.split()[1] for line in summary.splitlines()[3:] if line.strip()}
    assert rows["checkout"] == "FAIL" and rows["synth"] == "pass"
    assert rows["test"] == "pass" and rows["tb-long"] == "pass" and rows["four-state"] == "pass"
    assert rows["rate-runs"] == "FAIL" and rows["signoff"] == "FAIL"
    assert rows["coverage"] == "missing" and rows["check-copies"] == "missing"
    assert rows["pack-A"] == "pass" and rows["pack-B"] == "FAIL"
    assert "exit 2, rate runs: B one-engine overload lost frames" in summary
    assert summary.splitlines()[-1] == "release: FAIL, 6 of 12 parts failed or missing"
    assert not list((tmp_path / "build").glob("dry_run_*")), "a target check ran a recipe"
