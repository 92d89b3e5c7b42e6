#!/usr/bin/env python3
# =============================================================================
# router_churn.py : router1 rip-up and search work by net
# =============================================================================

# Reads the output of nextpnr --debug-router on standard input. The log of a
# full run is several hundred gigabytes, so it is counted as it streams and
# never stored. A summary is rewritten every minute, so that a run stopped
# early still leaves one. With --arcs the script stops after that many arcs,
# and nextpnr ends on the closed pipe.

import argparse
import collections
import json
import os
import re
import sys
import time

ARC      = re.compile(r"^Routing arc \d+ on net (.*) \((\d+) arcs total\):$")
VISITS   = re.compile(r"^  total number of visited nodes: (\d+)$")
RIPUP    = re.compile(r"^ +ripup wire X(\d+)/Y(\d+)/([A-Z]+)")
PROGRESS = re.compile(r"^Info: +(\d+) \|")


def family_of(net_name):
    name = re.sub(r"\[\d+\]", "[]", net_name.lstrip("$\\"))
    return re.sub(r"_(TRELLIS|LUT4|CCU2C|DP16KD|PFUMX|L6MUX|DPR16X4|MULT18)\w*", "", name)


class Churn:
    def __init__(self):
        self.routed   = 0
        self.routes   = collections.Counter()
        self.visits   = collections.Counter()
        self.arcs     = {}
        self.ripups   = collections.Counter()
        self.progress = ""
        self.net      = None

    def take(self, line):
        if line.startswith("Routing arc"):
            match = ARC.match(line)
            if not match:
                raise SystemExit("router_churn: unparsed arc line: %s" % line)
            self.net = match.group(1)
            self.routes[self.net] += 1
            self.routed += 1
            self.arcs[self.net] = int(match.group(2))
        elif line.startswith("  total number of visited"):
            match = VISITS.match(line)
            if not match or self.net is None:
                raise SystemExit("router_churn: unparsed visit line: %s" % line)
            self.visits[self.net] += int(match.group(1))
        elif "ripup wire" in line:
            match = RIPUP.match(line)
            if match:
                self.ripups[match.group(3)[:3]] += 1
        elif PROGRESS.match(line):
            self.progress = line.strip()

    def summary(self, top):
        routed = sum(self.routes.values())
        if routed == 0:
            raise SystemExit("router_churn: no 'Routing arc' line; was nextpnr run with --debug-router?")
        repeats = collections.Counter({net: count - self.arcs[net] for net, count in self.routes.items()})
        families = collections.Counter()
        family_visits = collections.Counter()
        for net, count in repeats.items():
            families[family_of(net)] += max(count, 0)
        for net, count in self.visits.items():
            family_visits[family_of(net)] += count
        return {
            "arcs_routed":   routed,
            "arcs_repeated": sum(max(count, 0) for count in repeats.values()),
            "visits":        sum(self.visits.values()),
            "progress":      self.progress,
            "ripped_wires":  dict(self.ripups),
            "nets":          [(net, self.arcs[net], self.routes[net], self.visits[net])
                              for net, _ in repeats.most_common(top)],
            "families":      [(family, count, family_visits[family]) for family, count in families.most_common(top)],
        }


def write(path, summary):
    with open(path + ".tmp", "w") as handle:
        json.dump(summary, handle, indent=1)
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="summary file (JSON)")
    parser.add_argument("--top", type=int, default=200)
    parser.add_argument("--arcs", type=int, default=0, help="stop after this many routed arcs")
    arguments = parser.parse_args()

    churn = Churn()
    written = time.time()
    for line in sys.stdin:
        churn.take(line.rstrip("\n"))
        if arguments.arcs and churn.routed >= arguments.arcs:
            break
        if time.time() - written > 60 and churn.routes:
            write(arguments.out, churn.summary(arguments.top))
            written = time.time()

    summary = churn.summary(arguments.top)
    write(arguments.out, summary)
    print("router_churn: %d arcs routed, %d of them again after a rip-up, %d nodes visited" %
          (summary["arcs_routed"], summary["arcs_repeated"], summary["visits"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
