#!/usr/bin/env python3
# =============================================================================
# netlist_smoke.py : smoke case and block forms on the netlists
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))

import test_top  # noqa: E402

VARIANTS = ["A", "B"]
PRIMITIVES = ROOT / "tb" / "primitives"
CELL_WRAPPER = ROOT / "tests" / "netlist_cells.v"
NETLIST_TOP = ROOT / "tests" / "netlist_top.v"
YOSYS_HEADERS = ["common_sim.vh", "ccu2c_sim.vh"]
MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(#;]", re.M)

# Yosys models these as well, and its own model is the one under test
TESTBENCH_ONLY_EXCLUDED = {"TRELLIS_DPR16X4"}


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def yosys_datdir():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise RuntimeError("yosys-config --datdir failed")
    return Path(result.stdout.strip()) / "ecp5"


def modules_in(path):
    return {name.lstrip("\\") for name in MODULE.findall(path.read_text())}


def testbench_models():
    """Primitive model files of the testbench, by module name."""
    models = {}
    for path in sorted(PRIMITIVES.glob("*.v")):
        if path.name.startswith("selftest_"):
            continue
        for name in modules_in(path):
            if name not in TESTBENCH_ONLY_EXCLUDED:
                models[name] = path
    return models


def assign_models(cell_types, yosys_modules, generic_modules, bench_models, netlist_text):
    """Source of every cell type's model; raises on a missing or doubled one."""
    sources, problems = {}, []
    for cell in sorted(cell_types):
        found = []
        if cell.startswith("$"):
            # write_verilog drops the hierarchy notes, which have no logic
            if cell == "$scopeinfo" and "scopeinfo" not in netlist_text:
                sources[cell] = "not written"
                continue
            if cell in generic_modules:
                found.append("simcells")
        if cell in yosys_modules:
            found.append("yosys")
        if cell in bench_models:
            found.append("testbench")
        if len(found) != 1:
            problems.append(f"{cell}: models from {found or 'nowhere'}")
        else:
            sources[cell] = found[0]
    if problems:
        raise RuntimeError("cell models: " + "; ".join(problems))
    return sources


def netlist_cells(netlist_json):
    data = json.loads(netlist_json.read_text())
    top = data["modules"].get("avarua_ht")
    if top is None:
        raise RuntimeError(f"{netlist_json}: no module avarua_ht")
    return top["cells"]


def cell_type_counts(cells):
    counts = {}
    for cell in cells.values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    return counts


# -----------------------------------------------------------------------------
# Block forms
# -----------------------------------------------------------------------------

FORM_TYPES = ("DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "MULT18X18D")
NARROW = {1, 2, 4, 9, 18}
WRITE_MODES = {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"}
REGISTER_MODES = {"NOREG", "OUTREG"}
USE = re.compile(r"^cell_use (\S+) (\S+) writes=(\d+) reads=(\d+) readbacks=(\d+)$", re.M)


def parameter(cell, name, default):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str) and len(value) == 32 and set(value) <= {"0", "1"}:
        return int(value, 2)
    return value


def tie(cell, port):
    """Constant on a one-bit input, "open" when unconnected, None for a net."""
    bits = cell["connections"].get(port)
    if not bits:
        return "open"
    return bits[0] if isinstance(bits[0], str) else None


def silent(cell, *ports):
    return all(tie(cell, port) in ("0", "open") for port in ports)


def block_form(cell):
    """Form name of a block cell, whether it is only read, and why no model covers it."""
    kind = cell["type"]
    if kind == "DP16KD":
        width_a = parameter(cell, "DATA_WIDTH_A", 18)
        width_b = parameter(cell, "DATA_WIDTH_B", 18)
        mode_a = parameter(cell, "REGMODE_A", "NOREG")
        mode_b = parameter(cell, "REGMODE_B", "NOREG")
        reset_open = silent(cell, "RSTA", "RSTB")
        if width_a == 36:
            written = ["A"] if not (silent(cell, "CEA") or silent(cell, "ADA0", "ADA1", "ADA2", "ADA3")) else []
            name = f"DP16KD {width_a}/{width_b} {mode_a}/{mode_b}"
            if width_b not in NARROW | {36}:
                problem = f"read width {width_b}"
            elif width_b == 36 and mode_a != mode_b:
                problem = "unequal register modes at width 36"
            elif not silent(cell, "WEB"):
                problem = "port B written in the pseudo dual-port mode"
            else:
                problem = None
        else:
            written = [port for port in "AB" if not (silent(cell, f"WE{port}") or silent(cell, f"CE{port}"))]
            modes = sorted({parameter(cell, f"WRITEMODE_{port}", "NORMAL") for port in written})
            name = f"DP16KD {width_a}/{width_b} {mode_a}/{mode_b}" + \
                (f" {','.join(modes)}" if modes else "")
            if width_a not in NARROW or width_b not in NARROW:
                problem = f"widths {width_a}/{width_b}"
            elif not set(modes) <= WRITE_MODES:
                problem = f"write modes {modes}"
            else:
                problem = None
        if problem is None and not {mode_a, mode_b} <= REGISTER_MODES:
            problem = f"register modes {mode_a}/{mode_b}"
        if problem is None and parameter(cell, "RESETMODE", "SYNC") == "ASYNC" and not reset_open:
            problem = "asynchronous read reset"
        return name + (" write " + ",".join(written) if written else " read-only"), not written, problem
    if kind == "PDPW16KD":
        width_w = parameter(cell, "DATA_WIDTH_W", 36)
        width_r = parameter(cell, "DATA_WIDTH_R", 36)
        mode = parameter(cell, "REGMODE", "NOREG")
        read_only = silent(cell, "CEW") or silent(cell, "BE0", "BE1", "BE2", "BE3")
        name = f"PDPW16KD {width_w}/{width_r} {mode}" + (" read-only" if read_only else "")
        if width_r == 36:
            problem = "36-bit read, which nextpnr takes from the other half (DO[17:0] on DOB)"
        elif width_w != 36 or width_r not in NARROW or mode not in REGISTER_MODES:
            problem = f"widths {width_w}/{width_r}, register mode {mode}"
        else:
            problem = None
        return name, read_only, problem
    if kind == "TRELLIS_DPR16X4":
        clock = parameter(cell, "WCKMUX", "WCK")
        enable = parameter(cell, "WREMUX", "WRE")
        read_only = enable == "0" or (enable == "WRE" and silent(cell, "WRE"))
        problem = None if clock in ("WCK", "INV") and enable in ("WRE", "INV", "1", "0") else \
            f"WCKMUX {clock}, WREMUX {enable}"
        return f"TRELLIS_DPR16X4 {clock}/{enable}", read_only, problem
    stages = "/".join(str(parameter(cell, f"REG_{stage}_CLK", "NONE"))
                      for stage in ("INPUTA", "INPUTB", "PIPELINE", "OUTPUT"))
    signs = "".join("s" if tie(cell, port) == "1" else "u" if tie(cell, port) in ("0", "open") else "d"
                    for port in ("SIGNEDA", "SIGNEDB"))
    unsupported = [name for name, value in (("MULT_BYPASS", "DISABLED"), ("CAS_MATCH_REG", "FALSE"),
                                            ("HIGHSPEED_CLK", "NONE"))
                   if parameter(cell, name, value) != value]
    if not silent(cell, "SOURCEA", "SOURCEB"):
        unsupported.append("cascade inputs")
    return f"MULT18X18D {stages} {signs}", False, ("unsupported " + ", ".join(unsupported)
                                                   if unsupported else None)


def block_forms(cells):
    """Form name of every block cell, by cell name, and the forms no model covers."""
    forms, uncovered = {}, {}
    for name, cell in cells.items():
        if cell["type"] not in FORM_TYPES:
            continue
        form, read_only, problem = block_form(cell)
        forms[name] = (form, read_only)
        if problem:
            uncovered.setdefault(form, problem)
    return forms, uncovered


def cell_uses(output):
    """Use counts by netlist cell name from the monitors' closing lines, and those without a name."""
    uses, nameless = {}, []
    for kind, path, writes, reads, readbacks in USE.findall(output):
        marker = ".u_netlist."
        if marker not in path or not path.endswith(".u_use"):
            continue
        name = path[path.index(marker) + len(marker):-len(".u_use")]
        uses[name] = (kind, int(writes), int(reads), int(readbacks))
    for name in list(uses):
        if "__Vhsh" in name:
            nameless.append(uses.pop(name))
    return uses, nameless


def form_use(forms, uses, nameless=()):
    """Cells, reports and cells in use by form, and the forms left unexercised.

    Verilator hashes long cell names in %m, so a report without a name is
    given to the one form of its type that has cells without a named report.
    """
    table, unused = {}, []

    def used(read_only, writes, reads, readbacks):
        return (reads > 0) if read_only else (writes > 0 and readbacks > 0)

    for name, (form, read_only) in forms.items():
        entry = table.setdefault(form, {"cells": 0, "reported": 0, "used": 0, "read_only": read_only,
                                        "kind": form.split()[0]})
        entry["cells"] += 1
        if name in uses:
            entry["reported"] += 1
            entry["used"] += used(read_only, *uses[name][1:])
    for kind in sorted({use[0] for use in nameless}):
        reports = [use for use in nameless if use[0] == kind]
        open_forms = [form for form, entry in table.items()
                      if entry["kind"] == kind and entry["reported"] < entry["cells"]]
        if len(open_forms) != 1:
            unused.append(f"{kind}: {len(reports)} reports without a cell name cannot be given a form")
            continue
        entry = table[open_forms[0]]
        entry["reported"] += len(reports)
        entry["used"] += sum(used(entry["read_only"], *use[1:]) for use in reports)
    for form, entry in sorted(table.items()):
        if entry["reported"] != entry["cells"]:
            unused.append(f"{form}: {entry['reported']} use reports for {entry['cells']} cells")
        elif entry["used"] == 0:
            unused.append(f"{form}: no cell " + ("read" if entry["read_only"] else "written and read back"))
    return table, unused


def form_check_selftest(cells, forms, uses, nameless):
    """The form checks must reject a planted uncovered cell and a form left unused."""
    planted = dict(cells)
    planted["planted_pdp36"] = {"type": "PDPW16KD", "connections": {},
                                "parameters": {"DATA_WIDTH_W": 36, "DATA_WIDTH_R": 36}}
    _, uncovered = block_forms(planted)
    rejected = any(form.startswith("PDPW16KD 36/36") for form in uncovered)
    written = sorted(form for form, read_only in set(forms.values()) if not read_only)
    if not written:
        return False
    drop = written[0]
    fewer = {name: use for name, use in uses.items() if forms.get(name, (None,))[0] != drop}
    kept = [use for use in nameless if use[0] != drop.split()[0]]
    _, unused = form_use(forms, fewer, kept)
    return rejected and any(line.startswith(drop + ":") for line in unused)


# -----------------------------------------------------------------------------
# Half order probe
# -----------------------------------------------------------------------------

# One memory of each 36-bit form through the installed Yosys and nextpnr. The
# specification takes the half order of the design's form from these tools.
PROBE_DEVICE = ["--25k", "--package", "CABGA381", "--seed", "1", "--threads", "1"]
BIT_NAME = re.compile(r"^(\w+)\[(\d+)\]")


def pins(prefix, signal, count, offset=0, first=0):
    return ", ".join(f".{prefix}{first + i}({signal}[{offset + i}])" for i in range(count))


def probe_design():
    low, high = "1'b0", "1'b1"
    return f"""module half_order_probe (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [35:0] write_data,
    input  wire [8:0]  read_address,
    output reg  [35:0] inferred_data,
    output wire [35:0] pdpw16kd_data,
    output wire [35:0] dp16kd_data
);
    (* no_rw_check *)
    reg [35:0] memory [0:511];
    always @(posedge clk) if (write_enable) memory[write_address] <= write_data;
    always @(posedge clk) inferred_data <= memory[read_address];

    PDPW16KD #(.DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("NOREG")) u_pdpw16kd (
        {pins("DI", "write_data", 36)}, {pins("ADW", "write_address", 9)},
        .BE3({high}), .BE2({high}), .BE1({high}), .BE0({high}), .CEW(write_enable), .CLKW(clk),
        .CSW2({low}), .CSW1({low}), .CSW0({low}), {pins("ADR", "read_address", 9, first=5)},
        .ADR4({low}), .ADR3({low}), .ADR2({low}), .ADR1({low}), .ADR0({low}),
        .CER({high}), .OCER({high}), .CLKR(clk), .CSR2({low}), .CSR1({low}), .CSR0({low}), .RST({low}),
        {pins("DO", "pdpw16kd_data", 36)});

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG")) u_dp16kd (
        .CLKA(clk), .CEA(write_enable), .OCEA({high}), .WEA({high}), .RSTA({low}),
        .CSA2({low}), .CSA1({low}), .CSA0({low}), {pins("ADA", "write_address", 9, first=5)}, .ADA4({low}),
        .ADA3({high}), .ADA2({high}), .ADA1({high}), .ADA0({high}),
        {pins("DIA", "write_data", 18)}, {pins("DIB", "write_data", 18, 18)},
        .CLKB(clk), .CEB({high}), .OCEB({high}), .WEB({low}), .RSTB({low}),
        .CSB2({low}), .CSB1({low}), .CSB0({low}), {pins("ADB", "read_address", 9, first=5)}, .ADB4({low}),
        .ADB3({low}), .ADB2({low}), .ADB1({low}), .ADB0({low}),
        {pins("DOA", "dp16kd_data", 18)},
        {pins("DOB", "dp16kd_data", 18, 18)});
endmodule
"""


def bit_names(module):
    """Port signal bit of each net, from bus names and from nextpnr's per-bit names."""
    names = {}
    for name, net in module["netnames"].items():
        match = BIT_NAME.match(name)
        if match:
            for bit in net["bits"]:
                names.setdefault(bit, f"{match.group(1)}[{match.group(2)}]")
        elif name in module.get("ports", {}):
            for index, bit in enumerate(net["bits"]):
                names.setdefault(bit, f"{name}[{index}]")
    return names


def half_order(cell, names, write, read):
    """Findings unless the cell takes bit i of write on DIA/DIB and gives bit i of read on DOA/DOB."""
    findings = []
    for half, offset in (("A", 0), ("B", 18)):
        for i in range(18):
            for port, signal in ((f"DI{half}{i}", write), (f"DO{half}{i}", read)):
                bits = cell["connections"].get(port, [])
                found = names.get(bits[0]) if bits else None
                if found != f"{signal}[{offset + i}]":
                    findings.append(f"{port} carries {found}, not {signal}[{offset + i}]")
    return findings


def exchange_halves(cell):
    connections = dict(cell["connections"])
    for i in range(18):
        connections[f"DOA{i}"], connections[f"DOB{i}"] = (cell["connections"].get(f"DOB{i}", []),
                                                        cell["connections"].get(f"DOA{i}", []))
    return {**cell, "connections": connections}


def half_order_probe():
    """Half order of each 36-bit form as the installed tools build it, and the check's self-test."""
    folder = ROOT / "build" / "netlist" / "probe"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "probe.v").write_text(probe_design())
    environment = {**os.environ, "TMPDIR": "/tmp"}
    for command in (["yosys", "-q", "-l", "synth.log", "-p",
                     "read_verilog probe.v; synth_ecp5 -top half_order_probe -json probe.json"],
                    ["nextpnr-ecp5"] + PROBE_DEVICE + ["--json", "probe.json", "--textcfg", "probe.config",
                                                       "--write", "routed.json", "-l", "pnr.log", "-q"]):
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, env=environment,
                                timeout=900)
        if result.returncode != 0:
            raise RuntimeError(f"{command[0]} failed in {folder}:\n{result.stderr[-2000:]}")

    lines, findings = [], []
    synthesized = json.loads((folder / "probe.json").read_text())["modules"]["half_order_probe"]
    routed = json.loads((folder / "routed.json").read_text())["modules"]
    routed = routed.get("half_order_probe") or next(iter(routed.values()))
    inferred = [cell for name, cell in synthesized["cells"].items()
                if cell["type"] == "DP16KD" and name != "u_dp16kd"]
    if len(inferred) != 1 or parameter(inferred[0], "DATA_WIDTH_B", 18) != 36:
        raise RuntimeError("probe: the inferred memory is not one DP16KD at width 36")
    names = bit_names(synthesized)
    found = half_order(inferred[0], names, "write_data", "inferred_data")
    findings += [f"Yosys inferred memory: {line}" for line in found]
    lines.append(f"Yosys inferred 512 x 36      DP16KD 36/36, low half on DIA and DOA: "
                 f"{'yes' if not found else 'NO'}")
    found = half_order(synthesized["cells"]["u_dp16kd"], names, "write_data", "dp16kd_data")
    findings += [f"DP16KD instance: {line}" for line in found]
    lines.append(f"DP16KD instance              low half on DIA and DOA after synthesis: "
                 f"{'yes' if not found else 'NO'}")

    names = bit_names(routed)
    placed = routed["cells"].get("u_dp16kd", {"connections": {}})
    found = half_order(placed, names, "write_data", "dp16kd_data")
    findings += [f"DP16KD instance after routing: {line}" for line in found]
    lines.append(f"DP16KD instance              low half on DIA and DOA after routing: "
                 f"{'yes' if not found else 'NO'}")
    lowered = routed["cells"].get("u_pdpw16kd")
    if lowered is None or lowered["type"] != "DP16KD":
        raise RuntimeError("probe: PDPW16KD not lowered to DP16KD in the routed netlist")
    exchanged = exchange_halves(lowered)
    found = half_order(exchanged, names, "write_data", "pdpw16kd_data")
    findings += [f"nextpnr PDPW16KD lowering, DO[17:0] expected on DOB: {line}" for line in found]
    lines.append(f"nextpnr PDPW16KD lowering    DI[17:0] on DIA, DO[17:0] on DOB: "
                 f"{'yes' if not found else 'NO'}")

    config = (folder / "probe.config").read_text()
    modes = re.findall(r"^enum: EBR\d\.MODE (\S+)$", config, re.M)
    widths = re.findall(r"^enum: EBR\d\.PDPW16KD\.DATA_WIDTH_R (\S+)$", config, re.M)
    registers = re.findall(r"^enum: EBR\d\.REGMODE_([AB]) OUTREG$", config, re.M)
    same = modes == ["PDPW16KD"] * 3 and widths == ["36"] * 3 and sorted(registers) == ["A", "B"]
    if not same:
        findings.append(f"bitstream modes {modes}, read widths {widths}, OUTREG ports {registers}")
    lines.append(f"nextpnr configuration        all three MODE PDPW16KD, DATA_WIDTH_R 36, "
                 f"OUTREG on A and B for the instance: {'yes' if same else 'NO'}")

    # the order check must reject the inferred memory with its read halves exchanged
    rejected = half_order(exchange_halves(inferred[0]), bit_names(synthesized), "write_data",
                          "inferred_data") != []
    if not rejected:
        findings.append("half order check did not reject exchanged halves")
    lines.append(f"half order check on exchanged halves: {'rejected as it must be' if rejected else 'NOT REJECTED'}")
    return lines, findings


