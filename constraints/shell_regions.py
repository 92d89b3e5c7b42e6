# =============================================================================
# shell_regions.py : placement regions for the link and SRAM shell
# =============================================================================
#
# nextpnr runs this file with --pre-place and provides ctx. Other tools read
# REGIONS only, so the table must stay free of nextpnr calls.

import os

# -----------------------------------------------------------------------------
# Region table
# -----------------------------------------------------------------------------

# Both transmitters share one region, because synthesis merges their
# identical frame-address logic into cells that serve both. Their reset
# synchronizer sits in the same rectangle. The receiver
# rectangles are 26 columns wide, because every flip-flop of one tile must
# share its clock and set/reset net, and a receiver holds flip-flops of
# three clocks and many set/reset nets; at 20 columns the legaliser could
# not place all of them. The link readers and the router's link ports stay
# free: with them in the receiver rectangles, HeAP's strict legalisation
# retried the same receiver flip-flops without end on A seeds 1 and 4 and
# B seed 4 of commit d725fe2, because no slice in the rectangle had a
# flip-flop site whose partner shared its clock and set/reset nets.
# Rectangles may overlap, and a prefix may be a tuple of prefixes.
#
# The slot timing's transmit side sits beside the transmitters, whose local
# count copies it feeds through its deepest logic. Left free, it settled by
# the marker pin 35 rows away, and the copies with it, so the transmitter's
# frame start crossed the gap (A seed 5 of commit d9f067b, 0.14 ns short
# after the uncertainty). The marker's retiming flop takes the long wire
# instead, on a path without logic.
SLOT_TRANSMIT = tuple("u_timing." + name for name in (
    "marker", "candidate", "cycle_wrap", "early_half", "error", "guard", "hold",
    "number", "phase_error", "restart", "slot_", "tx_", "cross", "out_of_phase",
    "confirm", "increment"))

# Tile coordinates, corners inclusive. The fabric spans x 1 to 125 and
# y 1 to 94; x 0, x 126, y 0 and y 95 hold the I/O ring. Block RAM rows are
# at y 22, 46, 70 and 82, so every region that holds a DP16KD spans one.
#
#   name              cell prefix                           x0    y0    x1    y1
REGIONS = [
    ("receiver_1",     "g_receiver[1].u_receiver.",            1,    2,   26,   23),
    ("receiver_0",     "g_receiver[0].u_receiver.",            1,   25,   26,   46),
    ("receiver_2",     "g_receiver[2].u_receiver.",            1,   48,   26,   70),
    ("receiver_3",     "g_receiver[3].u_receiver.",            1,   72,   26,   93),
    ("receiver_5",     "g_receiver[5].u_receiver.",          100,    2,  125,   25),
    ("receiver_4",     "g_receiver[4].u_receiver.",          100,   27,  125,   50),
    ("transmitters",   "g_transmitter[",                     106,   52,  125,   93),
    ("transmit_reset", "u_tx_reset.",                         106,   52,  125,   93),
    ("spy",            "u_spy.",                              24,    1,  102,   24),
    ("slot_transmit",  SLOT_TRANSMIT,                        106,   52,  125,   64),
]

# The merger takes a rectangle beside the transmitters, which is where it
# settles when B is placed without core regions. Both variants use it.
#
#   name              cell prefix                           x0    y0    x1    y1
MERGER_REGIONS = [
    ("merger",         "u_merger.",                           70,   46,  125,   94),
]

# The engines get overlapping rectangles, which their router stages share,
# about twice their logic in both variants, so that each stays compact
# while its neighbours can share the overlap. B's rectangles overlap by 35
# columns and 11 rows, because with 7 columns and 7 rows at 94 % of the LUT
# sites HeAP's strict legalisation did not end or found no legal placement.
# A's overlap by 35 columns and 19 rows, and engine 0 of A has none, because
# in the corner of receivers 0 and 1 and the spy its column LUTs found no
# site on every seed tried.
#
# Engine 0 of B stopped HeAP on seeds 2 and 4 of the netlists of commit
# a1e9ac3. A LUT that feeds a flip-flop of a small set/reset group (11
# flip-flops of one column) is packed with it, and the legaliser does not
# rip up such a pair, so once every slice pair in reach holds flip-flops of
# another group the last pair waits without end. The small groups of
# engine 0 are therefore left free with their LUTs (CROWDED), which placed
# all four sign-off seeds and cost B seed 6 about 3.6 MHz of routed core.
#
# The tables are chosen by the number of engines in the netlist and applied
# with CORE_REGIONS=1 in the environment, which the flow sets.
#
#   name              cell prefix                           x0    y0    x1    y1
ENGINE_REGIONS = {
    4: [
        ("engine_0",   ("g_engine[0].", "u_router.g_engine[0]."),      1,    1,   80,   52),
        ("engine_1",   ("g_engine[1].", "u_router.g_engine[1]."),     46,    1,  125,   52),
        ("engine_2",   ("g_engine[2].", "u_router.g_engine[2]."),      1,   42,   80,   94),
        ("engine_3",   ("g_engine[3].", "u_router.g_engine[3]."),     46,   42,  125,   94),
    ],
    6: [
        ("engine_1",   ("g_engine[1].", "u_router.g_engine[1]."),     30,    1,   96,   56),
        ("engine_2",   ("g_engine[2].", "u_router.g_engine[2]."),     62,    1,  125,   56),
        ("engine_3",   ("g_engine[3].", "u_router.g_engine[3]."),      1,   38,   64,   94),
        ("engine_4",   ("g_engine[4].", "u_router.g_engine[4]."),     30,   38,   96,   94),
        ("engine_5",   ("g_engine[5].", "u_router.g_engine[5]."),     62,   38,  125,   94),
    ],
}


