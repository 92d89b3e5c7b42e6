#!/usr/bin/env python3
# =============================================================================
# routed_sta.py : static timing and crossing checks of a routed design
# =============================================================================

import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict, deque
from heapq import heappop, heappush, heapreplace

ASYNC = ("<async>", "posedge")

# Cells that pass a clock on, and the input-to-output pairs they pass
CLOCK_TREE_ARCS = {
    "TRELLIS_IO":      (("B", "O"),),
    "DCCA":            (("CLKI", "CLKO"),),
    "DCSC":            (("CLK0", "DCSOUT"), ("CLK1", "DCSOUT")),
    "ECLKSYNCB":       (("ECLKI", "ECLKO"),),
    "TRELLIS_ECLKBUF": (("ECLKI", "ECLKO"),),
    "ECLKBRIDGECS":    (("CLK0", "ECSOUT"), ("CLK1", "ECSOUT")),
    "CLKDIVF":         (("CLKI", "CDIVX"),),
    "EHXPLLL":         (("CLKI", "CLKOP"), ("CLKI", "CLKOS"), ("CLKI", "CLKOS2"), ("CLKI", "CLKOS3")),
}

# Register clock pins that may have no timing check of their own
CLOCK_PIN_NAMES = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK"}

# nextpnr-ecp5 models the internal oscillator at 310 MHz before its divider
OSCILLATOR_MHZ = 310.0


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def load_json(path, what):
    try:
        with open(path) as json_file:
            return json.load(json_file)
    except (OSError, ValueError) as error:
        fail("cannot read %s %s: %s" % (what, path, error))


# =============================================================================
# Routed netlist
# =============================================================================

class Netlist:
    def __init__(self):
        self.cells = {}          # name -> (type, parameters, attributes, ports)
        self.net_name = {}       # bit -> name
        self.driver = {}         # bit -> (cell, port), cell None for a top-level port
        self.users = defaultdict(list)
        self.port_bits = {}      # top-level port -> list of bits
        self.by_name = {}        # net name -> bit


def parameter_value(text):
    if isinstance(text, int):
        return text
    if isinstance(text, str) and text and set(text) <= {"0", "1"} and len(text) >= 8:
        return int(text, 2)
    if isinstance(text, str):
        return text.strip()
    return text


def read_netlist(path):
    data = load_json(path, "netlist")
    modules = data.get("modules") if isinstance(data, dict) else None
    if not modules or len(modules) != 1:
        fail("netlist %s must hold exactly one module, as nextpnr --write gives" % path)
    module = next(iter(modules.values()))
    for section in ("ports", "cells", "netnames"):
        if section not in module:
            fail("netlist %s has no '%s' section" % (path, section))

    netlist = Netlist()
    for name, entry in module["netnames"].items():
        bits = entry.get("bits")
        if not isinstance(bits, list):
            fail("net %s in %s has no bits" % (name, path))
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                netlist.net_name.setdefault(bit, name if len(bits) == 1 else "%s[%d]" % (name, index))
    for bit, name in netlist.net_name.items():
        netlist.by_name[name] = bit

    for name, entry in module["ports"].items():
        all_bits = entry.get("bits", [])
        bits = [bit for bit in all_bits if isinstance(bit, int)]
        netlist.port_bits[name] = bits
        offset = entry.get("offset", 0)
        for index, bit in enumerate(all_bits):
            number = offset + (len(all_bits) - 1 - index if entry.get("upto") else index)
            if isinstance(bit, int) and len(all_bits) > 1:
                netlist.port_bits["%s[%d]" % (name, number)] = [bit]
        for bit in bits:
            if entry.get("direction") == "input":
                netlist.driver[bit] = (None, name)
            else:
                netlist.users[bit].append((None, name))

    for name, entry in module["cells"].items():
        try:
            cell_type = entry["type"]
            directions = entry["port_directions"]
            connections = entry["connections"]
        except KeyError as error:
            fail("cell %s in %s lacks %s" % (name, path, error))
        parameters = {key: parameter_value(value) for key, value in entry.get("parameters", {}).items()}
        ports = {}
        for port, bits in connections.items():
            if len(bits) > 1:
                fail("cell %s port %s has %d bits; only single-bit cell ports are expected" % (name, port, len(bits)))
            bit = bits[0] if bits and isinstance(bits[0], int) else None
            direction = directions.get(port)
            if direction is None:
                fail("cell %s port %s has no direction" % (name, port))
            ports[port] = (direction, bit)
            if bit is None:
                continue
            if direction == "output":
                if bit in netlist.driver:
                    fail("net %s has two drivers" % netlist.net_name.get(bit, bit))
                netlist.driver[bit] = (name, port)
            else:
                netlist.users[bit].append((name, port))
        netlist.cells[name] = (cell_type, parameters, entry.get("attributes", {}), ports)
    if not netlist.cells:
        fail("netlist %s holds no cell" % path)
    return netlist


# =============================================================================
# SDF
# =============================================================================

NAME = r"((?:\\.|[^\s()\\])+)"
VALUE = r"(\([^()]*\))"
PORT_SPEC = r"(?:\((posedge|negedge)\s+" + NAME + r"\)|" + NAME + r")"
SDF_INTERCONNECT = re.compile(r"^\(INTERCONNECT\s+" + NAME + r"\s+" + NAME + r"\s+" + VALUE + r"\s*" + VALUE
                              + r"?\s*\)$")
SDF_IOPATH = re.compile(r"^\(IOPATH\s+" + PORT_SPEC + r"\s+" + NAME + r"\s+" + VALUE + r"\s*" + VALUE + r"?\s*\)$")
SDF_SETUPHOLD = re.compile(r"^\(SETUPHOLD\s+" + PORT_SPEC + r"\s+" + PORT_SPEC + r"\s+" + VALUE + r"\s+" + VALUE
                           + r"\s*\)$")
SDF_SINGLE_CHECK = re.compile(r"^\((SETUP|HOLD)\s+" + PORT_SPEC + r"\s+" + PORT_SPEC + r"\s+" + VALUE + r"\s*\)$")
SDF_HEADER = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION)\s+"[^"]*"\)$')
SDF_TIMESCALE = re.compile(r"^\(TIMESCALE\s+(1|10|100)\s*(ps|ns|us)\)$")
SDF_CELLTYPE = re.compile(r'^\(CELLTYPE\s+"([^"]*)"\)$')
SDF_INSTANCE = re.compile(r"^\(INSTANCE\s*" + NAME + r"?\s*\)$")
SDF_OPEN = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK"}
UNESCAPE = re.compile(r"\\(.)")
OPEN_PAREN = re.compile(r"(?<!\\)\(")
CLOSE_PAREN = re.compile(r"(?<!\\)\)")
PIN_SPLIT = re.compile(r"^(.*)(?<!\\)/((?:\\.|[^/\\])*)$")


def unescape(name):
    return UNESCAPE.sub(r"\1", name)


class Sdf:
    def __init__(self):
        self.unit = None
        self.celltype = {}
        self.iopaths = defaultdict(list)     # cell -> [(from, edge, to, min, max)]
        self.checks = defaultdict(list)      # cell -> [(data, clock, edge, setup, hold)]
        self.interconnect = {}               # (cell, port, cell, port) -> (min, max)


def read_sdf(path):
    sdf = Sdf()
    depth = 0
    cell = None
    cell_type = None
    seen_delayfile = False

    def value(text, line_number):
        inner = text.strip()[1:-1].strip()
        parts = inner.split(":")
        try:
            if len(parts) == 3:
                low, high = float(parts[0]), float(parts[2])
            elif len(parts) == 1 and parts[0]:
                low = high = float(parts[0])
            else:
                raise ValueError(inner)
        except ValueError:
            fail("%s line %d: cannot read delay value '%s'" % (path, line_number, text))
        return low * sdf.unit, high * sdf.unit

    def pair(first, second, line_number):
        low, high = value(first, line_number)
        if second:
            other_low, other_high = value(second, line_number)
            low, high = min(low, other_low), max(high, other_high)
        return low, high

    try:
        sdf_file = open(path)
    except OSError as error:
        fail("cannot read SDF %s: %s" % (path, error))
    with sdf_file:
        for line_number, line in enumerate(sdf_file, 1):
            line = line.strip()
            if not line:
                continue

            # Closing lines
            if set(line) <= {")", " "}:
                depth -= line.count(")")
                if depth < 0:
                    fail("%s line %d: unbalanced parenthesis" % (path, line_number))
                if depth < 2:
                    cell = None
                continue

            # Section openers
            if line in SDF_OPEN:
                depth += 1
                if line == "(DELAYFILE":
                    seen_delayfile = True
                elif line == "(CELL":
                    cell = None
                    cell_type = None
                continue

            # One-line entries
            if len(OPEN_PAREN.findall(line)) != len(CLOSE_PAREN.findall(line)):
                fail("%s line %d: unparsed line: %s" % (path, line_number, line[:120]))
            if line.startswith("(INCREMENT"):
                fail("%s line %d: INCREMENT delays are not supported" % (path, line_number))
            match = SDF_INTERCONNECT.match(line)
            if match:
                if sdf.unit is None:
                    fail("%s line %d: delay before TIMESCALE" % (path, line_number))
                source = PIN_SPLIT.match(match.group(1))
                target = PIN_SPLIT.match(match.group(2))
                if not source or not target:
                    fail("%s line %d: cannot split pin names" % (path, line_number))
                key = (unescape(source.group(1)), unescape(source.group(2)),
                       unescape(target.group(1)), unescape(target.group(2)))
                sdf.interconnect[key] = pair(match.group(3), match.group(4), line_number)
                continue
            match = SDF_IOPATH.match(line)
            if match:
                if cell is None or sdf.unit is None:
                    fail("%s line %d: IOPATH outside a cell" % (path, line_number))
                source = unescape(match.group(2) or match.group(3))
                low, high = pair(match.group(5), match.group(6), line_number)
                sdf.iopaths[cell].append((source, match.group(1), unescape(match.group(4)), low, high))
                continue
            match = SDF_SETUPHOLD.match(line)
            if match:
                if cell is None or sdf.unit is None:
                    fail("%s line %d: check outside a cell" % (path, line_number))
                data = unescape(match.group(2) or match.group(3))
                clock = unescape(match.group(5) or match.group(6))
                sdf.checks[cell].append((data, clock, match.group(4) or "posedge",
                                         value(match.group(7), line_number), value(match.group(8), line_number)))
                continue
            match = SDF_SINGLE_CHECK.match(line)
            if match:
                if cell is None or sdf.unit is None:
                    fail("%s line %d: check outside a cell" % (path, line_number))
                data = unescape(match.group(3) or match.group(4))
                clock = unescape(match.group(6) or match.group(7))
                limit = value(match.group(8), line_number)
                setup, hold = (limit, (0.0, 0.0)) if match.group(1) == "SETUP" else ((0.0, 0.0), limit)
                sdf.checks[cell].append((data, clock, match.group(5) or "posedge", setup, hold))
                continue
            match = SDF_CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                cell = unescape(match.group(1) or "")
                if cell_type is None:
                    fail("%s line %d: INSTANCE without CELLTYPE" % (path, line_number))
                if cell in sdf.celltype:
                    fail("%s line %d: instance %s appears twice" % (path, line_number, cell))
                sdf.celltype[cell] = cell_type
                continue
            match = SDF_TIMESCALE.match(line)
            if match:
                sdf.unit = int(match.group(1)) * {"ps": 0.001, "ns": 1.0, "us": 1000.0}[match.group(2)]
                continue
            if SDF_HEADER.match(line) or line == "(DIVIDER /)":
                continue
            fail("%s line %d: unparsed line: %s" % (path, line_number, line[:120]))
    if not seen_delayfile:
        fail("SDF %s has no DELAYFILE" % path)
    if depth != 0:
        fail("SDF %s ends inside an open section (truncated file)" % path)
    if sdf.unit is None:
        fail("SDF %s has no TIMESCALE" % path)
    if "" not in sdf.celltype:
        fail("SDF %s has no top-level cell with INTERCONNECT delays" % path)
    return sdf


