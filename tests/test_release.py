# =============================================================================
# test_release.py : release summary over stand-in targets
# =============================================================================

import subprocess
import sys

from flow_fixtures import ROOT

# A recipe line that calls $(MAKE) runs even in a dry run, so the stand-in
# test and netlist-smoke targets leave a file when they are run with -n.
STAND_IN_MAKEFILE = """
test:
\t@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then : $(MAKE); touch build/dry_run_$@; fi
\t@cat reports/test.out
netlist-smoke:
\t@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then : $(MAKE); touch build/dry_run_$@; fi
\t@cp reports/netlist_smoke.txt build/
\t@echo "none"
tb-long:
\t@mkdir -p build/release
\t@echo '<testsuite><testcase name="test_icarus_four_state" time="41.0"/></testsuite>' > build/release/tb-long.xml
\t@cat reports/tb-long.out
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

# The same targets with every part written, for the detail strings
PASSING_TARGETS = """
rate-runs:
\t@cp reports/rate_runs.txt build/
\t@echo "none"
coverage:
\t@cp reports/coverage.txt build/
\t@echo "none"
check-copies:
\t@echo "check_copies: pass, 115 kept copies"
"""

TEST_OUT = """python3 -m pytest -q tests/test_lint.py
...                                                                      [100%]
3 passed in 20.41s
check_pins: 117 ports, 0 errors
python3 -m pytest -q tests/model
196 passed, 2 xfailed in 39.03s
69 passed in 81.00s (0:01:20)
139 passed, 2 xfailed in 333.50s (0:05:33)
4 passed in 0.03s
"""

TB_LONG_OUT = "bringing up nodes...\n113 passed, 16 xfailed in 733.14s (0:12:13)\n"

RATE_REPORT = """avarua-ht rate runs

commit   1855620
slots    2000 data slots after a warm-up of 24, 34 stubs on every link in every slot
runs     16, 16 passed with every frame equal to the model's

variant filter              efficiency  candidates    fakes    trunc   list  capacity     bend
A       on         99.83 % (7986/8000)       9.190    0.723  13.57 %      0        11   18.800
A       off        99.83 % (7986/8000)      12.263    3.780  24.84 %      0        11    0.000
B       on         86.75 % (6940/8000)      14.037    2.247  48.52 %    533      1038   13.963
B       off        86.75 % (6940/8000)      26.107   14.163  56.95 %   1010      1038    0.000

failures
none
"""

COVERAGE_REPORT = """file                         lines  covered   percent
rtl/spy_sram.v                 334      334     100.0
-----------------------------------------------------
total                         2177     2147      98.6
"""

SMOKE_REPORT = """A smoke: 25 passed, 0 failed, exit 0, compare.py exit 0
A bend_netlist: 25 passed, 0 failed, exit 0, compare.py exit 0
A bad expectation: 24 passed, 1 failed, exit 1 (fails as it must)
B smoke: 25 passed, 0 failed, exit 0, compare.py exit 0
B bend_netlist: 25 passed, 0 failed, exit 0, compare.py exit 0
B bad expectation: 24 passed, 1 failed, exit 1 (fails as it must)

