#!/usr/bin/env python3
# =============================================================================
# timing_summary.py : per-clock timing summary of a nextpnr run
# =============================================================================

import argparse
import json
import re
import sys

FAILED = 1
UNREADABLE = 2
HOLD_UNKNOWN = 3

USER_CONSTRAINT = re.compile(r"^Info: constraining clock net '(?P<net>.+)' to (?P<mhz>[0-9.]+) MHz$")
DERIVED_CONSTRAINT = re.compile(
    r"^Info:\s+Derived frequency constraint of (?P<mhz>[0-9.]+) MHz for net (?P<net>\S+)$")
FMAX_LINE = re.compile(
    r"^(?P<level>Info|ERROR): Max frequency for clock\s+'(?P<clock>.+)': (?P<achieved>[0-9.]+) MHz "
    r"\((?P<status>PASS|FAIL) at (?P<required>[0-9.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (?P<launch>.+?)\s+-> (?P<capture>.+?)\s*: (?P<ns>[0-9.]+) ns$")
HOLD_COUNT = re.compile(r"^Info: (?P<count>[0-9]+) Hold/min time violations \(showing [0-9]+ worst paths\):$")
HOLD_PATH = re.compile(r"^ERROR: Hold/min time violation for (clock '(?P<clock>[^']+)'|"
                       r"path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)'):$")
MESSAGE_COUNT = re.compile(r"^(?P<warnings>[0-9]+) warnings?, (?P<errors>[0-9]+) errors?$")
ROUTED = re.compile(r"^Info: (Router1 time|Router2 time|Routing complete)")


class Unreadable(Exception):
    pass


def base_net(clock):
    name = clock
    for edge in ("posedge ", "negedge "):
        if name.startswith(edge):
            name = name[len(edge):]
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def period_ns(mhz):
    return 1000.0 / mhz


# =============================================================================
# Inputs
# =============================================================================

def read_report(path):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise Unreadable("cannot read report %s: %s" % (path, error))
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            raise Unreadable("report %s has no '%s' section" % (path, section))
    if not report["fmax"]:
        raise Unreadable("report %s lists no clock" % path)
    for clock, entry in report["fmax"].items():
        if "achieved" not in entry or "constraint" not in entry:
            raise Unreadable("report entry for clock %s lacks 'achieved' or 'constraint'" % clock)
    return report


def read_log(path):
    try:
        with open(path) as log_file:
            lines = [line.rstrip("\n") for line in log_file]
    except OSError as error:
        raise Unreadable("cannot read log %s: %s" % (path, error))
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        raise Unreadable("log %s does not end normally" % path)

    routed_at = max((index for index, line in enumerate(lines) if ROUTED.match(line)), default=None)
    if routed_at is None:
        raise Unreadable("log %s has no routing result" % path)

    # Final timing block: the last run of Max frequency lines after routing,
    # then the Max delay lines, up to the slack histogram.
    block_start = None
    for index in range(routed_at, len(lines)):
        if FMAX_LINE.match(lines[index]):
            block_start = index
    if block_start is None:
        raise Unreadable("log %s has no post-route 'Max frequency' section" % path)
    while block_start > routed_at and FMAX_LINE.match(lines[block_start - 1]):
        block_start -= 1

    fmax = {}
    crossings = []
    accepted_errors = []
    index = block_start
    while index < len(lines) and not lines[index].startswith("Info: Slack histogram"):
        line = lines[index]
        index += 1
        if line.strip() in ("", "Info:"):
            continue
        match = FMAX_LINE.match(line)
        if match:
            if match.group("level") == "ERROR":
                if match.group("status") != "FAIL":
                    raise Unreadable("line %d of %s is an error for a passing clock: %s" % (index, path, line))
                accepted_errors.append(index - 1)
            fmax[match.group("clock")] = (float(match.group("achieved")), float(match.group("required")),
                                          match.group("status"))
            continue
        match = DELAY_LINE.match(line)
        if match:
            crossings.append((match.group("launch"), match.group("capture"), float(match.group("ns"))))
            continue
        raise Unreadable("unparsed line %d in the timing section of %s: %s" % (index, path, line))
    if index >= len(lines):
        raise Unreadable("log %s has no slack histogram after the timing section" % path)

    # nextpnr lists at most ten hold violations after the critical paths of
    # the final timing report, each as an error line.
    hold_total = 0
    hold_listed = {}
    for index in range(routed_at, block_start):
        match = HOLD_COUNT.match(lines[index])
        if match:
            hold_total = int(match.group("count"))
            continue
        match = HOLD_PATH.match(lines[index])
        if match:
            if not hold_total:
                raise Unreadable("line %d of %s lists a hold violation without a count: %s"
                                 % (index + 1, path, lines[index]))
            clock = base_net(match.group("clock") or match.group("capture"))
            hold_listed[clock] = hold_listed.get(clock, 0) + 1
            accepted_errors.append(index)

    if sum(hold_listed.values()) != min(hold_total, 10):
        raise Unreadable("log %s reports %d hold violations but lists %d"
                         % (path, hold_total, sum(hold_listed.values())))

    # Every other error line, and any mismatch with nextpnr's own error
    # count, means the run did more than miss timing.
    for index, line in enumerate(lines):
        if line.startswith("ERROR") and index not in accepted_errors:
            raise Unreadable("line %d of %s is an error other than a timing failure: %s" % (index + 1, path, line))
    counts = [MESSAGE_COUNT.match(line) for line in lines if MESSAGE_COUNT.match(line)]
    logged_errors = int(counts[-1].group("errors")) if counts else 0
    if logged_errors != len(accepted_errors):
        raise Unreadable("log %s counts %d errors but %d timing error lines were found"
                         % (path, logged_errors, len(accepted_errors)))

    constraint_source = {}
    constraint_mhz = {}
    for line in lines:
        match = USER_CONSTRAINT.match(line) or DERIVED_CONSTRAINT.match(line)
        if match:
            source = "user" if line.startswith("Info: constraining") else "derived"
            constraint_source.setdefault(match.group("net"), source)
            constraint_mhz.setdefault(match.group("net"), float(match.group("mhz")))

    return {
        "fmax": fmax,
        "crossings": crossings,
        "hold_total": hold_total,
        "hold_listed": hold_listed,
        "constraint_source": constraint_source,
        "constraint_mhz": constraint_mhz,
    }


