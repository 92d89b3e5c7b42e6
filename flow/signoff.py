#!/usr/bin/env python3
# =============================================================================
# signoff.py : sign-off table of one variant over its seeds
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

# A line of the static timing report that starts with a clock net and gives
# its hold slack as the first number after the word "hold", in ns.
HOLD_LINE = re.compile(r"^\s*(?P<clock>\S+)\s.*?\bhold\b\D*?(?P<slack>[-+]?[0-9]+(\.[0-9]+)?)\s*ns", re.IGNORECASE)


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


def hold_slacks(report_text):
    slacks = {}
    in_table = False
    for line in (report_text or "").splitlines():
        match = HOLD_LINE.match(line)
        if match:
            clock = base_net(match.group("clock"))
            slack = float(match.group("slack"))
            slacks[clock] = min(slack, slacks.get(clock, slack))
            continue

        # Per-clock table of flow/routed_sta.py: the hold slack is the
        # second-last column
        if line.startswith("Setup and hold by capture clock"):
            in_table = True
            continue
        if in_table:
            fields = line.split()
            if not fields:
                in_table = False
            elif fields[0] != "clock":
                try:
                    slack = float(fields[-2])
                except (ValueError, IndexError):
                    continue
                clock = base_net(fields[0])
                slacks[clock] = min(slack, slacks.get(clock, slack))
    return slacks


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
    slacks = hold_slacks(sta_text)

    # Per-clock table
    lines.append("")
    lines.append("%-50s %8s %9s %12s %12s  %s" % ("Clock", "Target", "Achieved", "Setup slack", "Hold slack",
                                                 "Result"))
    lines.append("%-50s %8s %9s %12s %12s" % ("", "MHz", "MHz", "ns", "ns"))
    setup_failed, hold_failed = [], []
    for clock in timing["clocks"]:
        name = clock["clock"]
        failures = []
        if clock["setup"] != "pass":
            failures.append("setup")
            setup_failed.append(name)
        if clock["constraint"] == "none":
            failures.append("no constraint")
            setup_failed.append(name)
        if clock["hold"] == "FAIL":
            failures.append("hold (nextpnr)")
            hold_failed.append(name)
        if name in slacks:
            hold = "%+12.2f" % slacks[name]
            if slacks[name] < 0:
                failures.append("hold")
                hold_failed.append(name)
        else:
            hold = "%12s" % "no figure"
            failures.append("no hold figure")
            hold_failed.append(name)
        lines.append("%-50s %8.2f %9.2f %+12.2f %s  %s"
                     % (name, clock["required_mhz"], clock["achieved_mhz"], clock["setup_slack_ns"], hold,
                        "FAIL (%s)" % ", ".join(failures) if failures else "pass"))
    row["setup"] = "FAIL" if setup_failed else "met"
    row["hold"] = "FAIL" if hold_failed else "met"

    if setup_failed:
        reasons.append("setup missed on %s" % ", ".join(sorted(set(setup_failed))))
    if hold_failed:
        reasons.append("hold failed or without figure on %d clocks" % len(set(hold_failed)))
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
        lines.append("  %-50s -> %-30s %6.2f ns against %.2f ns, %s (nextpnr delay, PLL output skew not included)"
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
