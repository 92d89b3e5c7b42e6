#!/usr/bin/env python3
# =============================================================================
# release.py : run every release check and collect the results
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

FOUR_STATE_TEST = "test_icarus_four_state"


def last_line(text):
    lines = [line.strip() for line in text.splitlines()
             if line.strip() and not line.startswith(("make: ***", "make["))]
    return lines[-1] if lines else "(no output)"


def shorten(text, width=140):
    return text if len(text) <= width else text[:width - 3] + "..."


# -----------------------------------------------------------------------------
# Part details
# -----------------------------------------------------------------------------

PYTEST_SUMMARY = re.compile(r"^=*\s*((?:\d+ [a-z]+(?:, )?)+) in [\d.]+s", re.M)
PYTEST_COUNT   = re.compile(r"(\d+) ([a-z]+)")
RUNS_LINE      = re.compile(r"^runs\s+(\d+), (\d+) passed with every frame equal", re.M)
TRACK_LINE     = re.compile(r"^([AB])\s+(on|off)\s+([\d.]+ %) \(\d+/\d+\)", re.M)
COVERAGE_TOTAL = re.compile(r"^total\s+(\d+)\s+(\d+)\s+([\d.]+)$", re.M)
SMOKE_CASE     = re.compile(r"^([AB]) (\w+): (\d+) passed, (\d+) failed, exit (\d+), "
                            r"compare\.py exit (\d+)$", re.M)
SMOKE_SPOILED  = re.compile(r"^([AB]) bad expectation: .*\((fails as it must|NOT SEEN TO FAIL)\)$",
                            re.M)


class DetailError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise DetailError("cannot read %s: %s" % (path, error)) from None


def pytest_sessions(text):
    """Counts by outcome of every pytest summary line, in order."""
    sessions = []
    for found in PYTEST_SUMMARY.finditer(text):
        counts = {}
        for number, outcome in PYTEST_COUNT.findall(found.group(1)):
            counts[outcome.rstrip("s") if outcome in ("errors", "warnings") else outcome] = int(number)
        sessions.append(counts)
    if not sessions:
        raise DetailError("no pytest summary line in the output")
    bad = [counts for counts in sessions if counts.get("failed") or counts.get("error")]
    if bad:
        raise DetailError("a pytest session has %d failed and %d errors"
                          % (bad[0].get("failed", 0), bad[0].get("error", 0)))
    return sessions


def counts_text(counts):
    return ", ".join("%d %s" % (counts[outcome], outcome)
                     for outcome in ("passed", "xfailed", "xpassed", "skipped") if outcome in counts)


def test_detail(text, build):
    sessions = pytest_sessions(text)
    total = {}
    for counts in sessions:
        for outcome, number in counts.items():
            total[outcome] = total.get(outcome, 0) + number
    return "%d pytest sessions, %s" % (len(sessions), counts_text(total))


def long_detail(text, build):
    sessions = pytest_sessions(text)
    if len(sessions) != 1:
        raise DetailError("%d pytest summary lines, one expected" % len(sessions))
    return counts_text(sessions[0])


def rate_detail(text, build):
    path = os.path.join(build, "rate_runs.txt")
    report = read_report(path)
    runs = RUNS_LINE.search(report)
    if not runs:
        raise DetailError("%s has no runs line" % path)
    tracks = {(variant, state): share for variant, state, share in TRACK_LINE.findall(report)}
    variants = ("A", "B")
    for variant in variants:
        if (variant, "on") not in tracks or (variant, "off") not in tracks:
            raise DetailError("%s lacks the track efficiency of %s with the filter on and off"
                              % (path, variant))
    return "%s of %s runs with every frame equal to the model's; track efficiency on/off %s (%s)" % (
        runs.group(2), runs.group(1),
        ", ".join("%s %s / %s" % (variant, tracks[(variant, "on")], tracks[(variant, "off")])
                  for variant in variants), path)