def read_clock_sources(path):
    try:
        with open(path) as sources_file:
            return {base_net(net): pll for net, pll in json.load(sources_file).items()}
    except (OSError, ValueError, AttributeError) as error:
        raise Unreadable("cannot read clock sources %s: %s" % (path, error))


# =============================================================================
# Summary
# =============================================================================

def summarise(report, log, pll_of, target_mhz):
    if set(log["fmax"]) != set(report["fmax"]):
        raise Unreadable("clocks differ between report and log: %s" % sorted(set(log["fmax"]) ^ set(report["fmax"])))

    clocks = []
    for clock in sorted(report["fmax"], key=base_net):
        entry = report["fmax"][clock]
        achieved, required = entry["achieved"], entry["constraint"]
        log_achieved, log_required, log_status = log["fmax"][clock]
        if abs(log_achieved - achieved) > 0.01 or abs(log_required - required) > 0.01:
            raise Unreadable("clock %s: report says %.2f/%.2f MHz, log says %.2f/%.2f MHz"
                             % (clock, achieved, required, log_achieved, log_required))

        # nextpnr passes a clock only when the target is strictly below the
        # achieved frequency.
        setup = "pass" if required < achieved else "FAIL"
        if (setup == "pass") != (log_status == "PASS"):
            raise Unreadable("clock %s: setup status differs between report and log" % clock)

        name = base_net(clock)
        source = log["constraint_source"].get(name)
        if source is None and target_mhz is not None and abs(required - target_mhz) < 0.01:
            source = "--freq"
        listed = log["hold_listed"].get(name, 0)
        clocks.append({
            "clock": name,
            "required_mhz": required,
            "achieved_mhz": achieved,
            "setup_slack_ns": period_ns(required) - period_ns(achieved),
            "setup": setup,
            "hold": "FAIL" if listed else "no figure",
            "hold_violations_listed": listed,
            "constraint": source or "none",
        })

    # Transfers between two outputs of one PLL whose frequencies are whole
    # multiples are checked against one period of the faster clock. The skew
    # between the two PLL outputs is not part of the nextpnr delay.
    required_of = {clock["clock"]: clock["required_mhz"] for clock in clocks}
    transfers = []
    for launch, capture, delay in log["crossings"]:
        launch_net, capture_net = base_net(launch), base_net(capture)
        transfer = {"launch": launch_net, "capture": capture_net, "delay_ns": delay, "budget_ns": None,
                    "verdict": "not checked"}
        if pll_of is not None and launch_net in pll_of and pll_of.get(capture_net) == pll_of[launch_net]:
            frequencies = []
            for net in (launch_net, capture_net):
                mhz = required_of.get(net, log["constraint_mhz"].get(net))
                if mhz is None:
                    raise Unreadable("no frequency for the PLL output %s" % net)
                frequencies.append(mhz)
            fast, slow = max(frequencies), min(frequencies)
            if abs(fast / slow - round(fast / slow)) < 0.001:
                transfer["budget_ns"] = period_ns(fast)
                transfer["verdict"] = "pass" if delay <= transfer["budget_ns"] else "FAIL"
            else:
                transfer["verdict"] = "same PLL, not harmonic, not checked"
        transfers.append(transfer)

    return clocks, transfers