# =============================================================================
# LPF clock constraints
# =============================================================================

LPF_FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"?([^"]+?)"?\s+([0-9.]+)\s*(MHZ|KHZ|HZ)$', re.I)
LPF_PERIOD = re.compile(r'^PERIOD\s+(PORT|NET)\s+"?([^"]+?)"?\s+([0-9.]+)\s*(NS|PS|US)$', re.I)


def read_lpf(path):
    try:
        with open(path) as lpf_file:
            text = lpf_file.read()
    except OSError as error:
        fail("cannot read LPF %s: %s" % (path, error))
    constraints = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for statement in line.split(";"):
            statement = " ".join(statement.split())
            keyword = statement.split(" ", 1)[0].upper() if statement else ""
            if keyword not in ("FREQUENCY", "PERIOD"):
                continue
            match = LPF_FREQUENCY.match(statement)
            if match:
                scale = {"MHZ": 1.0, "KHZ": 0.001, "HZ": 1e-6}[match.group(4).upper()]
                constraints.append((match.group(1).upper(), match.group(2), float(match.group(3)) * scale))
                continue
            match = LPF_PERIOD.match(statement)
            if match:
                scale = {"NS": 1.0, "PS": 0.001, "US": 1000.0}[match.group(4).upper()]
                constraints.append((match.group(1).upper(), match.group(2), 1000.0 / (float(match.group(3)) * scale)))
                continue
            fail("LPF %s: cannot read clock constraint '%s'" % (path, statement))
    return constraints


# =============================================================================
# Clocks
# =============================================================================

class Clock:
    def __init__(self, net, mhz, family, phase, source, kind, pll=None, output=None):
        self.net = net
        self.mhz = mhz
        self.period = 1000.0 / mhz
        self.family = family      # clocks of one family have a known phase relation
        self.phase = phase        # ns, within the family
        self.source = source      # text for the report
        self.pll = pll
        self.output = output      # PLL output or divider behind the clock
        self.kind = kind          # source row of the uncertainty table


def pll_outputs(cell_name, parameters, input_mhz):
    divider = parameters.get("CLKI_DIV", 1)
    feedback = parameters.get("CLKFB_DIV", 1)
    path = str(parameters.get("FEEDBK_PATH", "CLKOP"))
    feedback_output = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
                       "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3", "INT_OS3": "CLKOS3"}.get(path)
    if feedback_output is None:
        fail("PLL %s: feedback path %s is not supported" % (cell_name, path))
    vco_mhz = input_mhz / divider * feedback * parameters.get(feedback_output + "_DIV", 1)
    vco_period = 1000.0 / vco_mhz

    def phase(output):
        output_div = parameters.get(output + "_DIV", 1)
        steps = parameters.get(output + "_CPHASE", output_div - 1) - (output_div - 1)
        return (steps + parameters.get(output + "_FPHASE", 0) / 8.0) * vco_period

    outputs = {}
    for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        outputs[output] = (vco_mhz / parameters.get(output + "_DIV", 1), phase(output) - phase(feedback_output))
    return vco_mhz, outputs


def derive_clocks(netlist, sdf, constraints, default_mhz):
    clocks = {}
    latency = {}       # (cell, port) -> (min, max) clock arrival at the pin
    notes = []
    queue = deque()

    def add(bit, clock, arrival):
        if bit is None:
            return
        name = netlist.net_name.get(bit, str(bit))
        known = clocks.get(name)
        if known is not None:
            if abs(known.mhz - clock.mhz) > 1e-6 or known.family != clock.family:
                fail("net %s gets two clocks (%s and %s)" % (name, known.source, clock.source))
            return
        clock.net = name
        clocks[name] = clock
        queue.append((bit, arrival))

    for kind, name, mhz in constraints:
        if kind == "PORT":
            bits = netlist.port_bits.get(name)
            if not bits or len(bits) != 1:
                fail("LPF constrains port %s, which is not a one-bit port of the netlist" % name)
            bit = bits[0]
        else:
            bit = netlist.by_name.get(name)
            if bit is None:
                fail("LPF constrains net %s, which the netlist does not have" % name)
        source_kind = "pin" if kind == "PORT" else "net"
        add(bit, Clock(None, mhz, name, 0.0, "LPF %s %s" % (kind.lower(), name), source_kind), (0.0, 0.0))

    for cell_name, (cell_type, parameters, _, ports) in sorted(netlist.cells.items()):
        if cell_type == "OSCG" and "OSC" in ports:
            mhz = OSCILLATOR_MHZ / parameters.get("DIV", 128)
            add(ports["OSC"][1], Clock(None, mhz, cell_name, 0.0, "oscillator %s" % cell_name, "oscillator"),
                (0.0, 0.0))

    iopath_delay = {}
    for cell_name, arcs in sdf.iopaths.items():
        for source, _, target, low, high in arcs:
            iopath_delay[(cell_name, source, target)] = (low, high)

    def propagate():
        while queue:
            bit, (early, late) = queue.popleft()
            name = netlist.net_name.get(bit, str(bit))
            clock = clocks[name]
            driver = netlist.driver.get(bit)
            for user_cell, user_port in netlist.users.get(bit, []):
                if user_cell is None:
                    continue
                route = (0.0, 0.0)
                if driver is not None and driver[0] is not None:
                    route = sdf.interconnect.get((driver[0], driver[1], user_cell, user_port))
                    if route is None:
                        fail("no INTERCONNECT delay on clock net %s to %s.%s" % (name, user_cell, user_port))
                arrival = (early + route[0], late + route[1])
                latency[(user_cell, user_port)] = arrival
                cell_type, parameters, _, ports = netlist.cells[user_cell]
                for source, target in CLOCK_TREE_ARCS.get(cell_type, ()):
                    if source != user_port or target not in ports or ports[target][1] is None:
                        continue
                    through = iopath_delay.get((user_cell, source, target), (0.0, 0.0))
                    out_arrival = (arrival[0] + through[0], arrival[1] + through[1])
                    if cell_type == "EHXPLLL":
                        _, outputs = pll_outputs(user_cell, parameters, clock.mhz)
                        mhz, phase = outputs[target]
                        add(ports[target][1], Clock(None, mhz, user_cell, phase, "PLL %s %s" % (user_cell, target),
                                                    "pll", pll=user_cell, output=target), (0.0, 0.0))
                    elif cell_type == "CLKDIVF":
                        divide = float(parameters.get("DIV", "2.0"))
                        add(ports[target][1], Clock(None, clock.mhz / divide, clock.family, clock.phase,
                                                    "divider %s of %s" % (user_cell, clock.net), clock.kind,
                                                    pll=clock.pll, output=(clock.output, user_cell)), out_arrival)
                    else:
                        add(ports[target][1], Clock(None, clock.mhz, clock.family, clock.phase, clock.source,
                                                    clock.kind, pll=clock.pll, output=clock.output), out_arrival)

    propagate()

    # Unconstrained clocks of an out-of-context run
    if default_mhz:
        for cell_name, (cell_type, _, _, ports) in sorted(netlist.cells.items()):
            for port, (direction, bit) in sorted(ports.items()):
                if direction != "input" or bit is None or port not in CLOCK_PIN_NAMES:
                    continue
                name = netlist.net_name.get(bit, str(bit))
                if name not in clocks:
                    notes.append("clock %s has no constraint and is timed at the default %.2f MHz"
                                 % (name, default_mhz))
                    add(bit, Clock(None, default_mhz, name, 0.0, "default %.2f MHz" % default_mhz, "default"),
                        (0.0, 0.0))
        propagate()

    return clocks, latency, notes


# =============================================================================
# Clock uncertainty
# =============================================================================

UNCERTAINTY_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_uncertainty.txt")
UNCERTAINTY_TERMS = {
    "source":  ("pll", "pin", "net", "oscillator", "default"),
    "network": ("primary", "edge", "fabric", "port"),
    "hold":    ("primary", "edge", "fabric", "port"),
    "span":    ("branch", "column", "row"),
    "offset":  ("pll-outputs", "pll-pair"),
}

# Network of a register clock net, by the cell that drives it
NETWORK_OF_DRIVER = {
    "DCCA":            "primary",
    "DCSC":            "primary",
    "ECLKSYNCB":       "edge",
    "TRELLIS_ECLKBUF": "edge",
    "ECLKBRIDGECS":    "edge",
}


class Uncertainty:
    def __init__(self, source, jitter, network, skew, hold_skew):
        self.source = source
        self.jitter = jitter
        self.network = network
        self.skew = skew
        self.hold_skew = hold_skew      # pairs within the branch span only

    @property
    def setup(self):
        return self.jitter + self.skew

    @property
    def hold(self):
        return self.skew


def read_uncertainty(path):
    try:
        with open(path) as table_file:
            lines = table_file.read().splitlines()
    except OSError as error:
        fail("cannot read clock uncertainty table %s: %s" % (path, error))
    table = {}
    for line_number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 3)
        if len(fields) < 4 or fields[0] not in UNCERTAINTY_TERMS or fields[1] not in UNCERTAINTY_TERMS[fields[0]]:
            fail("%s line %d: unparsed line: %s" % (path, line_number, line.strip()))
        try:
            value = float(fields[2])
        except ValueError:
            fail("%s line %d: '%s' is not a figure in ns" % (path, line_number, fields[2]))
        if value < 0:
            fail("%s line %d: negative figure %s" % (path, line_number, fields[2]))
        key = (fields[0], fields[1])
        if key in table:
            fail("%s line %d: %s %s is given twice" % (path, line_number, fields[0], fields[1]))
        table[key] = (value, fields[3].strip())
    if not table:
        fail("clock uncertainty table %s holds no figure" % path)
    return table


def table_figure(table, path, term, name, what):
    entry = table.get((term, name))
    if entry is None:
        fail("clock uncertainty table %s has no %s %s, needed for %s" % (path, term, name, what))
    return entry[0]


def clock_uncertainties(netlist, sdf, clocks, latency, table, path):
    register_pins = defaultdict(list)
    for cell, pin in latency:
        if netlist.cells[cell][0] not in CLOCK_TREE_ARCS:
            register_pins[netlist.net_name[netlist.cells[cell][3][pin][1]]].append((cell, pin))
    uncertainties = {}
    for name in sorted(register_pins):
        bit = netlist.by_name[name]
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] is None:
            driver_type = network = "port"
        else:
            driver_type = netlist.cells[driver[0]][0]
            network = NETWORK_OF_DRIVER.get(driver_type, "fabric")

        # A net outside the clock networks must carry routed delays, or its skew would count as zero
        if network == "fabric":
            routed = [sdf.interconnect.get((driver[0], driver[1], cell, pin), (0.0, 0.0))[1]
                      for cell, pin in register_pins[name]]
            if not any(routed):
                fail("clock net %s (driven by %s) has no routed delay to its registers and no network figure"
                     % (name, driver_type))

        clock = clocks[name]
        what = "clock %s" % name
        skew = table_figure(table, path, "network", network, what)
        hold_skew = table_figure(table, path, "hold", network, what)
        if hold_skew > skew:
            fail("clock uncertainty table %s: hold %s (%.3f ns) exceeds network %s (%.3f ns)"
                 % (path, network, hold_skew, network, skew))
        uncertainties[name] = Uncertainty(clock.kind, table_figure(table, path, "source", clock.kind, what),
                                          network, skew, hold_skew)
    return uncertainties


