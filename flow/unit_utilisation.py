#!/usr/bin/env python3
# =============================================================================
# unit_utilisation.py : per-unit synthesis and packed site counts
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]

# Unit, top module, extra parameters
UNITS = [
    ("link_receiver",    "link_receiver",    {}),
    ("link_receiver_5",  "link_receiver",    {"LINK": 5, "DISTRIBUTED": 1}),
    ("link_reader",      "link_reader",      {}),
    ("stub_router",      "stub_router",      {}),
    ("ht_engine",        "ht_engine",        {}),
    ("ht_column",        "ht_column",        {"COLUMN": 0}),
    ("ht_walker",        "ht_walker",        {}),
    ("engine_queue",     "engine_queue",     {"WIDTH": 36, "DEPTH_BITS": 9}),
    ("candidate_merger", "candidate_merger", {}),
    ("link_transmitter", "link_transmitter", {}),
    ("spy_sram",         "spy_sram",         {}),
    ("register_file",    "register_file",    {}),
    ("slot_timing",      "slot_timing",      {}),
    ("board_clocks",     "board_clocks",     {}),
    ("clock_monitor",    "clock_monitor",    {}),
    ("reset_sync",       "reset_sync",       {}),
]

VARIANTS = {"A": 0, "B": 1}

# Synthesis statistics
STAT_CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D"]

# nextpnr packs I/O logic only next to a constrained pin, so these cells are
# taken out of the packed copy of a unit. None of them uses a TRELLIS_COMB site.
IO_LOGIC = ["DELAYF", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "ECLKSYNCB", "CLKDIVF"]

# Packed sites
PACK_SITES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]
PACK_LUTS = ["logic LUTs", "carry LUTs", "RAM LUTs", "RAMW LUTs"]

COLUMNS = [
    ("COMB",      "pack", "TRELLIS_COMB"),
    ("logic",     "pack", "logic LUTs"),
    ("carry",     "pack", "carry LUTs"),
    ("RAM",       "pack", "RAM LUTs"),
    ("RAMW",      "pack", "RAMW LUTs"),
    ("FF",        "pack", "TRELLIS_FF"),
    ("CCU2C",     "stat", "CCU2C"),
    ("DPR16X4",   "stat", "TRELLIS_DPR16X4"),
    ("DP16KD",    "pack", "DP16KD"),
    ("MULT18X18D", "pack", "MULT18X18D"),
]


class ReportError(Exception):
    pass


def sources():
    listing = (ROOT / "flow" / "sources.f").read_text()
    names = []
    for line in listing.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    return names


def has_parameter(module, name):
    text = (ROOT / "rtl" / f"{module}.v").read_text()
    header = text.split(");", 1)[0]
    return re.search(rf"parameter\s+(integer\s+)?{name}\b", header) is not None


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise ReportError(f"{command[0]} exit {result.returncode}, see {log}")


def parse_stat(path):
    text = path.read_text()
    if "Number of cells" not in text and not re.search(r"^\s+\d+\s+cells$", text, re.M):
        raise ReportError(f"{path}: no cell count")
    counts = {}
    for cell in STAT_CELLS:
        match = re.search(rf"^\s+(\d+)\s+{cell}$", text, re.M) \
            or re.search(rf"^\s+{cell}\s+(\d+)$", text, re.M)
        counts[cell] = int(match.group(1)) if match else 0
    return counts


def parse_pack(path):
    text = path.read_text()
    counts = {}
    for site in PACK_SITES:
        match = re.search(rf"^Info:\s+{site}:\s+(\d+)/\s*\d+", text, re.M)
        if not match:
            raise ReportError(f"{path}: no utilisation line for {site}")
        counts[site] = int(match.group(1))
    for kind in PACK_LUTS:
        match = re.search(rf"^Info:\s+{kind}:\s+(\d+)/", text, re.M)
        if not match:
            raise ReportError(f"{path}: no line for {kind}")
        counts[kind] = int(match.group(1))
    return counts