def print_summary(clocks, transfers, log, pll_of, critical_paths):
    width = max(len(clock["clock"]) for clock in clocks)
    print("%-*s %9s %9s %8s  %-5s %-10s %s" % (width, "clock", "required", "achieved", "slack", "setup", "hold",
                                               "constraint"))
    print("%-*s %9s %9s %8s" % (width, "", "MHz", "MHz", "ns"))
    for clock in clocks:
        print("%-*s %9.2f %9.2f %+8.2f  %-5s %-10s %s"
              % (width, clock["clock"], clock["required_mhz"], clock["achieved_mhz"], clock["setup_slack_ns"],
                 clock["setup"], clock["hold"], clock["constraint"]))

    if critical_paths is not None:
        for path in critical_paths:
            print()
            print("Critical path %s -> %s, %.2f ns" % (base_net(path["from"]), base_net(path["to"]),
                                                      sum(step[1] for step in path["steps"])))
            for kind, delay, cell, port in path["steps"]:
                print("  %-9s %6.2f  %s.%s" % (kind, delay, cell, port))

    print()
    print("Cross-domain paths (nextpnr reports the delay and checks nothing):")
    for transfer in transfers:
        verdict = transfer["verdict"]
        if transfer["budget_ns"] is not None:
            verdict = "same PLL, budget %.2f ns, %s" % (transfer["budget_ns"], verdict)
        print("  %-*s -> %-*s %6.2f ns  %s" % (width, transfer["launch"], width, transfer["capture"],
                                               transfer["delay_ns"], verdict))
    if not transfers:
        print("  none")
    if pll_of is None:
        print("  (no clock source map given, so transfers inside one PLL are not checked either)")

    print()
    if log["hold_total"]:
        print("Hold: nextpnr reports %d hold violations and lists %d of them."
              % (log["hold_total"], sum(log["hold_listed"].values())))
    else:
        print("Hold: nextpnr reports no hold violation.")
    print("nextpnr gives no hold figure for a clock that meets hold, so 'no figure' is not a pass.")


def critical_path_steps(report, path):
    result = []
    try:
        for entry in report["critical_paths"]:
            steps = [(step["type"], step["delay"], step["to"]["cell"], step["to"]["port"]) for step in entry["path"]]
            result.append({"from": entry["from"], "to": entry["to"], "steps": steps})
    except (KeyError, TypeError) as error:
        raise Unreadable("malformed critical path entry in %s: %s" % (path, error))
    return result


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report JSON file")
    parser.add_argument("--log", required=True, help="nextpnr log file")
    parser.add_argument("--clock-sources", help="JSON map of clock net to PLL from post_route_checks.py")
    parser.add_argument("--target-mhz", type=float,
                        help="--freq target of an out-of-context run, for clocks without an LPF constraint")
    parser.add_argument("--critical-paths", action="store_true", help="list the critical path of every clock")
    parser.add_argument("--json", help="also write the summary to this JSON file")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.report)
        log = read_log(arguments.log)
        pll_of = read_clock_sources(arguments.clock_sources) if arguments.clock_sources else None
        clocks, transfers = summarise(report, log, pll_of, arguments.target_mhz)
        paths = critical_path_steps(report, arguments.report) if arguments.critical_paths else None
    except Unreadable as error:
        print("timing_summary: UNREADABLE " + str(error))
        if arguments.json:
            with open(arguments.json, "w") as json_file:
                json.dump({"result": "unreadable", "reason": str(error)}, json_file, indent=1)
        sys.exit(UNREADABLE)

    print_summary(clocks, transfers, log, pll_of, paths)

    setup_failed = [clock["clock"] for clock in clocks if clock["setup"] == "FAIL"]
    hold_failed = [clock["clock"] for clock in clocks if clock["hold"] == "FAIL"]
    unconstrained = [clock["clock"] for clock in clocks if clock["constraint"] == "none"]
    transfers_failed = [transfer for transfer in transfers if transfer["verdict"] == "FAIL"]
    no_hold_figure = [clock["clock"] for clock in clocks if clock["hold"] == "no figure"]
    worst = min(clocks, key=lambda clock: clock["setup_slack_ns"])

    problems = []
    if setup_failed:
        problems.append("setup missed on %s" % ", ".join(setup_failed))
    if hold_failed or log["hold_total"]:
        problems.append("%d hold violations (listed on %s)" % (log["hold_total"], ", ".join(hold_failed) or "none"))
    if unconstrained:
        problems.append("no constraint on %s" % ", ".join(unconstrained))
    if transfers_failed:
        problems.append("%d same-PLL transfers over budget" % len(transfers_failed))

    if problems:
        result, status = "FAIL: " + "; ".join(problems), FAILED
    else:
        result, status = "setup met, hold not established (no figure on %d clocks)" % len(no_hold_figure), HOLD_UNKNOWN

    if arguments.json:
        with open(arguments.json, "w") as json_file:
            json.dump({"result": "fail" if status == FAILED else "hold not established", "clocks": clocks,
                       "transfers": transfers, "hold_violations": log["hold_total"], "problems": problems},
                      json_file, indent=1)

    print("timing_summary: %d clocks, worst setup slack %+.2f ns (%s), %s"
          % (len(clocks), worst["setup_slack_ns"], worst["clock"], result))
    sys.exit(status)


if __name__ == "__main__":
    main()