def uncertainty_table(report, uncertainties, table, path):
    report.append("")
    report.append("Clock uncertainty from %s (setup = source jitter + network skew, hold = network skew, "
                  "or the local hold skew for a pair within the branch span)" % path)
    report.append("%-52s %-10s %7s %-8s %7s %7s %7s %7s" % ("clock net", "source", "jitter", "network", "skew",
                                                            "setup", "hold", "near"))
    for name, uncertainty in sorted(uncertainties.items()):
        report.append("%-52s %-10s %7.3f %-8s %7.3f %7.3f %7.3f %7.3f" % (
            name, uncertainty.source, uncertainty.jitter, uncertainty.network, uncertainty.skew,
            uncertainty.setup, uncertainty.hold, uncertainty.hold_skew))
    used = {("source", item.source) for item in uncertainties.values()}
    used |= {("network", item.network) for item in uncertainties.values()}
    used |= {("hold", item.network) for item in uncertainties.values()}
    for (term, name), (value, basis) in table.items():
        if (term, name) in used or term in ("offset", "span"):
            if term == "span":
                report.append("  %-8s %-12s %6d     %s" % (term, name, value, basis))
            else:
                report.append("  %-8s %-12s %6.3f ns  %s" % (term, name, value, basis))


# =============================================================================
# Timing graph
# =============================================================================

PORT_CELL = "<port>"


class Graph:
    def __init__(self):
        self.index = {}                    # (cell, port) -> node
        self.keys = []
        self.edges = []                    # node -> [(target, min, max)]
        self.starts = defaultdict(list)    # node -> [(clock pin, edge, min, max)]
        self.async_starts = set()
        self.checks = defaultdict(dict)    # node -> {(clock pin, edge): (setup, hold)}
        self.loose_ends = set()            # data inputs that end without a check
        self.clock_as_data = []
        self.order = []
        self.position = []
        self.reverse = None                # node -> [(source, min)], built for the hold pairs

    def node(self, cell, port):
        key = (cell, port)
        number = self.index.get(key)
        if number is None:
            number = len(self.keys)
            self.index[key] = number
            self.keys.append(key)
            self.edges.append([])
        return number


def clock_edge_of(cell_checks, parameters, clock_pin):
    edges = {edge for _, pin, edge, _, _ in cell_checks if pin == clock_pin}
    if len(edges) == 1:
        return edges.pop()
    if len(edges) > 1:
        fail("clock pin %s is used on both edges" % clock_pin)
    mux = parameters.get(clock_pin + "MUX", parameters.get("CLKMUX") if clock_pin == "CLK" else None)
    return "negedge" if mux == "INV" else "posedge"


def build_graph(netlist, sdf, clocks):
    graph = Graph()
    clock_bits = {netlist.by_name[name] for name in clocks if name in netlist.by_name}

    # Cells on both sides
    for cell_name, (cell_type, _, _, _) in netlist.cells.items():
        sdf_type = sdf.celltype.get(cell_name)
        if sdf_type is None:
            fail("cell %s (%s) is missing from the SDF" % (cell_name, cell_type))
        if sdf_type != cell_type:
            fail("cell %s is %s in the netlist and %s in the SDF" % (cell_name, cell_type, sdf_type))
    extra = [name for name in sdf.celltype if name and name not in netlist.cells]
    if extra:
        fail("SDF has %d instances that the netlist lacks, first %s" % (len(extra), extra[0]))

    # Routing arcs
    used = 0
    for bit, users in netlist.users.items():
        driver = netlist.driver.get(bit)
        if driver is None or bit in clock_bits:
            continue
        source = graph.node(driver[0] or PORT_CELL, driver[1])
        if driver[0] is None:
            graph.async_starts.add(source)
        for user_cell, user_port in users:
            if user_cell is not None and netlist.cells[user_cell][0] == "TRELLIS_IO" and user_port == "B":
                continue
            target = graph.node(user_cell or PORT_CELL, user_port)
            if driver[0] is None or user_cell is None:
                delay = (0.0, 0.0)
            else:
                delay = sdf.interconnect.get((driver[0], driver[1], user_cell, user_port))
                if delay is None:
                    fail("no INTERCONNECT delay for net %s to %s.%s" % (netlist.net_name.get(bit), user_cell,
                                                                      user_port))
                used += 1
            graph.edges[source].append((target, delay[0], delay[1]))
            if user_cell is None:
                graph.loose_ends.add(target)
    clock_arcs = 0
    for bit in clock_bits:
        driver = netlist.driver.get(bit)
        if driver is not None and driver[0] is not None:
            clock_arcs += sum(1 for user_cell, _ in netlist.users.get(bit, []) if user_cell is not None)
    if used + clock_arcs != len(sdf.interconnect):
        fail("SDF has %d INTERCONNECT entries but the netlist has %d routed connections"
             % (len(sdf.interconnect), used + clock_arcs))

    # Cell arcs, clock-to-out and checks
    missing_clocks = set()
    for cell_name, (cell_type, parameters, _, ports) in netlist.cells.items():
        cell_checks = sdf.checks.get(cell_name, [])
        references = {pin for _, pin, _, _, _ in cell_checks}

        def is_clock_pin(port):
            entry = ports.get(port)
            if entry is None or entry[1] is None or entry[1] not in clock_bits:
                return False
            return port in references or port in CLOCK_PIN_NAMES

        has_input_arc = set()
        for source, _, target, low, high in sdf.iopaths.get(cell_name, []):
            if source not in ports or target not in ports:
                fail("SDF arc %s -> %s of %s names a port the cell lacks" % (source, target, cell_name))
            if is_clock_pin(source):
                edge = clock_edge_of(cell_checks, parameters, source)
                graph.starts[graph.node(cell_name, target)].append((source, edge, low, high))
            elif ports[source][1] in clock_bits and cell_type not in CLOCK_TREE_ARCS:
                graph.clock_as_data.append((cell_name, source))
            else:
                graph.edges[graph.node(cell_name, source)].append((graph.node(cell_name, target), low, high))
                has_input_arc.add(target)
        for data, pin, edge, setup, hold in cell_checks:
            if ports.get(data, (None, None))[1] is None or ports.get(pin, (None, None))[1] is None:
                continue
            clock_net = netlist.net_name.get(ports[pin][1])
            if clock_net not in clocks:
                missing_clocks.add(clock_net)
                continue
            graph.checks[graph.node(cell_name, data)][(pin, edge)] = (setup, hold)

        # Ends and starts without arcs
        sources_with_arcs = {source for source, _, _, _, _ in sdf.iopaths.get(cell_name, [])}
        constant = cell_type == "TRELLIS_COMB" and not any(
            direction == "input" and bit is not None for direction, bit in ports.values())
        for port, (direction, bit) in ports.items():
            if bit is None or bit in clock_bits:
                continue
            number = graph.index.get((cell_name, port))
            if number is None:
                continue
            if direction == "output" and port not in has_input_arc and number not in graph.starts and not constant:
                graph.async_starts.add(number)
            if direction != "output" and port not in sources_with_arcs and number not in graph.checks:
                graph.loose_ends.add(number)
    if missing_clocks:
        names = sorted(missing_clocks)
        fail("%d register clock nets have no frequency (not derived from the LPF): %s"
             % (len(names), ", ".join(names[:8])))

    # Topological order
    count = len(graph.keys)
    indegree = [0] * count
    for targets in graph.edges:
        for target, _, _ in targets:
            indegree[target] += 1
    ready = deque(number for number in range(count) if indegree[number] == 0)
    order = []
    while ready:
        number = ready.popleft()
        order.append(number)
        for target, _, _ in graph.edges[number]:
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if len(order) != count:
        looped = [graph.keys[number] for number in range(count) if indegree[number] > 0]
        fail("%d ports sit on combinational loops, for example %s" % (len(looped), ", ".join(
            "%s.%s" % key for key in looped[:4])))
    graph.order = order
    graph.position = [0] * count
    for place, number in enumerate(order):
        graph.position[number] = place
    return graph


# =============================================================================
# Arrival times
# =============================================================================

# Each arrival entry holds, for one launch clock and edge:
# [latest, its predecessor, earliest, its predecessor,
#  latest without clock latency, its predecessor]

def propagate_arrivals(graph, netlist, latency):
    arrival = [None] * len(graph.keys)
    start_pin = {}
    for number, arcs in graph.starts.items():
        cell, _ = graph.keys[number]
        entries = {}
        for pin, edge, low, high in arcs:
            domain = (netlist.net_name[netlist.cells[cell][3][pin][1]], edge)
            early, late = latency.get((cell, pin), (0.0, 0.0))
            entry = entries.get(domain)
            if entry is None or late + high > entry[0]:
                entries[domain] = [late + high, -1, early + low, -1, high, -1]
                start_pin[(number, domain)] = (pin, low, high, early, late)
        arrival[number] = entries
    for number in graph.async_starts:
        if arrival[number] is None:
            arrival[number] = {ASYNC: [0.0, -1, 0.0, -1, 0.0, -1]}

    for number in graph.order:
        entries = arrival[number]
        if entries is None:
            continue
        for target, low, high in graph.edges[number]:
            target_entries = arrival[target]
            if target_entries is None:
                arrival[target] = {domain: [entry[0] + high, number, entry[2] + low, number, entry[4] + high, number]
                                   for domain, entry in entries.items()}
                continue
            for domain, entry in entries.items():
                known = target_entries.get(domain)
                if known is None:
                    target_entries[domain] = [entry[0] + high, number, entry[2] + low, number,
                                              entry[4] + high, number]
                    continue
                if entry[0] + high > known[0]:
                    known[0] = entry[0] + high
                    known[1] = number
                if entry[2] + low < known[2]:
                    known[2] = entry[2] + low
                    known[3] = number
                if entry[4] + high > known[4]:
                    known[4] = entry[4] + high
                    known[5] = number
    return arrival, start_pin


# =============================================================================
# Clock relations
# =============================================================================

class Relation:
    def __init__(self, kind, setup=0.0, hold=0.0, setup_uncertainty=0.0, hold_uncertainty=0.0, offset=0.0,
                 verdict="", near_hold_uncertainty=0.0):
        self.kind = kind           # same, related, listed
        self.setup = setup
        self.hold = hold
        self.setup_uncertainty = setup_uncertainty
        self.hold_uncertainty = hold_uncertainty
        self.near_hold_uncertainty = near_hold_uncertainty
        self.offset = offset       # static skew between two PLL outputs, in both uncertainties
        self.verdict = verdict

    @property
    def timed(self):
        return self.kind in ("same", "related")


def edge_times(clock, edge, span):
    offset = clock.phase + (clock.period / 2.0 if edge == "negedge" else 0.0)
    count = int(round(span / clock.period))
    return [offset + index * clock.period for index in range(count)]