def coverage_detail(text, build):
    path = os.path.join(build, "coverage.txt")
    total = COVERAGE_TOTAL.search(read_report(path))
    if not total:
        raise DetailError("%s has no total line" % path)
    lines, hit, percent = int(total.group(1)), int(total.group(2)), total.group(3)
    return "%s of %s RTL lines (%s %%)" % (format(hit, ","), format(lines, ","), percent)


def smoke_detail(text, build):
    path = os.path.join(build, "netlist_smoke.txt")
    report = read_report(path)
    cases = {}
    for variant, label, passed, failed, code, compare in SMOKE_CASE.findall(report):
        if int(failed) or int(code) or int(compare):
            raise DetailError("%s %s: %s failed, exit %s, compare.py exit %s"
                              % (variant, label, failed, code, compare))
        cases.setdefault(variant, []).append("%s %s passed" % (label, passed))
    spoiled = dict(SMOKE_SPOILED.findall(report))
    if not cases:
        raise DetailError("%s has no netlist case line" % path)
    for variant in sorted(cases):
        if spoiled.get(variant) != "fails as it must":
            raise DetailError("%s: the bad expectation of %s was not seen to fail" % (path, variant))
    return "%s; bad expectation failed as it must on %s" % (
        "; ".join("%s: %s" % (variant, ", ".join(cases[variant])) for variant in sorted(cases)),
        " and ".join(sorted(cases)))


DETAILS = {"test": test_detail, "tb-long": long_detail, "rate-runs": rate_detail,
           "coverage": coverage_detail, "netlist-smoke": smoke_detail}


# -----------------------------------------------------------------------------
# Parts
# -----------------------------------------------------------------------------

# The rule database is printed while make fails on a target that does not
# exist, so no recipe runs. A dry run of the target itself would still run
# every recipe line that calls $(MAKE).
PROBE = "release-probe-no-such-target"


def target_defined(make, target):
    result = subprocess.run(make + ["-p", "-q", PROBE], capture_output=True, text=True)
    return re.search(r"^%s:" % re.escape(target), result.stdout, re.M) is not None