# Largest set of LUT-less flip-flops with one clock, enable and set/reset
# that a shell rectangle leaves free, and the engine counts whose shell
# rectangles leave every LUT-less flip-flop free
SMALL_SET = 20
ALL_LUTLESS_FREE = {6}

# Engine rectangles that leave flip-flops of small sets free with their LUTs
CROWDED = {"engine_0"}


def engine_count(context):
    prefixes = set()
    for cell_name, cell in context.cells:
        if cell_name.startswith("g_engine["):
            prefixes.add(cell_name[:cell_name.index("]") + 1])
    return len(prefixes)


# -----------------------------------------------------------------------------
# Constraint pass
# -----------------------------------------------------------------------------

def region_of(cell_name, regions):
    for name, prefix, *_ in regions:
        if cell_name.startswith(prefix):
            return name
    return None


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except (IndexError, KeyError):
        return None


def apply_regions(context, regions, all_lutless_free=False):
    cells = {name: {} for name, *_ in regions}
    for name, _, x0, y0, x1, y1 in regions:
        context.createRectangularRegion(name, x0, y0, x1, y1)

    # Cells with a BEL attribute were fixed by the packer (I/O logic, edge
    # clocks, PLLs) and are left where they are. Clock buffers sit at the
    # centre and edges of the global network, outside every region.
    by_name = {}
    chosen = {}
    for cell_name, cell in context.cells:
        by_name[cell_name] = cell
        if "BEL" in cell.attrs or str(cell.type) == "DCCA":
            continue
        chosen[cell_name] = region_of(cell_name, regions)

    # A carry chain is placed as one column, so its cells must share one
    # region. Synthesis names chain cells after any net they touch, which
    # can put one chain into two regions or leave its root outside, and the
    # legaliser then never finishes. A chain whose named cells agree on one
    # region gets it for every cell, and any other chain is left free.
    following = {}
    for cell_name, cell in by_name.items():
        carry_out = port_net(cell, "FCO")
        if carry_out is None:
            continue
        for user in carry_out.users:
            following[cell_name] = user.cell.name
    leading = set(following.values())
    for root in following:
        if root in leading:
            continue
        chain = [root]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        named = {chosen.get(member) for member in chain if not member.startswith("$")}
        named.discard(None)
        region = named.pop() if len(named) == 1 else None
        for member in chain:
            if member in chosen:
                chosen[member] = region

    # Engine 0 of B shares its corner with receivers 0 and 1 and the spy. In
    # the first HeAP iteration a LUT and flip-flop pair whose set/reset net
    # serves 11 flip-flops found no slice pair in the rectangle without
    # flip-flops of another control set (B seeds 2 and 4), and the legaliser
    # never moves a pair that is already placed. Flip-flops of small sets in
    # such a rectangle are therefore left free together with their LUTs.
    crowded_sets = {}
    for cell_name, cell in by_name.items():
        if str(cell.type) != "TRELLIS_FF" or chosen.get(cell_name) not in CROWDED:
            continue
        key = (chosen[cell_name],) + tuple(
            None if port_net(cell, port) is None else port_net(cell, port).name
            for port in ("CLK", "CE", "LSR"))
        crowded_sets.setdefault(key, []).append(cell_name)
    crowded = {}
    for key, names in crowded_sets.items():
        if len(names) > SMALL_SET:
            continue
        for cell_name in names:
            data = port_net(by_name[cell_name], "DI")
            if data is not None and data.driver.cell is not None \
                    and str(data.driver.cell.type) == "TRELLIS_COMB" \
                    and chosen.get(data.driver.cell.name) == key[0]:
                chosen[data.driver.cell.name] = None
            chosen[cell_name] = None
        crowded[key[0]] = crowded.get(key[0], 0) + len(names)
    for name, count in sorted(crowded.items()):
        print("shell_regions: %-14s %6d flip-flops of small sets left free with their LUTs" % (name, count))

    # A flip-flop is packed beside the LUT that drives it, so the two may not
    # sit in different regions, nor the flip-flop alone in one.
    # Freeing a LUT can leave another of its flip-flops alone in a region,
    # so the pass repeats until nothing changes.
    freed = {}
    changed = True
    while changed:
        changed = False
        for cell_name, cell in by_name.items():
            if str(cell.type) != "TRELLIS_FF" or chosen.get(cell_name) is None:
                continue
            data = port_net(cell, "DI")
            if data is None or data.driver.cell is None:
                continue
            driver = data.driver.cell.name
            if driver not in chosen or chosen[driver] == chosen[cell_name]:
                continue
            if chosen[driver] is not None or str(data.driver.cell.type) == "TRELLIS_COMB":
                freed[chosen[cell_name]] = freed.get(chosen[cell_name], 0) + 1
                chosen[driver] = None
                chosen[cell_name] = None
                changed = True
    for name, count in sorted(freed.items()):
        print("shell_regions: %-14s %6d flip-flops left free with their driver" % (name, count))

    # A flip-flop without a LUT of its own shares its slice only with
    # flip-flops of the same clock, enable and set/reset. In a shell
    # rectangle that engine rectangles overlap, such a set finds few slices
    # it may use. The legaliser gave up on the two stages of a reset
    # synchronizer (A seed 5), and the 20 stages of the FIFO's Gray pointer
    # synchronizer ripped one another up without end (A seed 4), so sets of
    # up to SMALL_SET flip-flops are left free and settle beside their loads.
    # On the netlists of commit b635536 the 57 LUT-less flip-flops of
    # receiver 4's word clock set of 301 (no enable, no set/reset) ripped one
    # another up without end on A seeds 1, 4 and 5, so A leaves every
    # LUT-less flip-flop of the shell free.
    shell = {name for name, *_ in REGIONS + MERGER_REGIONS}
    members = {}
    for cell_name, cell in by_name.items():
        if str(cell.type) != "TRELLIS_FF" or chosen.get(cell_name) not in shell:
            continue
        data = port_net(cell, "DI")
        if data is not None and data.driver.cell is not None \
                and str(data.driver.cell.type) == "TRELLIS_COMB":
            continue
        key = (chosen[cell_name],) + tuple(
            None if port_net(cell, port) is None else port_net(cell, port).name
            for port in ("CLK", "CE", "LSR"))
        members.setdefault(key, []).append(cell_name)
    lonely = {}
    for key, names in members.items():
        if len(names) > SMALL_SET and not all_lutless_free:
            continue
        for cell_name in names:
            chosen[cell_name] = None
        lonely[key[0]] = lonely.get(key[0], 0) + len(names)
    for name, count in sorted(lonely.items()):
        print("shell_regions: %-14s %6d flip-flops without a LUT left free" % (name, count))

    for cell_name, name in chosen.items():
        if name is None:
            continue
        context.constrainCellToRegion(cell_name, name)
        cell_type = str(by_name[cell_name].type)
        cells[name][cell_type] = cells[name].get(cell_type, 0) + 1

    # Sites of every used type inside each rectangle
    sites = {name: {} for name, *_ in regions}
    used_types = {cell_type for counts in cells.values() for cell_type in counts}
    for bel in context.getBels():
        bel_type = str(context.getBelType(bel))
        if bel_type not in used_types:
            continue
        location = context.getBelLocation(bel)
        for name, _, x0, y0, x1, y1 in regions:
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                sites[name][bel_type] = sites[name].get(bel_type, 0) + 1

    problems = []
    for name, counts in cells.items():
        total = sum(counts.values())
        print("shell_regions: %-14s %6d cells  %s" % (name, total, "  ".join(
            "%s %d/%d" % (cell_type, count, sites[name].get(cell_type, 0)) for cell_type, count in sorted(counts.items()))))
        if total == 0:
            problems.append("%s has no cells" % name)
        for cell_type, count in counts.items():
            if count > sites[name].get(cell_type, 0):
                problems.append("%s needs %d %s sites and has %d" % (name, count, cell_type,
                                                                      sites[name].get(cell_type, 0)))
    if problems:
        raise RuntimeError("shell_regions: " + "; ".join(problems))


if "ctx" in globals():
    chosen = REGIONS + MERGER_REGIONS
    engines = engine_count(ctx)  # noqa: F821
    if os.environ.get("CORE_REGIONS", "0") == "1":
        if engines not in ENGINE_REGIONS:
            raise RuntimeError("shell_regions: no engine regions for %d engines" % engines)
        chosen += ENGINE_REGIONS[engines]
    apply_regions(ctx, chosen, engines in ALL_LUTLESS_FREE)  # noqa: F821