def relate(launch, capture, clocks, uncertainties, pll_output_skew):
    if launch == ASYNC or capture == ASYNC:
        return Relation("listed", verdict="not timed (no clock)")
    launch_clock, capture_clock = clocks[launch[0]], clocks[capture[0]]
    if launch_clock.family != capture_clock.family:
        return Relation("listed", verdict="unrelated clocks, not timed")
    # Two outputs of one PLL whose periods are not whole multiples (core and
    # SRAM) are left to their synchronizers, as are unrelated clocks.
    fast, slow = sorted((launch_clock.period, capture_clock.period))
    ratio = slow / fast
    if abs(ratio - round(ratio)) > 1e-6:
        return Relation("listed", verdict="same source, periods not whole multiples, not timed")
    span = slow
    capture_edges = edge_times(capture_clock, capture[1], 3 * span)
    capture_edges = [time - span for time in capture_edges]
    setup = None
    hold = None
    for launch_time in edge_times(launch_clock, launch[1], span):
        following = min(time for time in capture_edges if time > launch_time + 1e-9)
        setup = following - launch_time if setup is None else min(setup, following - launch_time)
        previous = following - capture_clock.period
        hold = previous - launch_time if hold is None else max(hold, previous - launch_time)
    setup = round(setup, 9) + 0.0
    hold = round(hold, 9) + 0.0

    # Related clocks share one VCO and a network skew is taken once per path,
    # so each term is the larger of the two clocks' figures, never their sum.
    first, second = uncertainties[launch[0]], uncertainties[capture[0]]
    jitter = max(first.jitter, second.jitter)
    skew = max(first.skew, second.skew)
    hold_skew = max(first.hold_skew, second.hold_skew)
    same_output = launch_clock.output == capture_clock.output
    offset = 0.0 if same_output or launch_clock.pll is None else pll_output_skew
    kind = "same" if launch[0] == capture[0] else "related"
    verdict = "same clock" if kind == "same" else (
        "related, timed, %.2f ns assumed PLL output skew" % offset if offset else "related, timed")
    return Relation(kind, setup, hold, jitter + skew + offset, skew + offset, offset, verdict, hold_skew + offset)


# =============================================================================
# Endpoint analysis
# =============================================================================

class ClockResult:
    def __init__(self, net):
        self.net = net
        self.setup_worst = None
        self.hold_worst = None
        self.setup_failing = set()
        self.hold_failing = set()
        self.timed = set()
        self.achieved_period = None
        self.paths = []            # (slack, endpoint, check, launch domain, capture domain, relation)
        self.hold_paths = []
        self.nextpnr_worst = {}    # (launch edge, capture edge) -> (delay, endpoint, launch domain)


class Transfer:
    def __init__(self, verdict):
        self.verdict = verdict
        self.endpoints = 0
        self.worst = None          # (delay, endpoint, launch domain)


def analyse(graph, netlist, clocks, latency, arrival, uncertainties, pll_output_skew):
    results = {}
    transfers = {}
    relations = {}
    pair_delay = {}
    loose = defaultdict(lambda: [0, None])
    for number, checks in graph.checks.items():
        entries = arrival[number]
        if not entries:
            continue
        cell, _ = graph.keys[number]
        ports = netlist.cells[cell][3]
        for (pin, edge), (setup, hold) in checks.items():
            capture_net = netlist.net_name[ports[pin][1]]
            capture = (capture_net, edge)
            early, late = latency.get((cell, pin), (0.0, 0.0))
            result = results.get(capture_net)
            if result is None:
                result = results[capture_net] = ClockResult(capture_net)
            for launch, entry in entries.items():
                relation = relations.get((launch, capture))
                if relation is None:
                    relation = relations[(launch, capture)] = relate(launch, capture, clocks, uncertainties,
                                                                     pll_output_skew)
                delay = entry[4] + setup[1]
                if delay > pair_delay.get((launch, capture), (-1e9,))[0]:
                    pair_delay[(launch, capture)] = (delay, number)
                if not relation.timed:
                    transfer = transfers.get((launch, capture))
                    if transfer is None:
                        transfer = transfers[(launch, capture)] = Transfer(relation.verdict)
                    transfer.endpoints += 1
                    delay = entry[4] + setup[1]
                    if transfer.worst is None or delay > transfer.worst[0]:
                        transfer.worst = (delay, number, launch)
                    continue
                # Launch and capture clocks take the same corner. Mixing them would count the corner spread
                # of a shared clock route as skew.
                setup_slack = relation.setup + late - entry[0] - setup[1] - relation.setup_uncertainty
                hold_slack = entry[2] - relation.hold - early - hold[1] - relation.hold_uncertainty
                result.timed.add(number)
                result.paths.append((setup_slack, number, (pin, edge), launch, capture, relation))
                result.hold_paths.append((hold_slack, number, (pin, edge), launch, capture, relation))
                if result.setup_worst is None or setup_slack < result.setup_worst:
                    result.setup_worst = setup_slack
                if result.hold_worst is None or hold_slack < result.hold_worst:
                    result.hold_worst = hold_slack
                if setup_slack < 0:
                    result.setup_failing.add(number)
                if hold_slack < 0:
                    result.hold_failing.add(number)
                if relation.kind == "same":
                    fraction = relation.setup / clocks[capture_net].period
                    needed = (entry[0] - late + setup[1] + relation.setup_uncertainty) / fraction
                    if result.achieved_period is None or needed > result.achieved_period:
                        result.achieved_period = needed
                    pair = (launch[1], edge)
                    delay = entry[4] + setup[1]
                    known = result.nextpnr_worst.get(pair)
                    if known is None or delay > known[0]:
                        result.nextpnr_worst[pair] = (delay, number, launch)
    for number in graph.loose_ends:
        for launch, entry in (arrival[number] or {}).items():
            record = loose[launch[0]]
            record[0] += 1
            if record[1] is None or entry[4] > record[1][0]:
                record[1] = (entry[4], number)
    return results, transfers, loose, relations, pair_delay


# =============================================================================
# Hold by launch and capture span
# =============================================================================

BEL_LOCATION = re.compile(r"^X(\d+)/Y(\d+)/")


class HoldSpan:
    def __init__(self, table, path, kept):
        what = "the hold span"
        self.limit = table_figure(table, path, "span", "branch", what)
        self.column = table_figure(table, path, "span", "column", what)
        self.row = table_figure(table, path, "span", "row", what)
        self.kept = kept
        self.pairs = []            # worst pairs, a heap on negative slack
        self.counts = defaultdict(lambda: [0, 0, 0])    # capture net -> [endpoints, near pairs, far pairs]

    def judge(self, first, second):
        distance = abs(first[0] - second[0]) + abs(first[1] - second[1])
        same_quadrant = ((first[0] >= self.column) == (second[0] >= self.column)
                         and (first[1] >= self.row) == (second[1] >= self.row))
        return distance, distance <= self.limit and same_quadrant


def location(netlist, cell, role):
    bel = netlist.cells[cell][2].get("NEXTPNR_BEL") if cell in netlist.cells else None
    match = BEL_LOCATION.match(bel) if isinstance(bel, str) else None
    if match is None:
        fail("hold path %s %s has no placement (NEXTPNR_BEL)" % (role, cell))
    return int(match.group(1)), int(match.group(2))


def reverse_edges(graph):
    if graph.reverse is None:
        graph.reverse = [[] for _ in graph.keys]
        for source, targets in enumerate(graph.edges):
            for target, low, _ in targets:
                graph.reverse[target].append((source, low))
    return graph.reverse


# Startpoints of one hold check whose pair arrival is below the limit, with the
# shortest delay from each to the endpoint. The search stops at nodes whose
# earliest arrival already reaches the limit.
def hold_pairs(graph, arrival, start_pin, number, launch, limit):
    reverse = reverse_edges(graph)
    distance = {}
    found = []
    heap = [(0.0, number)]
    while heap:
        delay, node = heappop(heap)
        if node in distance:
            continue
        entry = (arrival[node] or {}).get(launch)
        if entry is None or entry[2] + delay >= limit:
            continue
        distance[node] = delay
        pin = start_pin.get((node, launch))
        if pin is not None:
            found.append((pin[3] + pin[1] + delay, node))
        for source, low in reverse[node]:
            if source not in distance:
                heappush(heap, (delay + low, source))
    return found


# Every check is first timed at the far figure. A check is taken apart when its
# slack at the near figure is below the far figure, or when its far slack is
# below the worst found so far, so that the worst slack of a clock is exact.
# Within a check, a pair left out has at least the worst pair's slack, because
# the search bound adds twice the difference of the two figures.
def span_hold(graph, netlist, arrival, start_pin, latency, results, span):
    for name, result in results.items():
        refined = []
        worst = None
        for slack, number, check, launch, capture, relation in sorted(result.hold_paths, key=lambda item: item[0]):
            near, far = relation.near_hold_uncertainty, relation.hold_uncertainty
            near_slack = slack + far - near
            if far <= near or (near_slack >= far and (worst is None or slack >= worst)):
                refined.append((slack, number, check, launch, capture, relation))
                worst = slack if worst is None else min(worst, slack)
                continue
            cell, _ = graph.keys[number]
            early = latency.get((cell, check[0]), (0.0, 0.0))[0]
            required = relation.hold + early + graph.checks[number][check][1][1]
            bound = max(far, near_slack + 2 * (far - near))
            pairs = hold_pairs(graph, arrival, start_pin, number, launch, required + near + bound)
            earliest = arrival[number][launch][2]
            if not pairs or abs(min(time for time, _ in pairs) - earliest) > 1e-6:
                fail("hold pairs of %s from %s miss its earliest arrival %.3f ns"
                     % (endpoint_name(graph, number), domain_name(launch), earliest))
            end_location = location(netlist, cell, "capture register")
            counts = span.counts[name]
            counts[0] += 1
            check_worst = None
            for time, start in pairs:
                start_location = location(netlist, graph.keys[start][0], "launch register")
                distance, is_near = span.judge(start_location, end_location)
                figure = near if is_near else far
                pair_slack = time - required - figure
                counts[1 if is_near else 2] += 1
                entry = (-pair_slack, figure, start, number, distance, launch, start_location, end_location)
                if len(span.pairs) < span.kept:
                    heappush(span.pairs, entry)
                elif entry > span.pairs[0]:
                    heapreplace(span.pairs, entry)
                check_worst = pair_slack if check_worst is None else min(check_worst, pair_slack)
            refined.append((check_worst, number, check, launch, capture, relation))
            worst = check_worst if worst is None else min(worst, check_worst)
        result.hold_paths = refined
        if refined:
            result.hold_worst = worst
            result.hold_failing = {item[1] for item in refined if item[0] < 0}


def span_report(report, graph, span):
    report.append("")
    report.append("Hold by launch and capture span (checks taken apart into their launch and capture pairs; a pair "
                  "within %d tiles, |dx| + |dy|, in one quadrant takes the near figure, every other pair the far one)"
                  % span.limit)
    report.append("%-52s %9s %9s %9s" % ("clock net", "checks", "near", "far"))
    if not span.counts:
        report.append("  none")
    for name, (checks, near, far) in sorted(span.counts.items()):
        report.append("%-52s %9d %9d %9d" % (name, checks, near, far))
    span.pairs.sort(reverse=True)
    report.append("Worst hold pairs (slack after the pair's figure, launch and capture tile, span in tiles)")
    if not span.pairs:
        report.append("  none")
    for negative, figure, start, end, distance, launch, start_location, end_location in span.pairs:
        report.append("  %+.3f ns at %.3f ns: %s X%d/Y%d -> %s X%d/Y%d, span %d, from %s" % (
            -negative, figure, endpoint_name(graph, start), start_location[0], start_location[1],
            endpoint_name(graph, end), end_location[0], end_location[1], distance, domain_name(launch)))


# =============================================================================
# Report
# =============================================================================

def trace(arrival, number, domain, field):
    points = []
    while number != -1:
        entry = arrival[number][domain]
        points.append((number, entry[field]))
        number = entry[field + 1]
    points.reverse()
    return points


