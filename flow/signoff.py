#!/usr/bin/env python3
# =============================================================================
# signoff.py : sign-off table of one variant over its seeds
# =============================================================================

import argparse
import json
import os
import subprocess
import sys

def base_net(clock):
    name = clock.strip("'")
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError:
        return None


def read_status(path):
    text = read_text(path)
    if text is None or not text.strip().lstrip("-").isdigit():
        return None
    return int(text.strip())


def routed_figures(report_text):
    """Per-clock rows of the routed static timing: uncertainty, setup and hold slack in ns."""
    figures = {}
    problems = []
    in_table = False
    for line in (report_text or "").splitlines():
        if line.startswith("Setup and hold by capture clock"):
            in_table = True
            continue
        if not in_table:
            continue
        if not line.strip():
            break

        # Header lines start with the column title or with blanks
        if line.startswith("clock net") or line[0].isspace():
            continue
        fields = line.split()
        try:
            if len(fields) != 11:
                raise ValueError(line)
            period, setup_uncertainty, hold_uncertainty = (float(field) for field in fields[1:4])
            setup, hold, hold_near = float(fields[5]), float(fields[8]), float(fields[10])
        except ValueError:
            problems.append("unparsed line in the routed timing table: %s" % line.strip()[:80])
            continue
        figures[base_net(fields[0])] = {"period": period, "setup_uncertainty": setup_uncertainty,
                                        "hold_uncertainty": hold_uncertainty, "setup": setup, "hold": hold,
                                        "hold_near": hold_near}
    return figures, problems


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (git not available)"
    return commit + (" with uncommitted changes" if dirty else "")


# =============================================================================
# One seed
# =============================================================================