failures
none
"""

REPORTS = {"test.out": TEST_OUT, "tb-long.out": TB_LONG_OUT, "rate_runs.txt": RATE_REPORT,
           "coverage.txt": COVERAGE_REPORT, "netlist_smoke.txt": SMOKE_REPORT}


def run_release(folder, makefile, reports):
    (folder / "Makefile").write_text(makefile)
    (folder / "reports").mkdir()
    for name, text in reports.items():
        (folder / "reports" / name).write_text(text)
    (folder / "build" / "A").mkdir(parents=True)
    (folder / "build" / "A" / "report_seed5.json").write_text("{}")
    command = [sys.executable, str(ROOT / "flow" / "release.py"), "--make", "make",
               "--pack", "A=5", "--pack", "B=6"]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    summary = (folder / "build" / "release_summary.txt").read_text()
    rows = {line.split()[0]: (line.split()[1], line[34:]) for line in summary.splitlines()[3:]
            if line.strip() and not line.startswith(("Each", "release:"))}
    return result, summary, rows


def test_release_lists_every_failed_and_missing_part(tmp_path):
    result, summary, full_rows = run_release(tmp_path, STAND_IN_MAKEFILE, REPORTS)
    assert result.returncode != 0
    rows = {name: row[0] for name, row in full_rows.items()}
    assert rows["checkout"] == "FAIL" and rows["synth"] == "pass"
    assert rows["test"] == "pass" and rows["tb-long"] == "pass" and rows["four-state"] == "pass"
    assert rows["rate-runs"] == "FAIL" and rows["signoff"] == "FAIL"
    assert rows["coverage"] == "missing" and rows["check-copies"] == "missing"
    assert rows["pack-A"] == "pass" and rows["pack-B"] == "FAIL"
    assert "exit 2, rate runs: B one-engine overload lost frames" in summary
    assert summary.splitlines()[-1] == "release: FAIL, 6 of 12 parts failed or missing"
    assert not list((tmp_path / "build").glob("dry_run_*")), "a target check ran a recipe"


def test_release_details_carry_the_figures(tmp_path):
    makefile = STAND_IN_MAKEFILE.replace("rate-runs:\n\t@echo \"rate runs: B one-engine overload "
                                         "lost frames\"; exit 1\n", "") + PASSING_TARGETS
    _, _, rows = run_release(tmp_path, makefile, REPORTS)
    details = {name: detail for name, (result, detail) in rows.items() if result == "pass"}
    assert details["test"] == "5 pytest sessions, 411 passed, 4 xfailed"
    assert details["tb-long"] == "113 passed, 16 xfailed"
    assert details["rate-runs"] == ("16 of 16 runs with every frame equal to the model's; track "
                                    "efficiency on/off A 99.83 % / 99.83 %, B 86.75 % / 86.75 % "
                                    "(build/rate_runs.txt)")
    assert details["coverage"] == "2,147 of 2,177 RTL lines (98.6 %)"
    assert details["netlist-smoke"] == ("A: smoke 25 passed, bend_netlist 25 passed; B: smoke 25 "
                                        "passed, bend_netlist 25 passed; bad expectation failed "
                                        "as it must on A and B")


def test_release_details_fail_on_bad_reports(tmp_path):
    makefile = STAND_IN_MAKEFILE.replace("rate-runs:\n\t@echo \"rate runs: B one-engine overload "
                                         "lost frames\"; exit 1\n", "") + PASSING_TARGETS
    reports = {"test.out": TEST_OUT.replace("4 passed in 0.03s", "1 failed, 3 passed in 0.05s"),
               "tb-long.out": "bringing up nodes...\n",
               "rate_runs.txt": "\n".join(line for line in RATE_REPORT.splitlines()
                                          if not line.startswith("B ")),
               "coverage.txt": COVERAGE_REPORT.replace("total", "sum"),
               "netlist_smoke.txt": SMOKE_REPORT.replace("B bad expectation: 24 passed, 1 failed, "
                                                         "exit 1 (fails as it must)",
                                                         "B bad expectation: 25 passed, 0 failed, "
                                                         "exit 0 (NOT SEEN TO FAIL)")}
    result, _, rows = run_release(tmp_path, makefile, reports)
    assert result.returncode != 0
    assert rows["test"] == ("FAIL", "a pytest session has 1 failed and 0 errors")
    assert rows["tb-long"] == ("FAIL", "no pytest summary line in the output")
    assert rows["rate-runs"] == ("FAIL", "build/rate_runs.txt lacks the track efficiency of B "
                                 "with the filter on and off")
    assert rows["coverage"] == ("FAIL", "build/coverage.txt has no total line")
    assert rows["netlist-smoke"] == ("FAIL", "build/netlist_smoke.txt: the bad expectation of B "
                                     "was not seen to fail")