def describe_path(graph, netlist, arrival, start_pin, number, domain, field, setup):
    points = trace(arrival, number, domain, field)
    lines = []
    logic = routing = 0.0
    first, first_time = points[0]
    cell, port = graph.keys[first]
    cell_type = netlist.cells[cell][0] if cell in netlist.cells else "port"
    pin = start_pin.get((first, domain))
    if pin is not None:
        clock_pin, low, high, early, late = pin
        clock_to_out = low if field == 2 else high
        clock_latency = {0: late, 2: early}.get(field, 0.0)
        logic += clock_to_out
        if clock_latency:
            lines.append("    %-12s %7.3f %8.3f  %s.%s" % ("clock", clock_latency, clock_latency, cell, clock_pin))
        lines.append("    %-12s %7.3f %8.3f  %s.%s (%s)" % ("clock-to-out", clock_to_out, first_time, cell, port,
                                                            cell_type))
    else:
        lines.append("    %-12s %7.3f %8.3f  %s.%s (%s)" % ("source", 0.0, first_time, cell, port, cell_type))
    previous_time = first_time
    previous_cell = cell
    for number_here, time in points[1:]:
        cell, port = graph.keys[number_here]
        delay = time - previous_time
        if cell == previous_cell and cell != PORT_CELL and netlist.cells[cell][3][port][0] == "output":
            logic += delay
            lines.append("    %-12s %7.3f %8.3f  %s.%s (%s)" % ("cell", delay, time, cell, port,
                                                            netlist.cells[cell][0]))
        else:
            routing += delay
            if cell == PORT_CELL:
                net = port
            else:
                net = netlist.net_name.get(netlist.cells[cell][3][port][1], "?")
            lines.append("    %-12s %7.3f %8.3f  %s -> %s.%s" % ("net", delay, time, net, cell, port))
        previous_time = time
        previous_cell = cell
    if setup is not None:
        logic += setup
        lines.append("    %-12s %7.3f %8.3f  %s.%s" % ("setup", setup, previous_time + setup, cell, port))
        previous_time += setup
    return lines, points, logic, routing


def endpoint_name(graph, number):
    cell, port = graph.keys[number]
    return "%s.%s" % (cell, port)


def domain_name(domain):
    return "<async>" if domain == ASYNC else "%s %s" % (domain[1], domain[0])


def clock_table(report, netlist, clocks, latency):
    register_pins = defaultdict(list)
    for (cell, pin), times in latency.items():
        cell_type = netlist.cells[cell][0]
        if cell_type in CLOCK_TREE_ARCS:
            continue
        register_pins[netlist.net_name[netlist.cells[cell][3][pin][1]]].append(times)
    report.append("%-52s %8s %8s %6s %15s %6s  %s" % ("clock net", "MHz", "period", "pins", "latency ns", "skew",
                                                     "source"))
    for name in sorted(register_pins):
        clock = clocks[name]
        pins = register_pins[name]
        first = min(times[1] for times in pins)
        last = max(times[1] for times in pins)
        report.append("%-52s %8.3f %8.3f %6d %6.3f..%6.3f %6.3f  %s" % (name, clock.mhz, clock.period, len(pins),
                                                                       first, last, last - first, clock.source))
    others = sorted(name for name in clocks if name not in register_pins)
    if others:
        report.append("%d further clock nets reach only clock buffers and PLLs: %s" % (len(others), ", ".join(others)))


def timing_report(report, graph, netlist, clocks, arrival, start_pin, results, transfers, loose, relations,
                  uncertainties, path_count):
    problems = 0

    # Setup and hold per clock
    report.append("")
    report.append("Setup and hold by capture clock (slack in ns after the clock uncertainty, achieved frequency "
                  "from same-clock paths)")
    report.append("%-52s %8s %15s %8s %9s %9s %8s %9s %8s %7s" % ("clock net", "period", "uncertainty", "timed",
                                                                   "setup", "failing", "MHz", "hold", "failing",
                                                                   "near"))
    report.append("%-52s %8s %7s %7s" % ("", "", "setup", "hold"))
    for name in sorted(results):
        result = results[name]
        if not result.timed:
            continue
        achieved = "%8.2f" % (1000.0 / result.achieved_period) if result.achieved_period else "%8s" % "-"
        uncertainty = uncertainties[name]
        report.append("%-52s %8.3f %7.3f %7.3f %8d %+9.3f %9d %s %+9.3f %8d %7.3f" % (
            name, clocks[name].period, uncertainty.setup, uncertainty.hold, len(result.timed), result.setup_worst,
            len(result.setup_failing), achieved, result.hold_worst, len(result.hold_failing),
            uncertainty.hold_skew))
        problems += len(result.setup_failing) + len(result.hold_failing)

    # Timed transfers between two clocks
    pairs = defaultdict(lambda: [None, None, 0])
    for result in results.values():
        for slack, number, _, launch, capture, relation in result.paths:
            if relation.kind == "related":
                record = pairs[(launch, capture)]
                record[0] = slack if record[0] is None else min(record[0], slack)
                record[2] += 1
        for slack, number, _, launch, capture, relation in result.hold_paths:
            if relation.kind == "related":
                record = pairs[(launch, capture)]
                record[1] = slack if record[1] is None else min(record[1], slack)
    report.append("")
    report.append("Timed transfers between related clocks (setup relation, hold relation, PLL output skew; "
                  "uncertainty with that skew)")
    if not pairs:
        report.append("  none")
    for (launch, capture), (setup, hold, count) in sorted(pairs.items()):
        relation = relations[(launch, capture)]
        report.append("  %s -> %s: %d endpoints, setup %+.3f ns, hold %+.3f ns (relations %.3f / %.3f ns, %.2f ns); "
                      "uncertainty %.3f / %.3f ns" % (
                          domain_name(launch), domain_name(capture), count, setup, hold, relation.setup,
                          relation.hold, relation.offset, relation.setup_uncertainty, relation.hold_uncertainty))

    # Worst paths
    for name in sorted(results):
        result = results[name]
        if not result.paths:
            continue
        result.paths.sort(key=lambda item: item[0])
        report.append("")
        report.append("Worst setup paths captured by %s" % name)
        seen = set()
        shown = 0
        for slack, number, check, launch, capture, relation in result.paths:
            if number in seen:
                continue
            seen.add(number)
            shown += 1
            if shown > path_count:
                break
            setup = graph.checks[number][check][0][1]
            lines, points, logic, routing = describe_path(graph, netlist, arrival, start_pin, number, launch, 0,
                                                          setup)
            early = arrival[number][launch][0] - arrival[number][launch][4]
            report.append("  path %d: slack %+.3f ns, %s -> %s, %s" % (shown, slack, domain_name(launch),
                                                                     domain_name(capture), relation.verdict))
            report.append("    start %s, end %s" % (endpoint_name(graph, points[0][0]), endpoint_name(graph, number)))
            report.append("    data %.3f ns = %.3f logic + %.3f routing; launch latency %.3f ns; requirement %.3f ns "
                          "less %.3f ns uncertainty" % (logic + routing, logic, routing, early, relation.setup,
                                                        relation.setup_uncertainty))
            report.extend(lines)
        result.hold_paths.sort(key=lambda item: item[0])
        slack, number, check, launch, capture, relation = result.hold_paths[0]
        lines, points, _, _ = describe_path(graph, netlist, arrival, start_pin, number, launch, 2, None)
        report.append("  worst hold: slack %+.3f ns, %s -> %s, end %s; its earliest path from %s (%.3f ns far, "
                      "%.3f ns near)" % (slack, domain_name(launch), domain_name(capture), endpoint_name(graph, number),
                                         endpoint_name(graph, points[0][0]), relation.hold_uncertainty,
                                         relation.near_hold_uncertainty))
        report.extend(lines)
        failing = [item for item in result.hold_paths if item[0] < 0]
        for slack, number, _, launch, _, _ in failing[:path_count]:
            report.append("    hold %+.3f ns at %s from %s" % (slack, endpoint_name(graph, number),
                                                           domain_name(launch)))

    # Untimed transfers
    report.append("")
    report.append("Transfers that are listed and not timed (delay = data path + setup, no clock latency)")
    if not transfers:
        report.append("  none")
    for (launch, capture), transfer in sorted(transfers.items()):
        delay, number, _ = transfer.worst
        report.append("  %-52s -> %-52s %6d endpoints %8.3f ns  %s; worst at %s" % (
            domain_name(launch), domain_name(capture), transfer.endpoints, delay, transfer.verdict,
            endpoint_name(graph, number)))

    report.append("")
    report.append("Paths that end without a register check (output pins and unclocked inputs)")
    if not loose:
        report.append("  none")
    for launch_net, (count, worst) in sorted(loose.items()):
        report.append("  from %-52s %6d ends, longest %8.3f ns at %s" % (launch_net, count, worst[0],
                                                                        endpoint_name(graph, worst[1])))
    if graph.clock_as_data:
        report.append("")
        report.append("%d clock nets feed data inputs, which are not timed, first %s.%s"
                      % (len(graph.clock_as_data), graph.clock_as_data[0][0], graph.clock_as_data[0][1]))
    return problems


def check_clock_sources(report, path, clocks):
    sources = load_json(path, "clock source map")
    if not isinstance(sources, dict) or not sources:
        fail("clock source map %s is empty" % path)
    agreed = 0
    for net, pll in sorted(sources.items()):
        clock = clocks.get(net)
        if clock is None:
            fail("clock source map names net %s, which carries no clock here" % net)
        if clock.pll != pll:
            fail("clock source map puts net %s on %s, the netlist on %s" % (net, pll, clock.pll))
        agreed += 1
    report.append("Clock source map %s: %d nets agree with the netlist" % (path, agreed))


# =============================================================================
# Cones of single startpoints
# =============================================================================

def cone(graph, start, late_start, early_start):
    reach = {start}
    stack = [start]
    while stack:
        number = stack.pop()
        for target, _, _ in graph.edges[number]:
            if target not in reach:
                reach.add(target)
                stack.append(target)
    late = {start: late_start}
    early = {start: early_start}
    before = {start: -1}
    for number in sorted(reach, key=graph.position.__getitem__):
        if number not in late:
            continue
        for target, low, high in graph.edges[number]:
            if late[number] + high > late.get(target, -math.inf):
                late[target] = late[number] + high
                before[target] = number
            if early[number] + low < early.get(target, math.inf):
                early[target] = early[number] + low
    return late, early, before


# =============================================================================
# Comparison with the nextpnr log
# =============================================================================

LOG_PATH_HEADER = re.compile(r"^Info: Critical path report for clock '(?P<clock>.+)' "
                             r"\((?P<launch>posedge|negedge) -> (?P<capture>posedge|negedge)\):$")
LOG_CROSS_HEADER = re.compile(r"^Info: Critical path report for cross-domain path '.+' -> '.+':$")
LOG_PATH_TITLE = re.compile(r"^Info:\s+type\s+curr\s+total\s+name$")
LOG_PATH_STEP = re.compile(r"^Info:\s+(?P<kind>clk-to-q|source|routing|logic|setup)\s+(?P<delay>-?[0-9.]+)\s+"
                           r"(?P<total>-?[0-9.]+)\s+(?P<what>Source|Net)\s+(?P<name>\S+)"
                           r"( \(\d+,\d+\) -> \(\d+,\d+\))?$")
LOG_PATH_SINK = re.compile(r"^Info:\s+Sink\s+(?P<name>\S+)$")
LOG_PATH_SOURCE_FILE = re.compile(r"^Info:\s+(Defined in:|\S+:\d+\.\d+-\d+\.\d+)$")
LOG_PATH_END = re.compile(r"^Info: (?P<logic>[0-9.]+) ns logic, (?P<routing>[0-9.]+) ns routing$")
LOG_FMAX = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock\s+'(?P<clock>.+)': (?P<achieved>[0-9.]+) MHz "
                      r"\((?P<status>PASS|FAIL) at (?P<required>[0-9.]+) MHz\)$")
