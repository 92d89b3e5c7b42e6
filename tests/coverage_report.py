#!/usr/bin/env python3
# =============================================================================
# coverage_report.py : merged RTL line coverage against its bar
# =============================================================================

import argparse
import re
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BAR_PERCENT = 90.0
WAIVER = re.compile(r"^(rtl/\S+\.v)\s+(\d+)(?:-(\d+))?\s+(\S.*)$")
INFO_KEYS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH")


class CoverageError(Exception):
    pass


@dataclass
class Waiver:
    path: str
    first: int
    last: int
    reason: str
    used: bool = False


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def parse_info(text):
    """Hit count of every instrumented line, by file, from lcov text."""
    coverage, current = {}, None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "end_of_record":
            current = None
            continue
        key, _, value = line.partition(":")
        if key not in INFO_KEYS:
            raise CoverageError(f"info line {number}: cannot read {line!r}")
        if key == "SF":
            current = coverage.setdefault(value, {})
        elif key == "DA":
            if current is None:
                raise CoverageError(f"info line {number}: DA outside a file record")
            fields = value.split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CoverageError(f"info line {number}: cannot read {line!r}")
            current[int(fields[0])] = current.get(int(fields[0]), 0) + int(fields[1])
    return coverage


def parse_waivers(text):
    waivers = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found = WAIVER.match(line)
        if not found:
            raise CoverageError(f"waiver line {number}: cannot read {line!r}")
        first = int(found.group(2))
        last = int(found.group(3) or first)
        if last < first:
            raise CoverageError(f"waiver line {number}: range {first}-{last} runs backwards")
        waivers.append(Waiver(found.group(1), first, last, found.group(4).strip()))
    return waivers


# -----------------------------------------------------------------------------
# Evaluation
# -----------------------------------------------------------------------------

def uncovered_groups(lines):
    """Runs of missed lines with no hit line between them, as (first, last, lines)."""
    groups, current = [], []
    for line in sorted(lines):
        if lines[line] == 0:
            current.append(line)
        elif current:
            groups.append((current[0], current[-1], current))
            current = []
    if current:
        groups.append((current[0], current[-1], current))
    return groups


def evaluate(coverage, waivers, rtl_files, bar=BAR_PERCENT):
    """Table rows, totals, groups with their waivers, and the problems found."""
    problems, rows, groups = [], [], []
    rtl = {path: lines for path, lines in coverage.items() if path.startswith("rtl/")}
    total_lines = total_hit = 0
    for path in sorted(set(rtl) | set(rtl_files)):
        lines = rtl.get(path, {})
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((path, len(lines), hit))
        total_lines += len(lines)
        total_hit += hit
        for first, last, missed in uncovered_groups(lines):
            reasons = []
            unwaived = []
            for line in missed:
                match = [w for w in waivers if w.path == path and w.first <= line <= w.last]
                for waiver in match:
                    waiver.used = True
                    if waiver.reason not in reasons:
                        reasons.append(waiver.reason)
                if not match:
                    unwaived.append(line)
            groups.append((path, first, last, len(missed), reasons, unwaived))
            if unwaived:
                problems.append(f"{path} {first}-{last}: {len(unwaived)} missed lines "
                                "without a waiver")
    if total_lines == 0:
        problems.append("no RTL line carries a coverage point")
    for waiver in waivers:
        if not waiver.used:
            problems.append(f"waiver {waiver.path} {waiver.first}-{waiver.last} matches no "
                            "missed line")
    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    if percent < bar:
        problems.append(f"line coverage {percent:.2f} % is below {bar:.0f} %")
    return rows, (total_lines, total_hit, percent), groups, problems


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def report_lines(rows, totals, groups, problems, header):
    width = max([len(path) for path, _, _ in rows] + [10]) + 2
    lines = list(header) + ["", f"{'file':<{width}}{'lines':>8}{'covered':>9}{'percent':>10}",
                            "-" * (width + 27)]
    for path, count, hit in rows:
        share = f"{100.0 * hit / count:.1f}" if count else "no points"
        lines.append(f"{path:<{width}}{count:>8}{hit:>9}{share:>10}")
    total_lines, total_hit, percent = totals
    lines += ["-" * (width + 27),
              f"{'total':<{width}}{total_lines:>8}{total_hit:>9}{percent:>10.1f}", "",
              "missed line groups", ""]
    for path, first, last, count, reasons, unwaived in groups:
        span = f"{first}-{last}" if last != first else f"{first}"
        reason = "; ".join(reasons) if reasons else "NO WAIVER"
        if reasons and unwaived:
            reason += f" (lines {', '.join(map(str, unwaived))} NOT WAIVED)"
        lines.append(f"{path} {span} ({count}): {reason}")
    lines += ["", "problems"] + (problems or ["none"])
    return lines


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"{' '.join(command[:2])} failed:\n{result.stderr[-2000:]}")


def main():
    parser = argparse.ArgumentParser(description="Merge coverage data and check the bar.")
    parser.add_argument("--cases", default=str(ROOT / "build" / "coverage" / "cases"))
    parser.add_argument("--waivers", default=str(ROOT / "tests" / "coverage_waivers.txt"))
    parser.add_argument("--out", default=str(ROOT / "build" / "coverage.txt"))
    parser.add_argument("--runs-status", type=int, default=0,
                        help="exit status of the testbench runs")
    args = parser.parse_args()
    out = Path(args.out)
    out.unlink(missing_ok=True)
    merged = ROOT / "build" / "coverage" / "merged.dat"
    info = ROOT / "build" / "coverage" / "merged.info"

    try:
        data = sorted(Path(args.cases).glob("*/coverage.dat"))
        if not data:
            raise CoverageError(f"no coverage.dat under {args.cases}")
        run(["verilator_coverage", "--write", str(merged)] + [str(path) for path in data])
        run(["verilator_coverage", "--write-info", str(info), str(merged)])
        coverage = parse_info(info.read_text())
        waivers = parse_waivers(Path(args.waivers).read_text())
    except (CoverageError, OSError) as error:
        print(f"coverage_report.py: {error}", file=sys.stderr)
        return 1

    rtl_files = [str(path.relative_to(ROOT)) for path in sorted((ROOT / "rtl").glob("*.v"))]
    rows, totals, groups, problems = evaluate(coverage, waivers, rtl_files)
    if args.runs_status != 0:
        problems.insert(0, f"testbench runs exited with status {args.runs_status}")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip()
    header = ["avarua-ht RTL line coverage", "",
              f"commit    {commit}",
              "command   make coverage (Verilator --coverage-line, tb-test and tb-long cases, "
              "both variants)",
              f"runs      {len(data)} coverage files merged with verilator_coverage",
              f"bar       {BAR_PERCENT:.0f} % of the RTL lines, every missed group waived"]
    lines = report_lines(rows, totals, groups, problems, header)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