def judge_seed(folder, seed):
    """Return the printed section of one seed and its row of the overview."""
    lines = []
    reasons = []
    row = {"seed": seed, "run": "no run", "setup": "-", "hold": "-", "crossings": "-"}

    outcome = read_text(os.path.join(folder, "pnr_seed%s.outcome" % seed))
    outcome = outcome.strip() if outcome else "no result (synthesis or the run did not start)"
    lines.append("Place and route: %s" % outcome)
    if not outcome.startswith("complete"):
        row["run"] = "timed out" if outcome.startswith("timed out") else "failed"
        return lines, row, ["place and route " + outcome]
    row["run"] = "complete"

    timing = None
    text = read_text(os.path.join(folder, "timing_seed%s.json" % seed))
    if text is not None:
        try:
            timing = json.loads(text)
        except ValueError:
            timing = None
    if timing is None or timing.get("result") == "unreadable":
        reason = timing.get("reason", "") if timing else "timing_seed%s.json missing or not JSON" % seed
        lines.append("Timing summary: unreadable, %s" % reason)
        return lines, row, ["timing summary unreadable"]

    sta_status = read_status(os.path.join(folder, "sta_seed%s.status" % seed))
    sta_text = read_text(os.path.join(folder, "sta_seed%s.txt" % seed))
    figures, problems = routed_figures(sta_text)
    reasons += problems

    # Per-clock table, slack from the routed static timing with the clock uncertainty
    lines.append("")
    lines.append("%-50s %8s %8s %15s %17s  %s" % ("Clock", "Target", "nextpnr", "Uncertainty", "Routed slack",
                                                 "Result"))
    lines.append("%-50s %8s %8s %7s %7s %8s %8s" % ("", "MHz", "MHz", "setup", "hold", "setup", "hold"))
    setup_failed, hold_failed, missing = [], [], []

    def clock_row(name, target, achieved, failures):
        figure = figures.get(base_net(name))
        if figure is None:
            routed = "%7s %7s %8s %8s" % ("-", "-", "none", "none")
            failures.append("no routed figure")
            missing.append(name)
        else:
            routed = "%7.2f %7.2f %+8.2f %+8.2f" % (figure["setup_uncertainty"], figure["hold_uncertainty"],
                                                   figure["setup"], figure["hold"])
            if figure["setup"] < 0:
                failures.append("setup")
                setup_failed.append(name)
            if figure["hold"] < 0:
                failures.append("hold")
                hold_failed.append(name)
        lines.append("%-50s %8.2f %8s %s  %s" % (name, target, achieved, routed,
                                                 "FAIL (%s)" % ", ".join(failures) if failures else "pass"))

    listed = set()
    for clock in timing["clocks"]:
        name = clock["clock"]
        listed.add(base_net(name))
        failures = []
        if clock["setup"] != "pass":
            failures.append("setup (nextpnr)")
            setup_failed.append(name)
        if clock["constraint"] == "none":
            failures.append("no constraint")
            setup_failed.append(name)
        if clock["hold"] == "FAIL":
            failures.append("hold (nextpnr)")
            hold_failed.append(name)
        clock_row(name, clock["required_mhz"], "%.2f" % clock["achieved_mhz"], failures)

    # Clocks that nextpnr does not list, such as edge clocks
    for name in sorted(set(figures) - listed):
        clock_row(name, 1000.0 / figures[name]["period"], "-", [])
    row["setup"] = "FAIL" if setup_failed or missing else "met"
    row["hold"] = "FAIL" if hold_failed or missing else "met"
    if setup_failed:
        reasons.append("setup missed on %s" % ", ".join(sorted(set(setup_failed))))
    if hold_failed:
        reasons.append("hold failed on %d clocks" % len(set(hold_failed)))
    if missing:
        reasons.append("no routed setup and hold figure on %d clocks" % len(set(missing)))
    if timing.get("hold_violations"):
        reasons.append("nextpnr reports %d hold violations" % timing["hold_violations"])
    if sta_status is None:
        reasons.append("routed static timing did not run")
        lines.append("Routed static timing: no result")
    else:
        lines.append("Routed static timing: exit %d" % sta_status)
        if sta_status != 0:
            reasons.append("routed static timing exit %d" % sta_status)

    # Crossings
    lines.append("")
    lines.append("Crossing checks")
    transfers_failed = 0
    for transfer in timing["transfers"]:
        if transfer["budget_ns"] is None:
            continue
        transfers_failed += transfer["verdict"] != "pass"
        lines.append("  %-50s -> %-30s %6.2f ns against %.2f ns, %s (nextpnr delay without the clock uncertainty, "
                     "which the routed rows below include)"
                     % (transfer["launch"], transfer["capture"], transfer["delay_ns"], transfer["budget_ns"],
                        transfer["verdict"]))
    crossings_status = read_status(os.path.join(folder, "crossings_seed%s.status" % seed))
    crossings_text = read_text(os.path.join(folder, "crossings_seed%s.txt" % seed))
    if crossings_status is None:
        lines.append("  routed crossing checks: no result")
    else:
        lines.append("  routed crossing checks: exit %d" % crossings_status)
    for line in (crossings_text or "").splitlines():
        lines.append("    " + line)
    crossings_ok = transfers_failed == 0 and crossings_status == 0 and crossings_text is not None
    row["crossings"] = "pass" if crossings_ok else "FAIL"
    if not crossings_ok:
        reasons.append("crossing checks failed or did not run")

    return lines, row, reasons


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("--folder", required=True, help="build folder of the variant")
    parser.add_argument("--committed", required=True, help="committed seed")
    parser.add_argument("--seeds", required=True, nargs="+", help="sign-off seeds, the committed one included")
    parser.add_argument("--timeout", required=True, help="wall-clock limit of each run in seconds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.committed not in arguments.seeds:
        sys.exit("signoff: the committed seed %s is not among the seeds %s" % (arguments.committed, arguments.seeds))

    output = [
        "Sign-off of variant %s" % arguments.variant,
        "",
        "Checkout:        %s" % checkout(),
        "Command:         make signoff",
        "Seeds:           %s (committed %s), each run limited to %s s"
        % (" ".join(arguments.seeds), arguments.committed, arguments.timeout),
        "Rule:            every clock meets setup and hold on the committed seed and on at least one other seed",
    ]
    rows = []
    passed = []
    for seed in arguments.seeds:
        lines, row, reasons = judge_seed(arguments.folder, seed)
        row["result"] = "FAIL" if reasons else "pass"
        rows.append(row)
        if not reasons:
            passed.append(seed)
        title = "Seed %s%s" % (seed, " (committed)" if seed == arguments.committed else "")
        output += ["", "", title, "=" * len(title)] + lines
        output += ["", "Seed %s: %s" % (seed, "pass" if not reasons else "FAIL, " + "; ".join(reasons))]

    output += ["", "", "Overview", "========", ""]
    output.append("%-6s %-10s %-6s %-6s %-10s %s" % ("Seed", "Run", "Setup", "Hold", "Crossings", "Result"))
    for row in rows:
        output.append("%-6s %-10s %-6s %-6s %-10s %s"
                      % (row["seed"], row["run"], row["setup"], row["hold"], row["crossings"], row["result"]))

    others = [seed for seed in passed if seed != arguments.committed]
    signed_off = arguments.committed in passed and bool(others)
    output += ["", "signoff %s: %s (committed seed %s, other seeds passing: %s)"
               % (arguments.variant, "pass" if signed_off else "FAIL",
                  "pass" if arguments.committed in passed else "FAIL", " ".join(others) or "none")]

    with open(arguments.out, "w") as out_file:
        out_file.write("\n".join(output) + "\n")
    print(output[-1])
    sys.exit(0 if signed_off else 1)


if __name__ == "__main__":
    main()
