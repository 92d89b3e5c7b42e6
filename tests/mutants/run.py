#!/usr/bin/env python3
# =============================================================================
# run.py : plant each drawn fault and run its CI checks
# =============================================================================

import argparse
import difflib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "mutants" / "faults.json"
WORK = ROOT / "build" / "mutants"
CHECK_TIMEOUT = 1800

STATUSES = ("active", "equivalent", "removed")

FUZZY_ACCEPT = 0.5
FUZZY_MARGIN = 0.1


class PlacementError(Exception):
    pass


# =============================================================================
# Placement
# =============================================================================

def is_code(text):
    text = text.strip()
    return bool(text) and not text.startswith(("//", "#", "/*", "*"))


def neighbours(lines, index):
    """Nearest code lines above and below, stripped."""
    above = next((lines[position].strip() for position in range(index - 1, -1, -1) if is_code(lines[position])), "")
    below = next((lines[position].strip() for position in range(index + 1, len(lines)) if is_code(lines[position])), "")
    return above, below


def fragment_pattern(fragment):
    """The fragment with any whitespace allowed between its characters."""
    return re.compile(r"\s*".join(re.escape(character) for character in re.sub(r"\s+", "", fragment)))


def similarity(first, second):
    return difflib.SequenceMatcher(None, first, second).ratio()


def sibling_files(path):
    """Other files of the same folder and kind, where a moved line may have gone."""
    return sorted(candidate for candidate in path.parent.glob("*" + path.suffix) if candidate != path)


def place(row, root):
    """Find the row's line in the tree at root; return (path, index, mutated line, how)."""
    path = root / row["file"]
    files = ([path] if path.exists() else []) + (sibling_files(path) if path.parent.exists() else [])
    if not files:
        raise PlacementError("fault %d: %s and its folder are gone" % (row["id"], row["file"]))

    # Same text, best neighbours first, then the file of the draw, then nearest
    exact = []
    for candidate in files:
        lines = candidate.read_text().split("\n")
        for index, line in enumerate(lines):
            if line.strip() == row["text"]:
                above, below = neighbours(lines, index)
                score = (above == row["previous"]) + (below == row["next"])
                exact.append((-score, candidate != path, abs(index + 1 - row["line"]), candidate, index, line))
    if exact:
        exact.sort(key=lambda item: item[:3])
        _, moved, _, candidate, index, line = exact[0]
        indent = line[:len(line) - len(line.lstrip())]
        how = "exact" if not moved and index + 1 == row["line"] else "moved"
        if len(exact) > 1 and exact[0][:2] == exact[1][:2]:
            how += ", nearest of %d equal lines" % len(exact)
        return candidate, index, indent + row["mutated"], how

    # Rewritten line: it must still hold the changed fragment
    pattern = fragment_pattern(row["from"])
    scored = []
    for candidate in files:
        lines = candidate.read_text().split("\n")
        for index, line in enumerate(lines):
            matches = list(pattern.finditer(line))
            if len(matches) != 1:
                continue
            above, below = neighbours(lines, index)
            score = 0.6 * similarity(line.strip(), row["text"]) + 0.2 * similarity(above, row["previous"]) \
                + 0.2 * similarity(below, row["next"])
            scored.append((score, candidate, index, line, matches[0]))
    scored.sort(key=lambda item: -item[0])
    if scored and scored[0][0] >= FUZZY_ACCEPT and (len(scored) == 1 or scored[0][0] - scored[1][0] >= FUZZY_MARGIN):
        score, candidate, index, line, match = scored[0]
        return candidate, index, line[:match.start()] + row["to"] + line[match.end():], \
            "rewritten, similarity %.2f" % score
    best = "; best candidate %s:%d at %.2f" % (scored[0][1].relative_to(root), scored[0][2] + 1, scored[0][0]) \
        if scored else ""
    raise PlacementError("fault %d: cannot place %s line %d '%s' (fragment '%s')%s. If the logic of the line "
                         "was deleted, mark the row removed with the reason."
                         % (row["id"], row["file"], row["line"], row["text"], row["from"], best))


# =============================================================================
# Copies and checks
# =============================================================================