LOG_DELAY = re.compile(r"^Info: Max delay (?P<launch>.+?)\s+-> (?P<capture>.+?)\s*: (?P<ns>[0-9.]+) ns$")
LOG_USER = re.compile(r"^Info: constraining clock net '(?P<net>.+)' to (?P<mhz>[0-9.]+) MHz$")
LOG_ROUTED = re.compile(r"^Info: (Router1 time|Router2 time|Routing complete)")
LOG_DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of (?P<mhz>[0-9.]+) MHz for net (?P<net>\S+)$")


def read_log(path):
    try:
        with open(path) as log_file:
            lines = [line.rstrip("\n") for line in log_file]
    except OSError as error:
        fail("cannot read nextpnr log %s: %s" % (path, error))
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        fail("nextpnr log %s does not end normally" % path)
    paths, fmax, delays, constraints = {}, {}, {}, {}
    for line in lines:
        match = LOG_USER.match(line) or LOG_DERIVED.match(line)
        if match:
            constraints[match.group("net")] = float(match.group("mhz"))

    # Reports after routing only
    routed = [index for index, line in enumerate(lines) if LOG_ROUTED.match(line)]
    if not routed:
        fail("nextpnr log %s has no routing result" % path)
    index = routed[-1]
    while index < len(lines):
        line = lines[index]
        index += 1
        header = LOG_PATH_HEADER.match(line)
        if header or LOG_CROSS_HEADER.match(line):
            steps = []
            while True:
                if index >= len(lines):
                    fail("nextpnr log %s ends inside a critical path report" % path)
                line = lines[index]
                index += 1
                if LOG_PATH_END.match(line):
                    break
                step = LOG_PATH_STEP.match(line)
                if step:
                    steps.append((step.group("kind"), float(step.group("total")), step.group("what"),
                                  step.group("name")))
                    continue
                if LOG_PATH_TITLE.match(line) or LOG_PATH_SINK.match(line) or LOG_PATH_SOURCE_FILE.match(line):
                    continue
                fail("nextpnr log %s line %d: unparsed line in a critical path report: %s" % (path, index, line))
            if header:
                sources = [name for _, _, what, name in steps if what == "Source"]
                if len(sources) < 2 or steps[-1][0] != "setup":
                    fail("nextpnr log %s: critical path of %s does not end in a setup check" %
                         (path, header.group("clock")))
                paths[(header.group("clock"), header.group("launch"), header.group("capture"))] = (
                    sources[0], sources[-1], steps[-1][1])
            continue
        match = LOG_FMAX.match(line)
        if match:
            fmax[match.group("clock")] = (float(match.group("achieved")), float(match.group("required")))
            continue
        match = LOG_DELAY.match(line)
        if match:
            delays[(match.group("launch").strip(), match.group("capture").strip())] = float(match.group("ns"))
    if not paths:
        fail("nextpnr log %s has no critical path report" % path)
    return paths, fmax, delays, constraints


def log_domain(text):
    if text == "<async>":
        return ASYNC
    edge, _, net = text.partition(" ")
    if edge not in ("posedge", "negedge") or not net:
        fail("cannot read clock '%s' of the nextpnr log" % text)
    return (net, edge)


def compare_log(report, path, tolerance, graph, netlist, clocks, arrival, results, pair_delay):
    paths, fmax, delays, constraints = read_log(path)
    mismatches = 0
    report.append("")
    report.append("Comparison with the nextpnr log %s (tolerance %.3f ns; delays exclude clock latency, as nextpnr's)"
                  % (path, tolerance))

    def node_of(pin):
        cell, _, port = pin.rpartition(".")
        number = graph.index.get((cell, port))
        if number is None:
            fail("nextpnr log names pin %s, which the timing graph lacks" % pin)
        return number

    def setup_at(number, clock, edge):
        cell = graph.keys[number][0]
        for (pin, check_edge), (setup, _) in graph.checks.get(number, {}).items():
            if check_edge == edge and netlist.net_name[netlist.cells[cell][3][pin][1]] == clock:
                return setup[1]
        fail("pin %s has no %s check against %s" % (endpoint_name(graph, number), edge, clock))

    # Critical path of every clock
    for (clock, launch_edge, capture_edge), (start, end, total) in sorted(paths.items()):
        result = results.get(clock)
        mine = result.nextpnr_worst.get((launch_edge, capture_edge)) if result else None
        if mine is None:
            report.append("  %s: nextpnr reports a critical path, this analysis times none: MISMATCH" % clock)
            mismatches += 1
            continue
        delay, number, launch = mine
        end_node = node_of(end)
        start_node = node_of(start)
        setup = setup_at(end_node, clock, capture_edge)
        entry = arrival[end_node].get((clock, launch_edge))
        at_their_end = entry[4] + setup if entry else None
        my_start = trace(arrival, number, launch, 4)[0][0]
        from_their_start = None
        clock_to_out = [high for _, _, _, high in graph.starts.get(start_node, [])]
        if clock_to_out:
            late = cone(graph, start_node, max(clock_to_out), 0.0)[0]
            if end_node in late:
                from_their_start = late[end_node] + setup
        verdicts = []
        if abs(delay - total) > tolerance:
            verdicts.append("delay differs")
        if end_node != number and (at_their_end is None or abs(at_their_end - delay) > tolerance):
            verdicts.append("endpoint differs")
        if start_node != my_start and end_node == number and (
                from_their_start is None or abs(from_their_start - delay) > tolerance):
            verdicts.append("startpoint differs")
        verdict = "agrees" if not verdicts else "MISMATCH (%s)" % ", ".join(verdicts)
        if verdicts:
            mismatches += 1
        elif end_node != number or start_node != my_start:
            verdict = "agrees (equal delay, other pins of the same delay)"
        report.append("  %s (%s -> %s): nextpnr %.3f ns %s -> %s; here %.3f ns %s -> %s: %s" % (
            clock, launch_edge, capture_edge, total, start, end, delay, endpoint_name(graph, my_start),
            endpoint_name(graph, number), verdict))

    # Frequencies
    for clock, (achieved, required) in sorted(fmax.items()):
        result = results.get(clock)
        if result is None or not result.nextpnr_worst or clock not in clocks:
            report.append("  %s: nextpnr gives %.2f MHz, this analysis has no same-clock path: MISMATCH"
                          % (clock, achieved))
            mismatches += 1
            continue
        period = max(delay / (1.0 if launch == capture else 0.5)
                     for (launch, capture), (delay, _, _) in result.nextpnr_worst.items())
        good = abs(period - 1000.0 / achieved) <= tolerance and abs(clocks[clock].mhz - required) <= 0.05
        mismatches += not good
        report.append("  %s: nextpnr %.2f MHz at %.2f MHz, here %.2f MHz at %.3f MHz: %s" % (
            clock, achieved, required, 1000.0 / period, clocks[clock].mhz, "agrees" if good else "MISMATCH"))

    # Transfers between clocks
    for (launch_text, capture_text), delay in sorted(delays.items()):
        if capture_text == "<async>":
            report.append("  %s -> <async>: nextpnr %.3f ns, not compared (unclocked ends are counted differently)"
                          % (launch_text, delay))
            continue
        key = (log_domain(launch_text), log_domain(capture_text))
        mine = pair_delay.get(key)
        if mine is None:
            report.append("  %s -> %s: nextpnr %.3f ns, no such transfer here: MISMATCH" % (launch_text,
                                                                                          capture_text, delay))
            mismatches += 1
            continue
        if key[0] == ASYNC:
            good = mine[0] >= delay - tolerance
            rule = "here at least as long"
        else:
            good = abs(mine[0] - delay) <= tolerance
            rule = "within tolerance"
        mismatches += not good
        report.append("  %s -> %s: nextpnr %.3f ns, here %.3f ns: %s" % (
            launch_text, capture_text, delay, mine[0], ("agrees, " + rule) if good else "MISMATCH"))

    # Frequencies of the clock nets
    for net, mhz in sorted(constraints.items()):
        clock = clocks.get(net)
        good = clock is not None and abs(clock.mhz - mhz) <= 0.1
        mismatches += not good
        report.append("  constraint of %s: nextpnr %.2f MHz, here %s: %s" % (
            net, mhz, "%.3f MHz" % clock.mhz if clock else "none", "agrees" if good else "MISMATCH"))
    report.append("  %d mismatches" % mismatches)
    return mismatches


# =============================================================================
# Clock crossings
# =============================================================================

# A register is found by its base name: the flip-flop cell name without the
# _TRELLIS_FF_Q suffix that synthesis appends, or the name of the net on its Q
# output without the bit index. Either may match.
FLOP_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
BIT_SUFFIX = re.compile(r"\[\d+\]$")

INPUT_LINKS = range(6)
OUTPUT_LINKS = range(2)
PLL_LINKS = (1, 3)
FIFO = "g_receiver[%d].u_receiver.u_fifo"
LINK_PLL = "g_receiver[%d].u_receiver.u_capture.g_pll.u_pll"
FRAME_BUFFER_RAM = re.compile(r"^u_merger\.g_buffer\[(?P<link>\d+)\]\.u_buffer\.g_block\[\d+\]\.u_ram$")
TRANSMIT_PLL = "u_clocks.u_tx_pll"
TRANSMITTER = "g_transmitter[%d].u_transmitter."
TOGGLE_DATA = ("u_timing.cross_slot", "u_timing.cross_valid")
TOGGLE_TARGETS = ("u_timing.g_side[0].held_slot", "u_timing.g_side[0].held_valid",
                  "u_timing.g_side[1].held_slot", "u_timing.g_side[1].held_valid")
TOGGLE = ("u_timing.slot_toggle", "u_timing.toggle_meta")
SRAM_DATA = ("u_spy.read_captured",)
SRAM_TARGETS = ("u_spy.sram_read_data",)
SRAM_TOGGLE = ("u_spy.read_done_toggle", "u_spy.read_done_sync")
ADDRESS_DATA = ("u_registers.sram_read_address",)
ADDRESS_TARGETS = ("u_spy.item_read_address",)
ADDRESS_TOGGLE = ("u_spy.read_toggle", "u_spy.request_sync_0")
TAP_CONTROL = "g_receiver[%d].u_receiver.control_meta"
TAP_CONTROL_BITS = 8
TAP_READBACK = "g_receiver[%d].u_receiver.tap_meta"
TAP_READBACK_BITS = 28
SPY_ADDRESS = "u_spy.sram_addr"
SPY_POINTER = ("u_spy.write_pointer", "u_spy.spy_write_pointer", "spy_write_pointer", "u_registers.spy_write_pointer")
SPY_REGISTERS = (("u_spy.event_count",), ("u_spy.event_stored",), ("u_spy.event_accepted",),
                 ("u_spy.event_ranks",), ("u_spy.event_slot",), ("u_spy.event_start_seen",),
                 ("u_spy.event_end_seen",))
DATA_PINS = ("DI", "M")

# Core cycles from the latest frame-buffer write to the read of word 1
# (latency budget), and the separation that a block RAM needs
FRAME_BUFFER_SCHEDULE = 1.7
FRAME_BUFFER_NEEDED = 1.0

