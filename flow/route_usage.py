#!/usr/bin/env python3
# =============================================================================
# route_usage.py : general routing wire use by tile and unit
# =============================================================================

import argparse
import collections
import json
import re
import sys

# Every fabric tile (x 1 to 125, y 1 to 94) holds 64 general wires: H00, H01,
# V00 and V01 two each way, H02 and V02 eight and H06 and V06 four each way.
# The count was taken from nextpnr's wire list of the LFE5U-85F.
TILE_WIRES = 64
FABRIC     = (1, 1, 125, 94)

GENERAL = re.compile(r"^X(\d+)/Y(\d+)/([HV]0[0126])[A-Z]\d+$")


def unit_of(net_name, depth):
    parts = net_name.lstrip("$\\").split(".")
    unit = ".".join(parts[:depth]) if len(parts) > 1 else parts[0]
    return re.sub(r"\[\d+\]", "[]", unit)


def family_of(net_name):
    name = re.sub(r"\[\d+\]", "[]", net_name.lstrip("$\\"))
    return re.sub(r"_(TRELLIS|LUT4|CCU2C|DP16KD|PFUMX|L6MUX|DPR16X4|MULT18)\w*", "", name)


def read_routing(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        raise SystemExit("route_usage: %s holds %d modules, not one routed top" % (path, len(modules)))
    nets = {}
    for name, net in modules[0]["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING")
        if routing:
            nets[name] = routing.split(";")[0::3]
    if not nets:
        raise SystemExit("route_usage: %s carries no ROUTING attribute, so it was not routed" % path)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--hot", type=float, default=0.75, help="share of the tile's wires that makes it hot")
    parser.add_argument("--depth", type=int, default=2, help="name levels that make a unit")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--map", help="file for a character map of the use, one line for two rows")
    arguments = parser.parse_args()

    nets = read_routing(arguments.routed)

    # ---- count ----
    use = collections.Counter()
    owners = collections.defaultdict(collections.Counter)
    kinds = collections.Counter()
    per_net = collections.Counter()
    for name, wires in nets.items():
        for wire in wires:
            match = GENERAL.match(wire)
            if not match:
                continue
            tile = (int(match.group(1)), int(match.group(2)))
            use[tile] += 1
            owners[tile][name] += 1
            kinds[match.group(3)] += 1
            per_net[name] += 1
    if not use:
        raise SystemExit("route_usage: no general routing wire found in %s" % arguments.routed)

    x0, y0, x1, y1 = FABRIC
    fabric = [(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)]
    share = {tile: use[tile] / TILE_WIRES for tile in fabric}
    hot = [tile for tile in fabric if share[tile] >= arguments.hot]
    used = sum(use[tile] for tile in fabric)

    # ---- report ----
    print("route_usage: %d general wires in use, %.1f %% of the fabric's %d" %
          (used, 100.0 * used / (TILE_WIRES * len(fabric)), TILE_WIRES * len(fabric)))
    print("tiles at or above  50 %%: %5d   75 %%: %5d   90 %%: %5d   of %d" %
          (sum(share[t] >= 0.5 for t in fabric), sum(share[t] >= 0.75 for t in fabric),
           sum(share[t] >= 0.9 for t in fabric), len(fabric)))
    print("wires by kind:  " + "  ".join("%s %d" % item for item in sorted(kinds.items())))

    units = collections.Counter()
    hot_units = collections.Counter()
    for name, count in per_net.items():
        units[unit_of(name, arguments.depth)] += count
    for tile in hot:
        for name, count in owners[tile].items():
            hot_units[unit_of(name, arguments.depth)] += count
    hot_total = sum(hot_units.values()) or 1

    print()
    print("%-44s %9s %9s %7s" % ("unit", "wires", "on hot", "share"))
    for unit, count in hot_units.most_common(arguments.top):
        print("%-44s %9d %9d %6.1f%%" % (unit[:44], units[unit], count, 100.0 * count / hot_total))

    families = collections.Counter()
    for name, count in per_net.items():
        families[family_of(name)] += count
    print()
    print("%-72s %9s" % ("net family", "wires"))
    for family, count in families.most_common(arguments.top):
        print("%-72s %9d" % (family[:72], count))

    # ---- map ----
    if arguments.map:
        levels = " .:-=+*#%@"
        with open(arguments.map, "w") as handle:
            for y in range(y0, y1 + 1, 2):
                line = ""
                for x in range(x0, x1 + 1):
                    value = max(share[(x, y)], share.get((x, y + 1), 0.0))
                    line += levels[min(9, int(value * 10))]
                handle.write(line.rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