def copy_tree(root, destination):
    if destination.exists():
        shutil.rmtree(destination)

    def ignore(folder, names):
        skipped = {".git", "__pycache__", ".pytest_cache"}
        if Path(folder) == root:
            skipped.add("build")
        return [name for name in names if name in skipped]

    shutil.copytree(root, destination, ignore=ignore, symlinks=True)


def plant(row, root, destination):
    path, index, mutated, how = place(row, root)
    copy_tree(root, destination)
    target = destination / path.relative_to(root)
    lines = target.read_text().split("\n")
    original = lines[index]
    lines[index] = mutated
    target.write_text("\n".join(lines))
    changed = [number for number, (old, new) in enumerate(zip(path.read_text().split("\n"), lines)) if old != new]
    if changed != [index] or original == mutated:
        raise PlacementError("fault %d: planting changed lines %s of %s, not exactly line %d"
                             % (row["id"], changed, path.relative_to(root), index + 1))
    return "%s:%d (%s)" % (path.relative_to(root), index + 1, how), original.strip(), mutated.strip()


def commands(check):
    python = os.environ.get("PYTHON", "python3")
    match = re.fullmatch(r"tb:(\w+)-([AB])", check)
    if match:
        return [[python, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                 "tests/test_top.py::test_case[%s-%s]" % match.groups()]]
    if check.startswith("pytest:"):
        return [[python, "-m", "pytest", "-q", "-p", "no:cacheprovider", check[len("pytest:"):]]]
    match = re.fullmatch(r"pack-check-([AB])", check)
    if match:
        return [["make", "pack-check", "VARIANT=" + match.group(1)],
                [python, "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests/test_fit.py", "-k",
                 "packed_design_fits and " + match.group(1)]]
    if check in ("lint", "lint-clocking", "check-pins", "check-plls", "model-test"):
        return [["make", check]]
    raise ValueError("unknown check '%s'" % check)


def log_name(check):
    return re.sub(r"[^A-Za-z0-9.=-]+", "_", check)


def run_check(check, folder, log):
    """Outcome of one check: pass, fail, not built, crashed or timed out."""
    environment = dict(os.environ, TMPDIR="/tmp")

    # make lint runs its three Verilator runs in turn, and xdist puts them side by side
    if check == "lint":
        environment["PYTEST_ADDOPTS"] = "-n 3"
    output = []
    start = time.monotonic()
    outcome = "pass"
    for command in commands(check):
        output.append("$ " + " ".join(command))
        try:
            result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=CHECK_TIMEOUT,
                                    env=environment)
        except subprocess.TimeoutExpired:
            outcome = "timed out"
            break
        output.append(result.stdout + result.stderr)
        if result.returncode != 0:
            outcome = "fail"
            break
    text = "\n".join(output)
    log.write_text(text)
    return classify(check, outcome, text), time.monotonic() - start, text


def classify(check, outcome, text):
    """A failure counts only when the check ran to a verdict on a design that builds."""
    if outcome != "fail":
        return outcome
    if check.startswith(("tb:", "pytest:")) and "build failed, see" in text \
            or check.startswith("lint") and re.search(r"%Error(-\w+)?: (?!Exiting due to)", text):
        return "not built"
    if check.startswith("check-") and "Traceback (most recent call last)" in text \
            or "No rule to make target" in text:
        return "crashed"
    return outcome


def evidence(text):
    """A few lines of a failing check that show what it saw."""
    keys = re.compile(r"^(FAIL|ERROR|E  |check_pins: ERROR|check_plls: ERROR|%Warning|%Error|AssertionError|"
                      r"\S+ failed)|passed, \d+ failed|ERROR ", re.M)
    lines = [line.strip() for line in text.splitlines() if keys.search(line)]
    return lines[:4]


# =============================================================================
# Runs
# =============================================================================

def run_fault(row, root, work, keep):
    folder = work / ("fault-%d" % row["id"])
    result = {"id": row["id"], "checks": [], "verdict": "missed", "by": None, "placed": None}
    try:
        result["placed"], result["original"], result["mutated"] = plant(row, root, folder)
    except PlacementError as error:
        result.update(verdict="unplaced", message=str(error))
        return result
    for check in row["checks"]:
        outcome, seconds, text = run_check(check, folder, work / ("fault-%d.%s.log" % (row["id"], log_name(check))))
        result["checks"].append((check, outcome, seconds))
        if outcome != "pass":
            result["verdict"] = {"fail": "caught"}.get(outcome, outcome)
            result["by"] = check
            result["evidence"] = evidence(text)
            break
    if not keep and result["verdict"] == "caught" and (folder / "build").exists():
        shutil.rmtree(folder / "build")
    return result


