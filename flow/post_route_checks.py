# =============================================================================
# post_route_checks.py : routed-design checks and placement dump
# =============================================================================
#
# nextpnr runs this file with --post-route and provides ctx. The placement is
# written to the CSV file named by PLACEMENT_CSV, and the PLL behind every
# clock net to the JSON file named by CLOCK_SOURCES.

import json
import os
import re

BOARD_PLL_SITES = {
    "u_clocks.u_core_pll": "X125/Y4/EHXPLL_UR",
    "u_clocks.u_tx_pll":   "X124/Y94/EHXPLL_LR",
}

errors = []

# -----------------------------------------------------------------------------
# Every load of a driven net must be reached by its routing
# -----------------------------------------------------------------------------

# nextpnr can leave a load of a global net unrouted (a PLL CLKI behind a DCCA,
# for example) and still report success.
checked_arcs = 0
for net_name, net in ctx.nets:  # noqa: F821
    if net.driver.cell is None:
        continue
    routed = set()
    for wire, _ in net.wires:
        routed.add(str(wire))
    for load in net.users:
        if load.cell.bel is None:
            errors.append("net %s: load %s.%s is not placed" % (net_name, load.cell.name, load.port))
            continue
        sink = ctx.getBelPinWire(load.cell.bel, load.port)  # noqa: F821
        if sink is None:
            errors.append("net %s: load %s.%s has no pin wire" % (net_name, load.cell.name, load.port))
            continue
        checked_arcs += 1
        if str(sink) not in routed:
            errors.append("net %s: no routing to %s.%s (%s)" % (net_name, load.cell.name, load.port, sink))

# -----------------------------------------------------------------------------
# Board PLL sites
# -----------------------------------------------------------------------------

placed = {}
for cell_name, cell in ctx.cells:  # noqa: F821
    placed[cell_name] = cell
for cell_name, site in BOARD_PLL_SITES.items():
    if cell_name not in placed:
        errors.append("PLL %s is missing from the design" % cell_name)
    elif str(placed[cell_name].bel) != site:
        errors.append("PLL %s is on %s, expected %s" % (cell_name, placed[cell_name].bel, site))

# -----------------------------------------------------------------------------
# Reference of PLL LR on its dedicated pad path
# -----------------------------------------------------------------------------

# The dedicated path runs pad, JREFCLK, REFCLK, reference select, CLKI. Any
# other wire on the way means the reference crossed general routing.

TX_PLL = "u_clocks.u_tx_pll"
TX_REFERENCE_PAD = "X126/Y92/PIOC"
DEDICATED_WIRE = re.compile(r"^(JPADDI[A-D]_PIO|JREFCLK\d_\d|REFCLK\d|CLK\d_PLLREFCS|PLLCSOUT_PLLREFCS|CLKI_PLL)$")

tx_pll = placed.get(TX_PLL)
clki_net = None
if tx_pll is not None:
    for port_name, port in tx_pll.ports:
        if str(port_name) == "CLKI":
            clki_net = port.net
if tx_pll is None or tx_pll.bel is None:
    errors.append("PLL %s is not placed, its reference cannot be checked" % TX_PLL)
elif clki_net is None or clki_net.driver.cell is None:
    errors.append("PLL %s: CLKI is not driven" % TX_PLL)
elif str(clki_net.driver.cell.bel) != TX_REFERENCE_PAD:
    errors.append("PLL %s: CLKI is driven by %s on %s, expected the pad %s"
                  % (TX_PLL, clki_net.driver.cell.name, clki_net.driver.cell.bel, TX_REFERENCE_PAD))
else:
    uphill = {}
    for wire, pip_map in clki_net.wires:
        uphill[str(wire)] = pip_map.pip
    current = str(ctx.getBelPinWire(tx_pll.bel, "CLKI"))  # noqa: F821
    path = []
    while current in uphill and len(path) < 64:
        path.append(current)
        if uphill[current] is None:
            break
        current = str(ctx.getPipSrcWire(uphill[current]))  # noqa: F821
    if not path or uphill.get(path[-1], 0) is not None:
        errors.append("PLL %s: no routed path from CLKI back to its driver" % TX_PLL)
    else:
        foreign = [wire for wire in path if not DEDICATED_WIRE.match(wire.split("/")[-1])]
        if foreign:
            errors.append("PLL %s: CLKI leaves the dedicated path through %d wires, first %s"
                          % (TX_PLL, len(foreign), foreign[0]))
        else:
            print("post_route_checks: %s CLKI from %s over %d dedicated wires" % (TX_PLL, path[-1], len(path)))

# -----------------------------------------------------------------------------
# Placement dump
# -----------------------------------------------------------------------------

csv_path = os.environ.get("PLACEMENT_CSV")
if csv_path:
    with open(csv_path, "w") as csv_file:
        csv_file.write("cell,type,x,y,z\n")
        for cell_name, cell in placed.items():
            if cell.bel is None:
                continue
            location = ctx.getBelLocation(cell.bel)  # noqa: F821
            csv_file.write('"%s",%s,%d,%d,%d\n' % (cell_name, cell.type, location.x, location.y, location.z))

# -----------------------------------------------------------------------------
# PLL behind each clock net
# -----------------------------------------------------------------------------

# nextpnr does not relate two outputs of one PLL, so the timing summary needs
# this map to check transfers between them.
sources_path = os.environ.get("CLOCK_SOURCES")
if sources_path:
    pll_of = {}
    for net_name, net in ctx.nets:  # noqa: F821
        driver = net.driver.cell
        if driver is not None and str(driver.type) == "EHXPLLL" and str(net.driver.port).startswith("CLKO"):
            pll_of[net_name] = driver.name
    for net_name, net in ctx.nets:  # noqa: F821
        driver = net.driver.cell
        if driver is not None and str(driver.type) == "DCCA":
            for port_name, port in driver.ports:
                if port_name == "CLKI" and port.net is not None and port.net.name in pll_of:
                    pll_of[net_name] = pll_of[port.net.name]
    with open(sources_path, "w") as sources_file:
        json.dump(pll_of, sources_file, indent=1, sort_keys=True)

print("post_route_checks: %d arcs checked, %d errors" % (checked_arcs, len(errors)))
for message in errors:
    print("post_route_checks: ERROR " + message)
if errors:
    raise RuntimeError("post_route_checks failed")