# -----------------------------------------------------------------------------
# Netlist and build
# -----------------------------------------------------------------------------

def write_netlist(variant):
    source = ROOT / "build" / variant / "avarua_ht.json"
    if not source.is_file():
        raise RuntimeError(f"{source} missing; run make synth VARIANT={variant}")
    folder = ROOT / "build" / "netlist" / variant
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "avarua_ht_netlist.v"
    if not target.is_file() or target.stat().st_mtime < max(source.stat().st_mtime,
                                                            Path(__file__).stat().st_mtime):
        result = subprocess.run(
            ["yosys", "-q", "-l", str(folder / "write_verilog.log"), "-p",
             f"read_json {source}; rename avarua_ht avarua_ht_netlist; "
             f"write_verilog -noattr {target}.tmp"],
            cwd=ROOT, capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
        if result.returncode != 0:
            raise RuntimeError(f"yosys write_verilog failed:\n{result.stderr[-2000:]}")
        os.replace(f"{target}.tmp", target)
    return source, target


def build_once(folder, inputs, command):
    """Run the build unless its inputs and command are unchanged since the last one."""
    digest = hashlib.sha256(" ".join(command).encode())
    for path in inputs:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    stamp = folder / "inputs.sha256"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            timeout=test_top.BUILD_TIMEOUT)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"build failed, see {folder / 'build.log'}:\n{result.stderr[-2000:]}")
    stamp.write_text(digest.hexdigest())