UNCHECKED_CROSSINGS = (
    ("spy-buffer", "core -> SRAM spy buffer, written one slot before it is read (schedule, no routed figure)"),
    ("spy-handshake", "core <-> SRAM spy request and writer levels, two-flop synchronizers (no routed bound)"),
    ("monitor", "monitor -> all, two-flop level synchronizers (no routed bound)"),
    ("spi", "SPI pins -> core, two-flop synchronizers (no routed bound)"),
    ("resets", "resets, asynchronous assertion and two-flop release (no routed bound)"),
)


class RowFailure(Exception):
    pass


def row_fail(message):
    raise RowFailure(message)


class CrossingContext:
    def __init__(self, graph, netlist, clocks, latency, results, uncertainties, arguments):
        self.graph = graph
        self.netlist = netlist
        self.clocks = clocks
        self.latency = latency
        self.results = results
        self.uncertainties = uncertainties
        self.arguments = arguments
        self.registers = defaultdict(set)
        for cell, (cell_type, _, _, ports) in netlist.cells.items():
            if cell_type != "TRELLIS_FF":
                continue
            self.registers[FLOP_SUFFIX.sub("", cell)].add(cell)
            output = ports.get("Q")
            if output and output[1] is not None:
                self.registers[BIT_SUFFIX.sub("", netlist.net_name[output[1]])].add(cell)

    def flops(self, *names):
        found = set()
        for name in names:
            cells = self.registers.get(name)
            if not cells:
                row_fail("no register matches %s" % name)
            found |= cells
        return found

    # The first of several names under which synthesis may keep one register
    def flops_named(self, alternatives):
        for name in alternatives:
            if self.registers.get(name):
                return name, self.registers[name]
        row_fail("no register matches %s" % " or ".join(alternatives))

    def clocked_by(self, clock):
        return {cell for cell, pin in self.latency if self.netlist.cells[cell][0] not in CLOCK_TREE_ARCS
                and self.netlist.net_name[self.netlist.cells[cell][3][pin][1]] == clock.net}

    # Registers, with their clock nets, whose outputs reach a data input of each target
    def launch_registers(self, targets):
        reverse = reverse_edges(self.graph)
        found = defaultdict(set)
        for target in targets:
            for pin in DATA_PINS:
                number = self.graph.index.get((target, pin))
                if number is None or number not in self.graph.checks:
                    continue
                seen = {number}
                stack = [number]
                while stack:
                    node = stack.pop()
                    if node in self.graph.starts:
                        cell = self.graph.keys[node][0]
                        found[target].add((cell, self.clock_of(cell, self.graph.starts[node][0][0]).net))
                    for source, _ in reverse[node]:
                        if source not in seen:
                            seen.add(source)
                            stack.append(source)
        return found

    def clock_of(self, cell, pin):
        return self.clocks[self.netlist.net_name[self.netlist.cells[cell][3][pin][1]]]

    # Every path from the Q of a source flop to a checked pin of a target flop
    def paths(self, sources, targets):
        found = []
        for source in sorted(sources):
            number = self.graph.index.get((source, "Q"))
            arcs = self.graph.starts.get(number) if number is not None else None
            if not arcs:
                row_fail("register %s has no clock-to-out arc" % source)
            pin, _, low, high = arcs[0]
            early, late = self.latency.get((source, pin), (0.0, 0.0))
            late_arrival, early_arrival, _ = cone(self.graph, number, late + high, early + low)
            for reached, time in late_arrival.items():
                cell = self.graph.keys[reached][0]
                if cell not in targets or reached not in self.graph.checks:
                    continue
                for (capture_pin, _), (setup, _) in self.graph.checks[reached].items():
                    capture_early, capture_late = self.latency.get((cell, capture_pin), (0.0, 0.0))
                    found.append({
                        "source": source, "target": cell, "pin": self.graph.keys[reached][1],
                        "late": time - capture_late + setup[1], "early": early_arrival[reached] - capture_early,
                        "launch": self.clock_of(source, pin), "capture": self.clock_of(cell, capture_pin)})
        return found


def gray_row(context, link, pointer):
    fifo = FIFO % link
    sources = context.flops("%s.%s" % (fifo, pointer))
    targets = context.flops("%s.%s_meta" % (fifo, pointer))
    paths = context.paths(sources, targets)
    reached = defaultdict(set)
    for path in paths:
        reached[path["source"]].add(path["target"])
    lonely = sorted(source for source in sources if len(reached[source]) != 1)
    if lonely:
        row_fail("%d bits of %s.%s do not reach exactly one %s_meta flop, first %s"
                 % (len(lonely), fifo, pointer, pointer, lonely[0]))
    if len(sources) != len(targets):
        row_fail("%d bits of %s.%s against %d of %s_meta" % (len(sources), fifo, pointer, len(targets), pointer))
    receive = paths[0]["launch"] if pointer == "write_gray" else paths[0]["capture"]
    slow = [path["late"] for path in paths]
    fast = [path["early"] for path in paths]
    spread = max(max(slow) - min(slow), max(fast) - min(fast))

    # The skew of both networks widens the spread, and jitter shortens the word period
    network_skew = (context.uncertainties[paths[0]["launch"].net].skew
                    + context.uncertainties[paths[0]["capture"].net].skew)
    jitter = context.uncertainties[receive.net].jitter
    detail = "%d bits, arrival %.3f..%.3f ns (slow corner), spread %.3f ns + %.3f ns network skew, " \
             "receive word clock %s less %.3f ns jitter" % (len(sources), min(slow), max(slow), spread,
                                                           network_skew, receive.net, jitter)
    return ("%s skew to %s_meta" % (pointer, pointer), spread + network_skew, "<", receive.period - jitter, detail,
            [])


def sampled_row(context, pattern, bits, label, link):
    name = pattern % link
    targets = context.flops(name)
    if len(targets) != bits:
        row_fail("%d flops match %s, against %d" % (len(targets), name, bits))
    launches = context.launch_registers(targets)
    sources = set()
    for target in sorted(targets):
        capture = context.clock_of(target, "CLK")
        crossing = {cell for cell, net in launches.get(target, ()) if net != capture.net}
        if len(crossing) != 1:
            row_fail("%s is reached from %d registers of another clock, against 1" % (target, len(crossing)))
        sources |= crossing
    if len(sources) != len(targets):
        row_fail("%d launch registers for %d bits of %s" % (len(sources), len(targets), name))
    paths = [path for path in context.paths(sources, targets) if path["pin"] in DATA_PINS]
    receive = paths[0]["capture"]
    slow = [path["late"] for path in paths]
    fast = [path["early"] for path in paths]
    spread = max(max(slow) - min(slow), max(fast) - min(fast))
    network_skew = (context.uncertainties[paths[0]["launch"].net].skew
                    + context.uncertainties[receive.net].skew)
    jitter = context.uncertainties[receive.net].jitter
    detail = "%d bits from %s, arrival %.3f..%.3f ns (slow corner), spread %.3f ns + %.3f ns network skew, " \
             "receive clock %s less %.3f ns jitter" % (len(sources), sorted(sources)[0], min(slow), max(slow),
                                                      spread, network_skew, receive.net, jitter)
    return "%s skew to %s" % (label, name.rpartition(".")[2]), spread + network_skew, "<", receive.period - jitter, \
        detail, []


def held_row(context):
    address = context.flops(SPY_ADDRESS)
    capture = context.clock_of(sorted(address)[0], "CLK")
    targets = context.clocked_by(capture)
    paths = []
    names = []
    for alternatives in (SPY_POINTER,) + SPY_REGISTERS:
        name, sources = context.flops_named(alternatives)
        found = [path for path in context.paths(sources, targets)
                 if path["capture"].net == capture.net and path["launch"].net != capture.net]
        if not found:
            row_fail("no path from %s into the %s domain" % (name, capture.net))
        if alternatives is SPY_POINTER and not any(path["target"] in address for path in found):
            row_fail("no path from %s to %s" % (name, SPY_ADDRESS))
        paths += found
        names.append(name.rpartition(".")[2])
    worst = max(paths, key=lambda path: path["late"])
    uncertainty = context.uncertainties[capture.net].setup
    detail = "%d paths from %s; worst %s -> %s.%s; %s period less %.3f ns uncertainty" % (
        len(paths), ", ".join(names), worst["source"], worst["target"], worst["pin"], capture.net, uncertainty)
    return "held registers path with setup", worst["late"], "<", capture.period - uncertainty, detail, []


def data_row(context, data, targets, toggle):
    paths = context.paths(context.flops(*data), context.flops(*targets))
    if not paths:
        row_fail("no path from %s to %s" % (", ".join(data), ", ".join(targets)))
    worst = max(paths, key=lambda path: path["late"])
    toggle_paths = context.paths(context.flops(toggle[0]), context.flops(toggle[1]))
    if not toggle_paths:
        row_fail("no path from %s to %s" % toggle)
    toggle_fast = min(path["early"] for path in toggle_paths)
    capture = worst["capture"]
    uncertainty = context.uncertainties[capture.net].setup
    detail = "worst %s -> %s.%s; toggle %s -> %s %.3f ns at the earliest; %s period less %.3f ns uncertainty" % (
        worst["source"], worst["target"], worst["pin"], toggle[0], toggle[1], toggle_fast, capture.net, uncertainty)
    names = data[0].rpartition(".")[2]
    return "%s path with setup" % names, worst["late"], "<", capture.period - uncertainty, detail, []


def frame_buffer_row(context, link):
    rams = [cell for cell in context.netlist.cells
            if FRAME_BUFFER_RAM.match(cell) and int(FRAME_BUFFER_RAM.match(cell).group("link")) == link]
    if not rams:
        row_fail("no block RAM matches %s for link %d" % (FRAME_BUFFER_RAM.pattern, link))
    separation = None
    for ram in sorted(rams):
        write = context.clock_of(ram, "CLKA")
        read = context.clock_of(ram, "CLKB")
        if not write.pll or not read.pll or write.pll == read.pll:
            row_fail("%s: write and read clocks do not come from two PLLs" % ram)
        write_reference = context.latency.get((write.pll, "CLKI"))
        read_reference = context.latency.get((read.pll, "CLKI"))
        if write_reference is None or read_reference is None:
            row_fail("%s: no reference arrival at the PLL inputs" % ram)
        write_arrival = context.latency[(ram, "CLKA")]
        read_arrival = context.latency[(ram, "CLKB")]

        # Two PLLs jitter apart, so both jitters count. The network skew counts once.
        write_uncertainty = context.uncertainties[write.net]
        read_uncertainty = context.uncertainties[read.net]
        uncertainty = (write_uncertainty.jitter + read_uncertainty.jitter
                       + max(write_uncertainty.skew, read_uncertainty.skew))
        for corner in (0, 1):
            value = (FRAME_BUFFER_SCHEDULE * write.period + read_reference[corner] - write_reference[corner]
                     + read_arrival[corner] - write_arrival[corner] - context.arguments.pll_pair_skew - uncertainty)
            if separation is None or value < separation[0]:
                separation = (value, ram, write, read, read_reference[corner] - write_reference[corner], uncertainty)
    value, ram, write, read, reference, uncertainty = separation
    detail = "%d block RAMs, worst %s; %.1f core cycles by schedule, PLL input arrival %+.3f ns, %.2f ns assumed " \
             "PLL skew, %.3f ns jitter and network skew" % (len(rams), ram, FRAME_BUFFER_SCHEDULE, reference,
                                                           context.arguments.pll_pair_skew, uncertainty)
    return "write-to-read time", value, ">=", FRAME_BUFFER_NEEDED * write.period, detail, []


