#!/usr/bin/env python3
# ============================================================================
# make_bend_table.py : bend window tables and ring boundaries
# ============================================================================

import argparse
import os
import sys

from avarua import bend, geometry

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def coverage_misses(v, table, boundaries):
    """Track stubs on a grid of layer, radius, rho and spread that lose their column."""
    misses = []
    for layer in range(v.layers):
        for klass, module in enumerate(bend.layer_classes(v, layer)):
            if module is None:
                continue
            low, high = float(module.r_low), float(module.r_high)
            for step in range(41):
                r_cm = low + (high - low) * step / 40
                r_t = round((r_cm - geometry.T_CM) / geometry.R_UNIT)
                if bend.stub_class(r_t, boundaries[layer]) != klass:
                    continue
                for rho_step in range(-200, 201):
                    rho = geometry.RHO_MAX * rho_step / 200
                    for spread in (-bend.BEND_SPREAD, 0.0, bend.BEND_SPREAD):
                        value = bend.track_bend(layer, r_t, r_cm, rho, spread)
                        entry = table[bend.table_address(layer, klass, value)]
                        window = bend.decode_entry(v, entry)
                        column = bend.own_column(v, rho)
                        if window is None or not window[0] <= column <= window[1]:
                            misses.append((layer, klass, r_cm, rho, value))
    return misses


def write_table(path, name, table):
    with open(path, "w") as handle:
        handle.write("// %s : written by model/make_bend_table.py\n" % name)
        for entry in table:
            handle.write("%03x\n" % entry)


def write_boundaries(path, name, boundaries):
    with open(path, "w") as handle:
        handle.write("// %s : written by model/make_bend_table.py\n" % name)
        for value in boundaries:
            handle.write("%03x\n" % (value & 0x7FF))


def summary(v, table):
    lines = []
    for layer in range(v.layers):
        for klass in (0, 1):
            windows = []
            for value in range(bend.BEND_MIN, bend.BEND_MAX + 1):
                window = bend.decode_entry(v, table[bend.table_address(layer, klass, value)])
                windows.append("--" if window is None else "%d-%d" % window)
            lines.append("  layer %d class %d: %s" % (layer, klass, " ".join(windows)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the bend window tables and boundaries.")
    parser.add_argument("--out", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--summary", action="store_true", help="print every window")
    args = parser.parse_args()

    for name in ("A", "B"):
        v = geometry.variant(name)
        table = bend.configured_table(v)
        boundaries = bend.configured_boundaries(v)
        misses = coverage_misses(v, table, boundaries)
        if misses:
            print("make_bend_table.py: variant %s loses the own column of %d grid stubs, "
                  "first %s" % (name, len(misses), misses[0]), file=sys.stderr)
            return 1

        table_name = "bend_table_%s.hex" % name.lower()
        boundary_name = "bend_boundary_%s.hex" % name.lower()
        write_table(os.path.join(args.out, table_name), table_name, table)
        write_boundaries(os.path.join(args.out, boundary_name), boundary_name, boundaries)
        empty = sum(1 for entry in table if bend.decode_entry(v, entry) is None)
        print("variant %s: %d empty entries, boundaries %s"
              % (name, empty, " ".join("%03x" % (b & 0x7FF) for b in boundaries)))
        if args.summary:
            print("\n".join(summary(v, table)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