def netlist_build(variant, netlist, model_files, datdir, jobs):
    folder = ROOT / "build" / "netlist" / variant / "sim"
    sources = ([ROOT / "tb" / "avarua_tb.v", ROOT / "tb" / "sram_model.v"] + model_files
               + [CELL_WRAPPER, NETLIST_TOP, netlist])
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ps/1ps", "--top-module", "avarua_tb",
        f"-GVARIANT={0 if variant == 'A' else 1}",
        "--output-split", "4000", "--output-split-cfuncs", "4000", "-CFLAGS", "-O1",
        f"-I{datdir}", "-Itb/primitives",
        "-Mdir", str(folder), "-o", "sim", "-j", str(jobs),
    ] + [str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)
         for path in sources]
    headers = [PRIMITIVES / "selftest.vh"] if (PRIMITIVES / "selftest.vh").exists() else []
    build_once(folder, sources + headers + [datdir / name for name in YOSYS_HEADERS], command)
    return folder / "sim"


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The smoke case exercises the filter with its configured table, and the
# bend case writes table entries and boundaries in the free bank and uses them.
NETLIST_CASES = ["smoke", "bend_netlist"]


def smoke_run(variant, label, case=None):
    folder = ROOT / "build" / "netlist" / "cases" / f"{label}.{variant}"
    test_top.make_case(case or label, variant, folder)
    return folder