def transfer_row(context, pll, prefix):
    if pll not in context.netlist.cells:
        row_fail("no PLL named %s" % pll)
    worst_setup = worst_hold = None
    count = 0
    for result in context.results.values():
        for field, paths in ((0, result.paths), (1, result.hold_paths)):
            for slack, number, _, launch, capture, relation in paths:
                if relation.kind != "related":
                    continue
                if context.clocks[launch[0]].pll != pll or context.clocks[capture[0]].pll != pll:
                    continue
                if prefix and not context.graph.keys[number][0].startswith(prefix):
                    continue
                if field == 0:
                    count += 1
                    if worst_setup is None or slack < worst_setup[0]:
                        worst_setup = (slack, number, relation)
                elif worst_hold is None or slack < worst_hold[0]:
                    worst_hold = (slack, number, relation)
    if worst_setup is None:
        row_fail("no timed path between two outputs of %s%s" % (pll, " into " + prefix if prefix else ""))
    slack, number, relation = worst_setup
    detail = "%d endpoints, worst at %s; includes %.3f ns uncertainty with %.2f ns assumed PLL output skew; " \
             "hold slack %+.3f ns" % (count, endpoint_name(context.graph, number), relation.setup_uncertainty,
                                      relation.offset, worst_hold[0])
    problems = ["hold slack %+.3f ns" % worst_hold[0]] if worst_hold[0] < 0 else []
    return "data path + setup + uncertainty", relation.setup - slack, "<", relation.setup, detail, problems


def crossing_rows():
    rows = []
    for link in INPUT_LINKS:
        rows.append(("gray-write-%d" % link, lambda context, link=link: gray_row(context, link, "write_gray")))
        rows.append(("gray-read-%d" % link, lambda context, link=link: gray_row(context, link, "read_gray")))
    rows.append(("toggle-slot", lambda context: data_row(context, TOGGLE_DATA, TOGGLE_TARGETS, TOGGLE)))
    rows.append(("sram-read", lambda context: data_row(context, SRAM_DATA, SRAM_TARGETS, SRAM_TOGGLE)))
    rows.append(("sram-address", lambda context: data_row(context, ADDRESS_DATA, ADDRESS_TARGETS, ADDRESS_TOGGLE)))
    rows.append(("sram-held", held_row))
    for link in INPUT_LINKS:
        rows.append(("tap-control-%d" % link, lambda context, link=link: sampled_row(
            context, TAP_CONTROL, TAP_CONTROL_BITS, "tap control", link)))
    for link in INPUT_LINKS:
        rows.append(("tap-readback-%d" % link, lambda context, link=link: sampled_row(
            context, TAP_READBACK, TAP_READBACK_BITS, "tap readback", link)))
    for link in OUTPUT_LINKS:
        rows.append(("frame-buffer-%d" % link, lambda context, link=link: frame_buffer_row(context, link)))
    for link in PLL_LINKS:
        rows.append(("transfer-link-%d" % link, lambda context, link=link: transfer_row(context, LINK_PLL % link,
                                                                                       None)))
    for link in OUTPUT_LINKS:
        rows.append(("transfer-tx-%d" % link, lambda context, link=link: transfer_row(context, TRANSMIT_PLL,
                                                                                     TRANSMITTER % link)))
    return rows


def check_crossings(report, arguments, graph, netlist, clocks, latency, results, uncertainties):
    rows = crossing_rows()
    patterns = arguments.crossing or ["*"]
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(row_id, pattern) for row_id, _ in rows):
            fail("crossing pattern %s matches no row" % pattern)
    selected = [(row_id, check) for row_id, check in rows
                if any(fnmatch.fnmatchcase(row_id, pattern) for pattern in patterns)]
    context = CrossingContext(graph, netlist, clocks, latency, results, uncertainties, arguments)

    report.append("")
    report.append("Clock crossings (routed bounds of the Clock Crossings section of the specification with the "
                  "clock uncertainty; assumed skew %.2f ns between two outputs of one PLL, %.2f ns between two PLLs)"
                  % (arguments.pll_output_skew, arguments.pll_pair_skew))
    report.append("%-16s %-40s %9s %2s %8s %8s  %s" % ("row", "figure", "value", "", "bound", "margin", "result"))
    failures = 0
    details = []
    for row_id, check in selected:
        try:
            figure, value, relation, bound, detail, problems = check(context)
        except RowFailure as error:
            failures += 1
            report.append("%-16s %-40s %9s %2s %8s %8s  FAIL: %s" % (row_id, "-", "-", "", "-", "-", error))
            continue
        margin = bound - value if relation == "<" else value - bound
        good = (margin > 0 if relation == "<" else margin >= 0) and not problems
        failures += not good
        report.append("%-16s %-40s %9.3f %2s %8.3f %+8.3f  %s" % (
            row_id, figure, value, relation, bound, margin,
            "pass" if good else ("FAIL " + ", ".join(problems)).rstrip()))
        details.append("  %s: %s" % (row_id, detail))
    if patterns == ["*"]:
        for row_id, text in UNCHECKED_CROSSINGS:
            report.append("%-16s %s" % (row_id, text))
    report.extend(details)
    return failures


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Static timing of a routed nextpnr-ecp5 design")
    parser.add_argument("--netlist", required=True, help="routed JSON netlist (nextpnr --write)")
    parser.add_argument("--sdf", required=True, help="SDF of the same run (nextpnr --sdf)")
    parser.add_argument("--lpf", help="LPF with the FREQUENCY constraints")
    parser.add_argument("--clock-sources", help="clock net to PLL map from post_route_checks.py")
    parser.add_argument("--default-frequency", type=float,
                        help="MHz for clocks without a constraint (out-of-context runs, as nextpnr --freq)")
    parser.add_argument("--paths", type=int, default=10, help="worst paths listed per clock")
    parser.add_argument("--uncertainty", default=UNCERTAINTY_TABLE,
                        help="clock jitter and skew table (default flow/clock_uncertainty.txt)")
    parser.add_argument("--pll-output-skew", type=float,
                        help="skew between two outputs of one PLL in ns, instead of the table's")
    parser.add_argument("--pll-pair-skew", type=float,
                        help="skew between two PLLs on one reference in ns, instead of the table's")
    parser.add_argument("--pnr-log", help="nextpnr log to compare the worst path of every clock with")
    parser.add_argument("--log-tolerance", type=float, default=0.02, help="ns allowed against the nextpnr log")
    parser.add_argument("--crossings", action="store_true", help="check the routed bounds of the clock crossings")
    parser.add_argument("--crossing", action="append", default=[],
                        help="check only the crossing rows that match this pattern (repeatable)")
    parser.add_argument("--out", required=True, help="report file")
    arguments = parser.parse_args()

    report = ["routed_sta: netlist %s, SDF %s, LPF %s%s" % (
        arguments.netlist, arguments.sdf, arguments.lpf or "none",
        ", default clock %.2f MHz" % arguments.default_frequency if arguments.default_frequency else "")]
    status = 0
    try:
        status = run(arguments, report)
    except CheckError as error:
        report.append("")
        report.append("routed_sta: ERROR " + str(error))
        status = 1
    try:
        with open(arguments.out, "w") as out_file:
            out_file.write("\n".join(report) + "\n")
    except OSError as error:
        print("routed_sta: ERROR cannot write %s: %s" % (arguments.out, error))
        return 1
    print("\n".join(line for line in report if line.startswith("routed_sta:")))
    return status


def run(arguments, report):
    if arguments.paths < 1:
        fail("--paths must be at least 1")
    if not arguments.lpf and not arguments.default_frequency:
        fail("no clock constraints: give --lpf, or --default-frequency for an out-of-context run")
    table = read_uncertainty(arguments.uncertainty)
    if arguments.pll_output_skew is None:
        arguments.pll_output_skew = table_figure(table, arguments.uncertainty, "offset", "pll-outputs",
                                                 "two outputs of one PLL")
    if arguments.pll_pair_skew is None:
        arguments.pll_pair_skew = table_figure(table, arguments.uncertainty, "offset", "pll-pair", "two PLLs")
    constraints = read_lpf(arguments.lpf) if arguments.lpf else []
    netlist = read_netlist(arguments.netlist)
    sdf = read_sdf(arguments.sdf)
    clocks, latency, notes = derive_clocks(netlist, sdf, constraints, arguments.default_frequency)

    report.append("")
    report.append("Clocks (latency: slow-corner routed delay from the clock source to the register pins; "
                  "nextpnr gives the global networks no delay)")
    clock_table(report, netlist, clocks, latency)
    for note in notes:
        report.append("note: " + note)
    if arguments.clock_sources:
        check_clock_sources(report, arguments.clock_sources, clocks)
    else:
        report.append("No clock source map given; PLL outputs are taken from the netlist alone.")

    uncertainties = clock_uncertainties(netlist, sdf, clocks, latency, table, arguments.uncertainty)
    uncertainty_table(report, uncertainties, table, arguments.uncertainty)

    graph = build_graph(netlist, sdf, clocks)
    arrival, start_pin = propagate_arrivals(graph, netlist, latency)
    results, transfers, loose, relations, pair_delay = analyse(graph, netlist, clocks, latency, arrival,
                                                               uncertainties, arguments.pll_output_skew)
    if not any(result.timed for result in results.values()):
        fail("no timed register path found")
    span = HoldSpan(table, arguments.uncertainty, arguments.paths)
    span_hold(graph, netlist, arrival, start_pin, latency, results, span)
    problems = timing_report(report, graph, netlist, clocks, arrival, start_pin, results, transfers, loose,
                             relations, uncertainties, arguments.paths)
    span_report(report, graph, span)

    comparison = 0
    if arguments.pnr_log:
        comparison = compare_log(report, arguments.pnr_log, arguments.log_tolerance, graph, netlist, clocks,
                                 arrival, results, pair_delay)
    crossing_failures = 0
    if arguments.crossings or arguments.crossing:
        crossing_failures = check_crossings(report, arguments, graph, netlist, clocks, latency, results,
                                            uncertainties)

    # Checks that did not run
    report.append("")
    report.append("Not checked in this run")
    report.append("  skew of the clock networks and jitter of the clock sources, which are the figures of the "
                  "uncertainty table, not routed delays")
    report.append("  %d transfers listed above without timing, %d unclocked path ends"
                  % (len(transfers), sum(count for count, _ in loose.values())))
    if graph.clock_as_data:
        report.append("  %d clock pins used as data" % len(graph.clock_as_data))
    if not arguments.clock_sources:
        report.append("  PLL of each clock net against the clock source map (no --clock-sources)")
    if not arguments.pnr_log:
        report.append("  agreement with the nextpnr log (no --pnr-log)")
    if not (arguments.crossings or arguments.crossing):
        report.append("  clock crossing bounds (no --crossings)")

    timed = [result for result in results.values() if result.timed]
    setup_worst = min(timed, key=lambda result: result.setup_worst)
    hold_worst = min(timed, key=lambda result: result.hold_worst)
    setup_failing = sum(len(result.setup_failing) for result in timed)
    hold_failing = sum(len(result.hold_failing) for result in timed)
    verdict = "PASS" if not (problems or comparison or crossing_failures) else "FAIL"
    report.append("")
    report.append("routed_sta: %d clocks, worst setup %+.3f ns (%s), worst hold %+.3f ns (%s), "
                  "%d setup and %d hold endpoints failing%s%s: %s" % (
                      len(timed), setup_worst.setup_worst, setup_worst.net, hold_worst.hold_worst, hold_worst.net,
                      setup_failing, hold_failing,
                      ", log comparison %s" % ("failed" if comparison else "agrees") if arguments.pnr_log else "",
                      ", %d crossings failing" % crossing_failures if (arguments.crossings or arguments.crossing)
                      else "", verdict))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