def run_part(make, name, arguments, outputs, folder, build="build"):
    """Run one make target and return (result, seconds, detail)."""
    target = arguments[0]
    if not target_defined(make, target):
        return "missing", 0, "no make target '%s'" % target
    log_path = os.path.join(folder, name + ".out")
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(make + arguments, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    with open(log_path) as log:
        text = log.read()
    absent = [path for path in outputs if not os.path.isfile(path)]
    if status != 0:
        return "FAIL", seconds, "exit %d, %s" % (status, last_line(text))
    if absent:
        return "FAIL", seconds, "%s not written" % ", ".join(absent)
    if name not in DETAILS:
        return "pass", seconds, last_line(text)
    try:
        return "pass", seconds, DETAILS[name](text, build)
    except DetailError as error:
        return "FAIL", seconds, str(error)


def four_state_result(junit_path):
    try:
        tree = ElementTree.parse(junit_path)
    except (OSError, ElementTree.ParseError) as error:
        return "FAIL", "cannot read %s: %s" % (junit_path, error)
    cases = [case for case in tree.iter("testcase") if case.get("name") == FOUR_STATE_TEST]
    if not cases:
        return "missing", "%s is not in %s" % (FOUR_STATE_TEST, junit_path)
    for case in cases:
        for kind in ("failure", "error", "skipped"):
            if case.find(kind) is not None:
                return "FAIL", "%s %s" % (FOUR_STATE_TEST, kind)
    return "pass", "%s passed in %.0f s" % (FOUR_STATE_TEST, float(cases[0].get("time", 0)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--make", default="make", help="make command")
    parser.add_argument("--pack", action="append", required=True, help="VARIANT=SEED of a committed image")
    arguments = parser.parse_args()

    make = arguments.make.split() + ["--no-print-directory"]
    folder = os.path.join(arguments.build, "release")
    os.makedirs(folder, exist_ok=True)
    junit = os.path.join(folder, "tb-long.xml")
    rows = []

    # Checkout
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    if status.returncode != 0 or not commit:
        rows.append(("checkout", "FAIL", 0, "git status failed"))
    elif status.stdout.strip():
        rows.append(("checkout", "FAIL", 0, "commit %s with %d changed or untracked files"
                     % (commit, len(status.stdout.splitlines()))))
    else:
        rows.append(("checkout", "pass", 0, "commit %s, clean" % commit))

    # The netlists of both variants come first, side by side, so that the
    # sign-off runs and the parts that read the netlists (the pack check of
    # the test part, the netlist smoke test and the kept-copy check) find
    # them built and never write them at the same time.
    synth_started = time.time()
    synth_runs = [threading.Thread(target=lambda variant=variant: synth_results.append(
        (variant, run_part(make, "synth-" + variant, ["synth", "VARIANT=" + variant], [], folder))))
        for variant in "AB"]
    synth_results = []
    for thread in synth_runs:
        thread.start()
    for thread in synth_runs:
        thread.join()
    failed_synth = ["%s: %s" % (variant, result[2]) for variant, result in sorted(synth_results)
                    if result[0] != "pass"]
    rows.append(("synth", "FAIL" if failed_synth else "pass", time.time() - synth_started,
                 "; ".join(failed_synth) if failed_synth else "both netlists built"))

    # The sign-off runs take hours on their own cores, so they start now and
    # the simulation and test parts run beside them.
    signoff_outputs = [os.path.join(arguments.build, "signoff_%s.txt" % variant) for variant in "AB"]
    signoff_result = []
    signoff_run = threading.Thread(target=lambda: signoff_result.append(
        run_part(make, "signoff", ["signoff"], signoff_outputs, folder)))
    signoff_run.start()

    parts = [
        ("test", ["test"], []),
        ("tb-long", ["tb-long", "PYTEST_FLAGS=--junitxml=" + junit], [junit]),
        ("rate-runs", ["rate-runs"], [os.path.join(arguments.build, "rate_runs.txt")]),
        ("coverage", ["coverage"], [os.path.join(arguments.build, "coverage.txt")]),
        ("netlist-smoke", ["netlist-smoke"], [os.path.join(arguments.build, "netlist_smoke.txt")]),
        ("check-copies", ["check-copies"], []),
    ]
    for name, target, outputs in parts:
        if name == "tb-long" and os.path.exists(junit):
            os.remove(junit)
        result, seconds, detail = run_part(make, name, target, outputs, folder, arguments.build)
        rows.append((name, result, seconds, detail))
        if name == "tb-long":
            result, detail = four_state_result(junit)
            rows.append(("four-state", result, 0, detail))
    signoff_run.join()
    rows.append(("signoff",) + signoff_result[0])

    # Committed images
    for pack in arguments.pack:
        variant, _, seed = pack.partition("=")
        bitstream = os.path.join(arguments.build, variant, "avarua_ht_seed%s.bit" % seed)
        report = os.path.join(arguments.build, variant, "report_seed%s.json" % seed)
        if not os.path.isfile(report):
            rows.append(("pack-" + variant, "FAIL", 0, "seed %s has no complete run, so nothing to pack" % seed))
            continue
        result, seconds, detail = run_part(make, "pack-" + variant, ["pack", "VARIANT=" + variant, "SEED=" + seed],
                                           [bitstream], folder)
        if result == "pass":
            detail = "%s, %d bytes" % (bitstream, os.path.getsize(bitstream))
        rows.append(("pack-" + variant, result, seconds, detail))

    failed = [row for row in rows if row[1] != "pass"]
    lines = ["Release checks of commit %s" % (commit or "unknown"), "",
             "%-14s %-8s %8s  %s" % ("Part", "Result", "Time (s)", "Detail")]
    for name, result, seconds, detail in rows:
        lines.append("%-14s %-8s %8.0f  %s" % (name, result, seconds, shorten(detail)))
    lines += ["", "Each part's output is in %s/<part>.out." % folder,
              "release: %s" % ("pass" if not failed else "FAIL, %d of %d parts failed or missing"
                                % (len(failed), len(rows)))]

    with open(os.path.join(arguments.build, "release_summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