def merged_uses(runs):
    """Use counts of several runs of one netlist, added cell by cell.

    The reports without a cell name come in the same order in every run of
    one netlist, so they are added report by report.
    """
    uses, nameless = {}, []
    for output in runs:
        found, unnamed = cell_uses(output)
        for name, (kind, writes, reads, readbacks) in found.items():
            before = uses.get(name, (kind, 0, 0, 0))
            uses[name] = (kind, before[1] + writes, before[2] + reads, before[3] + readbacks)
        if not nameless:
            nameless = list(unnamed)
        elif len(unnamed) == len(nameless):
            nameless = [(old[0],) + tuple(a + b for a, b in zip(old[1:], new[1:]))
                        for old, new in zip(nameless, unnamed)]
        else:
            raise RuntimeError("runs of one netlist gave %d and %d unnamed use reports"
                               % (len(nameless), len(unnamed)))
    return uses, nameless


def run_checked(binary, folder):
    """Counts, compare.py status, exit status and output; no closing line gives None."""
    code, output = test_top.simulate([str(binary), f"+case={folder}"], folder)
    found = test_top.SUMMARY.findall(output)
    if not found:
        return None, None, None, code, output
    passed, failed = (int(number) for number in found[-1])
    compare = subprocess.run(["python3", "model/compare.py", str(folder)], cwd=ROOT,
                             capture_output=True, text=True, timeout=600)
    return passed, failed, compare.returncode, code, output