def run_baseline(check, root, work):
    """Every check the faults use must pass on the unchanged tree."""
    outcome, seconds, _ = run_check(check, root, work / ("baseline.%s.log" % log_name(check)))
    return check, outcome, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--root", type=Path, default=ROOT, help="tree to copy and check")
    parser.add_argument("--work", type=Path, default=WORK, help="folder for the copies and logs")
    parser.add_argument("--jobs", type=int, default=4, help="faults checked side by side")
    parser.add_argument("--fault", type=int, action="append", help="run only these rows")
    parser.add_argument("--keep", action="store_true", help="keep the builds of the copies")
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    table = json.loads(arguments.table.read_text())
    rows = [row for row in table["faults"] if not arguments.fault or row["id"] in arguments.fault]
    active = [row for row in rows if row["status"] == "active"]
    unknown = [row["id"] for row in rows if row["status"] not in STATUSES
               or row["status"] != "active" and not row["note"].strip()]
    if unknown or not active:
        print("run.py: ERROR %s" % ("rows %s need a status of %s, and a note unless active"
                                    % (unknown, ", ".join(STATUSES)) if unknown else "no active fault to plant"))
        return 1
    arguments.work.mkdir(parents=True, exist_ok=True)

    for row in rows:
        if row["status"] != "active":
            print("fault %d: %s, not planted: %s" % (row["id"], row["status"], row["note"]))

    # Placement of every row first, so that a lost line stops the run early
    problems = []
    for row in active:
        try:
            place(row, root)
        except PlacementError as error:
            problems.append(str(error))
    if problems:
        for message in problems:
            print("run.py: ERROR " + message)
        print("run.py: %d of %d faults cannot be placed" % (len(problems), len(active)))
        return 1

    baseline_checks = sorted({check for row in active for check in row["checks"]})
    start = time.monotonic()
    # The testbench cases of the unchanged tree share one cached build, so they
    # can run side by side.
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool, \
            ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as baseline_pool:
        baseline = [baseline_pool.submit(run_baseline, check, root, arguments.work) for check in baseline_checks]
        futures = [pool.submit(run_fault, row, root, arguments.work, arguments.keep) for row in active]
        results = [future.result() for future in futures]
        baseline = [future.result() for future in baseline]

    # Report
    lines = []
    for check, outcome, seconds in baseline:
        lines.append("baseline: %-24s %-10s %6.0f s" % (check, outcome, seconds))
    for row, result in zip(active, results):
        lines.append("fault %d: %s %s" % (row["id"], row["operator"], result["placed"] or row["file"]))
        if result["verdict"] == "unplaced":
            lines.append("    " + result["message"])
        else:
            lines.append("    %s  ->  %s" % (result["original"], result["mutated"]))
        for check, outcome, seconds in result["checks"]:
            lines.append("    %-24s %-10s %6.0f s" % (check, outcome, seconds))
        for text in result.get("evidence", []):
            lines.append("    | " + text[:150])
        if not row["checks"]:
            lines.append("    no CI check reads this line")
        lines.append("    verdict: %s%s" % (result["verdict"], " by " + result["by"] if result["by"] else ""))

    failures = [check for check, outcome, _ in baseline if outcome != "pass"]
    uncaught = [result["id"] for result in results if result["verdict"] != "caught"]
    if failures:
        lines.append("run.py: ERROR the unchanged tree fails %s, so no verdict stands" % ", ".join(failures))
    if uncaught:
        lines.append("run.py: ERROR faults %s are not caught" % ", ".join(str(number) for number in uncaught))
    lines.append("run.py: %d faults planted, %d caught, %d not caught, baseline %s, %.0f s"
                 % (len(results), len(results) - len(uncaught), len(uncaught),
                    "fails" if failures else "passes", time.monotonic() - start))
    report = "\n".join(lines)
    print(report)
    (arguments.work / "report.txt").write_text(report + "\n")
    return 1 if failures or uncaught else 0


if __name__ == "__main__":
    sys.exit(main())