def measure(variant, unit, top, parameters, folder, yosys, nextpnr):
    slug = re.sub(r"[^a-z0-9]+", "_", unit).strip("_")
    work = folder / variant / slug
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{top}.json"
    packed = work / f"{top}_core.json"
    stat = work / "stat.txt"

    settings = dict(parameters)
    if has_parameter(top, "VARIANT"):
        settings["VARIANT"] = VARIANTS[variant]
    chparam = ""
    if settings:
        chparam = "chparam " + " ".join(f"-set {name} {value}" for name, value in settings.items()) + f" {top}; "

    script = (f"read_verilog -sv -Irtl {' '.join(sources())}; {chparam}"
              f"synth_ecp5 -nowidelut -top {top} -json {netlist}; tee -q -o {stat} stat; "
              f"delete {' '.join('t:' + cell for cell in IO_LOGIC)}; write_json {packed}")
    for stale in (netlist, packed, stat, work / "pack.log"):
        stale.unlink(missing_ok=True)
    run([yosys, "-q", "-l", str(work / "synth.log"), "-p", script], work / "synth.out")
    counts = {"stat": parse_stat(stat)}

    run([nextpnr, *DEVICE, "--json", str(packed), "--pack-only", "--out-of-context",
         "-l", str(work / "pack.log"), "-q"], work / "pack.out")
    counts["pack"] = parse_pack(work / "pack.log")
    return counts


def table(results, variant):
    header = ["Unit"] + [name for name, _, _ in COLUMNS]
    rows = []
    for unit, _, _ in UNITS:
        counts = results[(variant, unit)]
        rows.append([unit] + [f"{counts[source][key]:,}" for _, source, key in COLUMNS])
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(header[index].ljust(widths[index]) if index == 0 else header[index].rjust(widths[index])
                       for index in range(len(header)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(row[index].ljust(widths[index]) if index == 0 else row[index].rjust(widths[index])
                               for index in range(len(row))))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Per-unit synthesis and packed site counts")
    parser.add_argument("--build", default="build")
    parser.add_argument("--variants", default="A B")
    parser.add_argument("--units", default="", help="unit names, all when empty")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--out", default="")
    arguments = parser.parse_args()

    folder = (ROOT / arguments.build / "units").resolve()
    variants = arguments.variants.split()
    selected = arguments.units.split()
    global UNITS
    if selected:
        unknown = set(selected) - {unit for unit, _, _ in UNITS}
        if unknown:
            sys.exit(f"unit_utilisation: unknown units {' '.join(sorted(unknown))}")
        UNITS = [entry for entry in UNITS if entry[0] in selected]

    for tool in (arguments.yosys, arguments.nextpnr):
        try:
            subprocess.run([tool, "--version"], capture_output=True, check=True)
        except (OSError, subprocess.CalledProcessError) as error:
            sys.exit(f"unit_utilisation: {tool} cannot run ({error})")

    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(measure, variant, unit, top, parameters, folder,
                               arguments.yosys, arguments.nextpnr): (variant, unit)
                   for variant in variants for unit, top, parameters in UNITS}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            try:
                results[key] = future.result()
                print(f"{key[0]} {key[1]}: {results[key]['pack']['TRELLIS_COMB']} COMB", flush=True)
            except ReportError as error:
                failures.append(f"{key[0]} {key[1]}: {error}")

    if failures:
        for failure in sorted(failures):
            print(f"unit_utilisation: {failure}", file=sys.stderr)
        sys.exit(1)

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip()
    text = [f"Unit utilisation at {commit}, each unit synthesized alone "
            "(synth_ecp5 -nowidelut) and packed by nextpnr-ecp5 --pack-only --out-of-context.",
            "COMB is the packed TRELLIS_COMB count, split into logic, carry, RAM and RAMW LUTs "
            "as nextpnr counts them before packing. I/O logic cells (DDR, delay, edge clock) "
            "are taken out of the packed copy, because nextpnr packs them only next to a constrained pin.", ""]
    for variant in variants:
        text += [f"Variant {variant}", "", table(results, variant), ""]
    output = Path(arguments.out) if arguments.out else ROOT / arguments.build / "unit_utilisation.txt"
    output.write_text("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()