def list_forms(netlists):
    status = 0
    for netlist in netlists:
        forms, uncovered = block_forms(netlist_cells(netlist))
        counts = {}
        for form, _ in forms.values():
            counts[form] = counts.get(form, 0) + 1
        print(netlist)
        for form in sorted(counts):
            print(f"  {form:<56}{counts[form]:>7}  " + (f"no model: {uncovered[form]}" if form in uncovered
                                                       else "covered"))
        status |= 1 if uncovered else 0
    return status


def main():
    parser = argparse.ArgumentParser(description="Smoke case on the synthesized netlists.")
    parser.add_argument("--variants", nargs="+", default=VARIANTS, choices=VARIANTS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default=str(ROOT / "build" / "netlist_smoke.txt"))
    parser.add_argument("--forms", nargs="+", type=Path, metavar="JSON",
                        help="only list the block forms of these netlists and the uncovered ones")
    args = parser.parse_args()
    if args.forms:
        return list_forms(args.forms)
    out = Path(args.out)
    out.unlink(missing_ok=True)

    datdir = yosys_datdir()
    generic_cells = datdir.parent / "simcells.v"
    yosys_modules = set()
    for name in YOSYS_HEADERS:
        yosys_modules |= modules_in(datdir / name)
    generic_modules = modules_in(generic_cells)
    bench = testbench_models()
    model_names = {"yosys": "Yosys ECP5 cells", "simcells": "Yosys simcells.v",
                   "not written": "not in the Verilog netlist"}

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip()
    lines = ["avarua-ht netlist smoke test", "",
             f"commit   {commit}",
             f"command  tests/netlist_smoke.py --variants {' '.join(args.variants)}",
             f"models   Yosys {datdir}/{{{','.join(YOSYS_HEADERS)}}} and tb/primitives", ""]
    failures = []
    try:
        probe_lines, findings = half_order_probe()
        lines += ["Half order probe (LFE5U-25F, one memory of each 36-bit form)", ""] + probe_lines + [""]
        failures += [f"half order probe: {line}" for line in findings]
    except Exception as error:  # a probe that cannot run fails the check
        failures.append(f"half order probe: {type(error).__name__}: {error}")
    for variant in args.variants:
        try:
            source, netlist = write_netlist(variant)
            cells = netlist_cells(source)
            counts = cell_type_counts(cells)
            forms, uncovered = block_forms(cells)
            failures += [f"{variant} form {form}: no model covers it ({problem})"
                         for form, problem in sorted(uncovered.items())]
            sources = assign_models(counts, yosys_modules, generic_modules, bench,
                                    netlist.read_text())
            model_files = sorted({bench[cell] for cell, where in sources.items()
                                  if where == "testbench"})
            if "simcells" in sources.values():
                model_files.append(generic_cells)
            lines += [f"Variant {variant} cells", "",
                      f"{'cell':<18}{'count':>9}  model"]
            lines += [f"{cell:<18}{counts[cell]:>9}  "
                      + (str(bench[cell].relative_to(ROOT)) if sources[cell] == "testbench"
                         else model_names[sources[cell]])
                      for cell in sorted(counts)]
            lines.append("")
            binary = netlist_build(variant, netlist, model_files, datdir, args.jobs)

            outputs = []
            for label in NETLIST_CASES:
                folder = smoke_run(variant, label)
                passed, failed, compare, code, output = run_checked(binary, folder)
                outputs.append(output)
                if passed is None:
                    failures.append(f"{variant} {label}: no closing line, exit {code}")
                elif failed or code or compare:
                    failures.append(f"{variant} {label}: {passed} passed, {failed} failed, "
                                    f"exit {code}, compare.py exit {compare}")
                lines.append(f"{variant} {label}: {passed} passed, {failed} failed, exit {code}, "
                             f"compare.py exit {compare}")
            lines.append("")

            # every block form must be written and read back by the cases
            uses, nameless = merged_uses(outputs)
            table, unused = form_use(forms, uses, nameless)
            failures += [f"{variant} form {line}" for line in unused]
            lines += [f"Variant {variant} block forms", "",
                      f"{'form':<56}{'cells':>7}{'used':>7}  result"]
            for form, entry in sorted(table.items()):
                result = ("no model" if form in uncovered else
                          "read" if entry["used"] and entry["read_only"] else
                          "written and read back" if entry["used"] else "NOT EXERCISED")
                lines.append(f"{form:<56}{entry['cells']:>7}{entry['used']:>7}  {result}")
            seen = form_check_selftest(cells, forms, uses, nameless)
            if not seen:
                failures.append(f"{variant} form check did not reject its planted inputs")
            lines.append(f"{variant} planted PDPW16KD 36/36 and an unused form: "
                         f"{'rejected as they must be' if seen else 'NOT REJECTED'}")
            lines.append("")

            # the same run must fail on a wrong expected word
            folder = smoke_run(variant, "bad_expectation", "smoke")
            slot = test_top.first_checked_slot(folder)
            test_top.rewrite_line(folder / "expect_words.hex", (slot * 2) * 36 + 33,
                                  "000000000001")
            passed, failed, compare, code, output = run_checked(binary, folder)
            seen = passed is not None and failed >= 1 and code != 0 and "word 33" in output
            if not seen:
                failures.append(f"{variant} bad expectation did not fail")
            lines.append(f"{variant} bad expectation: {passed} passed, {failed} failed, "
                         f"exit {code} ({'fails as it must' if seen else 'NOT SEEN TO FAIL'})")
            lines.append("")
        except Exception as error:  # a part that cannot run fails the check
            failures.append(f"{variant}: {type(error).__name__}: {error}")

    lines += ["failures"] + (failures or ["none"])
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
