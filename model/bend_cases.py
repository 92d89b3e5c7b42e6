# ============================================================================
# bend_cases.py : bend filter cases for the top-level testbench
# ============================================================================

import dataclasses
import math
import sys

from avarua import formats, geometry
from avarua.exchange import TrackTruth
from avarua.geometry import ROW_WIDTH, T_CM, Z_UNIT
from avarua.router import LINKS

ADDRESS_BEND_CONTROL  = 0x0D
ADDRESS_BEND_STATUS   = 0x0E
ADDRESS_BEND_TABLE    = 0x0F
ADDRESS_BEND_BOUNDARY = 0x60

SLOT_CYCLES       = 63
SAMPLE_CYCLE      = 58
WRITE_GAP         = 410
READ_AFTER_WRITE  = 84
READ_TO_WRITE     = 700
READ_SAMPLE       = 110
CORE_NS           = 1000.0 / 70.14
PHASE_ZERO_NS     = 70.0
RESET_WRITE_CYCLE = 9
FIRST_WRITE_SLOT  = 12
ALL_OUTER         = -1024
PLANTED_LAYER     = 1
CENTRE_PHI        = 128
CANDIDATE_ROOM    = 32
STATUS_MASK       = 0x101


# ----------------------------------------------------------------------------
# Table words
# ----------------------------------------------------------------------------

def table_entry(lo, hi, empty=False):
    return (int(empty) << 10) | ((hi & 0x1F) << 5) | (lo & 0x1F)


def window(v, entry):
    """Columns of a table entry by the empty rule and the clip."""
    lo, hi, empty = entry & 0x1F, (entry >> 5) & 0x1F, (entry >> 10) & 1
    if empty or lo > hi or lo >= v.columns:
        return []
    return list(range(lo, min(hi, v.columns - 1) + 1))


def table_data(bank, layer, ring, bend, entry):
    address = (layer << 5) | (ring << 4) | (bend & 0xF)
    return (bank << 24) | (address << 16) | entry


def touched_rows(v, stub, column):
    lo, hi = geometry.column_rows(v, stub.r, stub.phi, column)
    return {row for row in (lo, hi) if 0 <= row < geometry.ROWS}


# generate.py runs as a script and is imported by the tests, so its helpers
# are taken from the module whose Builder made b, never imported by name.
def generator(b):
    return sys.modules[type(b).__module__]


# ----------------------------------------------------------------------------
# Register writes and the filter state they give each slot
# ----------------------------------------------------------------------------

class FilterPlan:
    def __init__(self, b, enable):
        self.b, self.v, self.g = b, b.v, generator(b)
        b.bend_enable = enable
        b.register_writes = []
        self.last = SLOT_CYCLES * (b.warmup + FIRST_WRITE_SLOT) - WRITE_GAP
        self.samples = [(0, enable, 0)]
        self.selected = 0
        self.refused = False
        self.holds = []
        self.tables = {}
        self.boundaries = {}
        self.planted = {}

    # ------------------------------------------------------------------------
    # Timeline
    # ------------------------------------------------------------------------

    def slots_to(self, index):
        while self.b.next_index <= index:
            self.b.slot()

    def place(self, cycle=None):
        earliest = self.last + WRITE_GAP
        if cycle is None:
            return divmod(earliest, SLOT_CYCLES)
        index = max(0, -(-(earliest - cycle) // SLOT_CYCLES))
        return index, cycle

    def reserve(self, index, cycle):
        """A bus transaction of the testbench, kept clear like a write."""
        self.g.require(SLOT_CYCLES * index + cycle >= self.last + WRITE_GAP,
                       "a write lies within %d core cycles of slot index %d, c = %d"
                       % (WRITE_GAP, index, cycle))
        self.last = SLOT_CYCLES * index + cycle

    def write(self, address, data, cycle=None):
        index, cycle = self.place(cycle)
        self.reserve(index, cycle)
        self.slots_to(index + 2)
        self.b.register_writes.append((index, cycle, address, data))
        return index, cycle

    def first_slot_of(self, index, cycle):
        """Slot index whose sample is the first to see a write at (index, cycle)."""
        first = index if cycle <= SAMPLE_CYCLE else index + 1
        for start, end in self.holds:
            if start <= first <= end:
                first = end + 1
        return first

    def settings(self, index):
        return [sample for sample in self.samples if sample[0] <= index][-1][1:]

    def in_use(self, index, cycle):
        return self.settings(index - 1 if cycle <= SAMPLE_CYCLE else index)[1]

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def judged(self, bank, refused, what, cycle=None):
        index, cycle = self.place(cycle)
        accepted = bank != self.selected and bank != self.in_use(index, cycle)
        self.g.require(accepted != refused, "%s at slot index %d, c = %d would be %s"
                       % (what, index, cycle, "accepted" if accepted else "refused"))
        self.refused = self.refused or refused
        return accepted

    def boundary(self, bank, layer, r_t, refused=False, cycle=None):
        if self.judged(bank, refused, "boundary of bank %d, layer %d" % (bank, layer), cycle):
            self.boundaries[(bank, layer)] = r_t
        return self.write(ADDRESS_BEND_BOUNDARY + 8 * bank + layer, r_t & 0x7FF, cycle)

    def table(self, bank, layer, ring, bend, entry, refused=False, cycle=None):
        if self.judged(bank, refused, "table write of bank %d" % bank, cycle):
            self.tables[(bank, layer, ring, bend & 0xF)] = entry
        return self.write(ADDRESS_BEND_TABLE, table_data(bank, layer, ring, bend, entry), cycle)

    def control(self, bank, enable, cycle=None):
        index, cycle = self.write(ADDRESS_BEND_CONTROL, (bank << 1) | enable, cycle)
        self.selected = bank
        self.samples.append((self.first_slot_of(index, cycle), enable, bank))
        self.samples.sort(key=lambda sample: sample[0])
        return self.first_slot_of(index, cycle)

    def clear_status(self):
        self.refused = False
        return self.write(ADDRESS_BEND_STATUS, 0)

    def status(self):
        """BEND_STATUS read at the next free bus time, sampled at its last address bit."""
        start = self.last + READ_AFTER_WRITE
        index, cycle = divmod(start, SLOT_CYCLES)
        self.slots_to(index + 4)
        value = (self.in_use(*divmod(start + READ_SAMPLE, SLOT_CYCLES)) << 8) | int(self.refused)
        self.g.access(self.b, index, PHASE_ZERO_NS + cycle * CORE_NS, "R", ADDRESS_BEND_STATUS,
                      value, STATUS_MASK)
        self.last = start + READ_TO_WRITE - WRITE_GAP
        return value

    def core_reset(self, slots):
        """Core reset with exact edges from the next free slot, over the given slots."""
        index, _ = self.place(RESET_WRITE_CYCLE)
        self.reserve(index, RESET_WRITE_CYCLE)
        end = index + slots
        self.slots_to(end + 2)
        self.b.plans[index].event = self.g.event_word([self.g.EVENT_CORE, self.g.EVENT_EXACT_EDGES], end)
        self.holds.append((index, end))
        return index, end

    def core_release(self, end):
        self.reserve(end, RESET_WRITE_CYCLE)

    # ------------------------------------------------------------------------
    # Planted stubs and their expected outcome
    # ------------------------------------------------------------------------

    def stub(self, engine, bend, r_t=0, layer=PLANTED_LAYER, phi=CENTRE_PHI):
        z_t = self.b.engine_centre(engine)
        z = round(z_t * (T_CM + r_t * geometry.R_UNIT) / T_CM / Z_UNIT)
        stub = formats.Stub(r=r_t, phi=phi, z=z, layer=layer, bend=bend)
        self.g.require(geometry.eta_engines(self.v, stub.r, stub.z) == [engine],
                       "stub r=%d z=%d misses engine %d alone" % (stub.r, stub.z, engine))
        return stub

    def plant(self, index, engine, stub, link=None):
        self.slots_to(index + 2)
        link = engine % LINKS if link is None else link
        stub_index = self.b.plans[index].add(link, stub)
        self.g.require(stub_index is not None, "link %d of slot index %d is full" % (link, index))
        self.planted.setdefault(index, []).append((engine, stub, stub_index))
        return stub_index

    def ring(self, bank, stub):
        key = (bank, stub.layer)
        self.g.require(key in self.boundaries, "boundary of bank %d, layer %d not written" % key)
        return int(stub.r >= self.boundaries[key])

    def columns(self, index, stub):
        enable, bank = self.settings(index)
        if not enable:
            return list(range(self.v.columns))
        key = (bank, stub.layer, self.ring(bank, stub), stub.bend & 0xF)
        self.g.require(key in self.tables, "entry %s not written" % (key,))
        return window(self.v, self.tables[key])

    def bins(self, index):
        """Bins of every engine that the planted stubs touch, and their bend drops."""
        touched, drops = {}, 0
        for engine, stub, _ in self.planted.get(index, []):
            columns = self.columns(index, stub)
            drops += not columns
            for column in columns:
                touched.setdefault(engine, set()).update(
                    (column, row) for row in touched_rows(self.v, stub, column))
        return touched, drops

    def candidates(self, index, stub):
        return sum(len(touched_rows(self.v, stub, column)) for column in self.columns(index, stub))

    # With threshold 1 every touched bin is a candidate, so a slot that holds
    # planted stubs alone gives exactly these candidates, records and drops.
    def check_slot(self, expectation, index):
        summary = expectation.summaries[index]
        self.g.require(summary is not None, "slot index %d is not processed" % index)
        drop_bend = getattr(summary, "drop_bend", None)
        self.g.require(drop_bend is not None, "the model gives no bend drops")
        touched, drops = self.bins(index)
        self.g.require(drop_bend == drops, "slot index %d: %d bend drops, %d planted"
                       % (index, drop_bend, drops))
        wanted = sum(len(bins) for bins in touched.values())
        self.g.require(summary.candidates == wanted, "slot index %d: %d candidates, %d planted"
                       % (index, summary.candidates, wanted))
        for record in summary.record_list:
            self.g.require((record.column, record.row) in touched.get(record.engine, ()),
                           "slot index %d: record at engine %d, column %d, row %d outside the windows"
                           % (index, record.engine, record.column, record.row))

    def check_planted(self, expectation):
        for index in sorted(self.planted):
            self.check_slot(expectation, index)

    def quiet_slot(self, after):
        """First slot index from after on that holds no write, read or traffic."""
        index = max(after, self.b.warmup)
        self.slots_to(index + 2)
        while self.b.plans[index].event or any(self.b.plans[index].stubs):
            index += 1
            self.slots_to(index + 2)
        return index


def pack_slots(plan, start, stubs_by_bend):
    """Planted stubs, one an engine, as few slots as the candidate room allows."""
    v = plan.v
    index, used, engine = start, 0, 0
    for bend in stubs_by_bend:
        stub = plan.stub(0, bend)
        size = plan.candidates(index, stub)
        if engine == v.engines or used + size > CANDIDATE_ROOM:
            index, used, engine = index + 1, 0, 0
        plan.plant(index, engine, plan.stub(engine, bend))
        used += size
        engine += 1
    return index + 1


def traffic_between(plan, first, last):
    for index in range(first, last):
        plan.slots_to(index + 2)
        if index not in plan.planted:
            plan.b.traffic(plan.b.plans[index])


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def window_entries(v, long):
    """Bend value and entry: both edges, one column, the empty rule and the clip."""
    columns = v.columns
    entries = [(1, table_entry(0, columns - 1)),
               (4, table_entry(columns // 2 - 3, columns // 2 - 3)),
               (5, table_entry(0, columns - 1, empty=True)),
               (6, table_entry(9, 4)),
               (-1, table_entry(columns - 3, 31))]
    if long:
        entries += [(2, table_entry(0, 0)),
                    (3, table_entry(columns - 1, columns - 1)),
                    (7, table_entry(columns, 31)),
                    (-2, table_entry(31, 31)),
                    (-5, table_entry(columns - 1, columns + 2))]
    return entries


def case_bend_windows(b, slots, long=False):
    b.comments.append("# window table entries at both edges, one column, empty and malformed,")
    b.comments.append("# written into bank 1 and selected; a stub one column outside its window")
    v, plan = b.v, FilterPlan(b, 1)
    b.threshold = 1
    layer = PLANTED_LAYER
    track_column = v.columns // 2 + 1
    plan.boundary(1, layer, ALL_OUTER)
    entries = window_entries(v, long)
    entries += [(-3, table_entry(track_column, track_column)),
                (-4, table_entry(track_column + 1, track_column + 1))]
    for bend, entry in entries:
        plan.table(1, layer, 1, bend, entry)
    first = plan.control(1, 1)

    start = plan.quiet_slot(first + 1)
    after = pack_slots(plan, start, [bend for bend, _ in entries[:-2]])
    track = plan.quiet_slot(after)
    outside = one_column_outside(plan, track, track_column)
    plan.slots_to(track + 3 + (slots or 0))

    def check(expectation):
        plan.check_planted(expectation)
        check_outside(plan, expectation, track, outside, track_column)
    return check


# Three stubs of one track through the centre of a column, two with the
# column as their window and one whose window is the next column.
def one_column_outside(plan, index, column):
    v = plan.v
    rho = -geometry.RHO_MAX + (column + 0.5) * v.column_width
    indices = []
    for r_cm, bend in ((36.0, -3), (69.0, -3), (108.0, -4)):
        r_t = round((r_cm - T_CM) / geometry.R_UNIT)
        phi = round((0.5 * ROW_WIDTH + (r_cm - T_CM) * rho) / geometry.PHI_UNIT)
        stub = plan.stub(0, bend, r_t=r_t, phi=phi)
        indices.append(plan.plant(index, 0, stub, link=len(indices)))
    return indices


def check_outside(plan, expectation, index, indices, column):
    inside, outside = indices[:2], indices[2]
    records = expectation.summaries[index].record_list
    plan.g.require(any(record.column == column and set(inside) <= set(record.indices)
                       for record in records),
                   "slot index %d: no record of column %d holds both stubs inside" % (index, column))
    plan.g.require(all(record.column == column + 1 for record in records
                       if outside in record.indices),
                   "slot index %d: the stub outside its window is in column %d" % (index, column))


# ----------------------------------------------------------------------------
# Ring boundaries
# ----------------------------------------------------------------------------

def case_bend_ring(b, slots, long=False):
    b.comments.append("# ring boundary of each layer rewritten in bank 1, stubs one unit below,")
    b.comments.append("# exactly at and one unit above it, class 0 and 1 with their own columns")
    v, plan = b.v, FilterPlan(b, 1)
    b.threshold = 1
    layers = list(range(v.layers)) if long else [0, v.layers - 1]
    inner, outer = 2, v.columns - 3
    for layer in layers:
        plan.boundary(1, layer, boundary_of(layer))
        plan.table(1, layer, 0, 0, table_entry(inner, inner))
        plan.table(1, layer, 1, 0, table_entry(outer, outer))
    first = plan.control(1, 1)

    index = plan.quiet_slot(first + 1)
    for layer in layers:
        for engine, step in enumerate((-1, 0, 1)):
            stub = plan.stub(engine, 0, r_t=boundary_of(layer) + step, layer=layer)
            plan.plant(index, engine, stub)
        index += 1
    plan.slots_to(index + 1 + (slots or 0))

    def check(expectation):
        plan.check_planted(expectation)
    return check


def boundary_of(layer):
    return -200 + 64 * layer


# ----------------------------------------------------------------------------
# Sample point
# ----------------------------------------------------------------------------

FULL_ENGINE_STUBS = geometry.ENGINE_STUBS


# Every stub of the slot goes to engine 0, so the engine still takes the
# stubs of the slot before at the sample point.
def fill_engine(plan, index, bend):
    stub = plan.stub(0, bend)
    for number in range(FULL_ENGINE_STUBS):
        plan.plant(index, 0, stub, link=number % LINKS)


def case_bend_sample(b, slots, long=False):
    b.comments.append("# filter off from configuration; bank 1 with an empty window selected and")
    b.comments.append("# enabled at c = 58, disabled at c = 59, engine 0 full around each")
    if long:
        b.comments.append("# then bank 0 with a full window selected at c = 58, bank 1 at c = 59")
    plan = FilterPlan(b, 0)
    b.threshold = 1
    layer, bend = PLANTED_LAYER, 3
    plan.boundary(1, layer, ALL_OUTER)
    plan.table(1, layer, 1, bend, table_entry(0, 0, empty=True))
    switches = [plan.control(1, 1, cycle=SAMPLE_CYCLE),
                plan.control(1, 0, cycle=SAMPLE_CYCLE + 1)]
    if long:
        plan.boundary(0, layer, ALL_OUTER)
        plan.table(0, layer, 1, bend, table_entry(0, plan.v.columns - 1))
        plan.control(1, 1)
        switches += [plan.control(0, 1, cycle=SAMPLE_CYCLE),
                     plan.control(1, 1, cycle=SAMPLE_CYCLE + 1)]
    for first in switches:
        for index in (first - 1, first, first + 1):
            if index not in plan.planted:
                fill_engine(plan, index, bend)
    plan.slots_to(max(plan.planted) + 1 + (slots or 0))

    def check(expectation):
        plan.check_planted(expectation)
        for first in switches:
            before, after = (plan.bins(index)[1] for index in (first - 1, first))
            plan.g.require(before != after, "slot index %d: the switch changes no drop" % first)
    return check


# ----------------------------------------------------------------------------
# Refused writes
# ----------------------------------------------------------------------------

def case_bend_refused(b, slots, long=False):
    b.comments.append("# table writes refused into the selected bank in use in mid-traffic,")
    b.comments.append("# accepted into the free bank, BEND_STATUS read after each refusal")
    plan = FilterPlan(b, 1)
    b.threshold = 1
    layer, bend = PLANTED_LAYER, 5
    probes = []
    first_write = plan.place()[0]

    plan.boundary(1, layer, ALL_OUTER)
    plan.table(1, layer, 1, bend, table_entry(3, 3))
    if long:
        plan.table(0, layer, 1, bend, table_entry(0, 0, empty=True), refused=True)
        plan.status()
        plan.clear_status()
    probes.append(plan.control(1, 1))
    plan.table(1, layer, 1, bend, table_entry(0, 0, empty=True), refused=True)
    plan.status()
    refused_at = plan.place()[0]
    probes.append(refused_at)
    plan.boundary(0, layer, ALL_OUTER)
    plan.table(0, layer, 1, bend, table_entry(6, 6))
    probes.append(plan.control(0, 1))

    # The planted stubs sit in quiet slots between the traffic
    for first in probes:
        index = plan.quiet_slot(first + 1)
        plan.plant(index, 0, plan.stub(0, bend))
    last = max(plan.planted) + 3
    traffic_between(plan, first_write - 2, last)
    plan.slots_to(last + (slots or 0))

    def check(expectation):
        plan.check_planted(expectation)
    return check


# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# An SPI write lands at least 48 SPI clocks after the CONTROL write that
# releases the core, so the first write after the release is the first one
# the port allows.
def case_bend_core_reset(b, slots, long=False):
    b.comments.append("# table write into the free bank during a core reset with exact edges,")
    if long:
        b.comments.append("# then bank 1 selected and a write into bank 0, in use while the")
        b.comments.append("# sample is held, refused; bank 1 used after the release")
    else:
        b.comments.append("# bank 1 selected by the first write the port allows after the release")
    plan = FilterPlan(b, 1)
    b.threshold = 1
    layer, bend = PLANTED_LAYER, 6
    before = plan.place()[0]

    plan.boundary(1, layer, ALL_OUTER)
    inside = 3 if long else 1
    start, end = plan.core_reset(math.ceil((inside + 1) * WRITE_GAP / SLOT_CYCLES))
    plan.table(1, layer, 1, bend, table_entry(4, 4))
    if long:
        plan.control(1, 1)
        plan.table(0, layer, 1, bend, table_entry(0, 0, empty=True), refused=True)
    plan.core_release(end)
    if long:
        plan.status()
    else:
        plan.control(1, 1)

    index = plan.quiet_slot(plan.place()[0] + 2)
    plan.plant(index, 0, plan.stub(0, bend))
    plan.plant(index + 1, 1, plan.stub(1, bend))
    traffic_between(plan, before - 2, start)
    traffic_between(plan, end + 1, index)
    plan.slots_to(index + 3 + (slots or 0))

    def check(expectation):
        plan.g.require(expectation.flags[end] == 1 and expectation.flags[end + 1] == 0,
                       "flags %s around the release" % expectation.flags[end - 1:end + 3])
        plan.check_planted(expectation)
    return check


# ----------------------------------------------------------------------------
# First cycle after a register domain reset
# ----------------------------------------------------------------------------

FIRST_PULSE  = 20
PULSE_GAP    = 20
PULSE_LOW_NS = 500.0
FIRST_CYCLE_TRIALS = [(-20.0, False), (28.6, True), (42.8, True)]


# Each write names bank 0, which BEND_CONTROL selects after reset_n, so a
# decoded write sets refused and an ignored one does not.
def case_bend_first_cycle(b, slots):
    b.comments.append("# reset_n pulses, each followed by a BEND_TABLE write into the selected")
    b.comments.append("# bank whose chip select falls at a given time from the rising edge")
    g = generator(b)
    b.plans, b.warmup = [], 0
    FilterPlan(b, 1)
    for _ in range(FIRST_PULSE + PULSE_GAP * len(FIRST_CYCLE_TRIALS) + 1):
        b.slot()
    for number, (offset_ns, decoded) in enumerate(FIRST_CYCLE_TRIALS):
        index = FIRST_PULSE + PULSE_GAP * number
        g.access(b, index, 0, "B", value=int(PULSE_LOW_NS))
        g.access(b, index, PULSE_LOW_NS + offset_ns, "W", ADDRESS_BEND_TABLE,
                 table_data(0, PLANTED_LAYER, 1, number, table_entry(0, 0, empty=True)))
        g.access(b, index, PULSE_LOW_NS + 6000, "R", ADDRESS_BEND_STATUS, int(decoded), 0x1)
        g.access(b, index, PULSE_LOW_NS + 12000, "W", ADDRESS_BEND_STATUS, 0)
    b.plans[0].event = g.event_word([g.EVENT_BOARD_RESET], FIRST_PULSE + PULSE_GAP * len(FIRST_CYCLE_TRIALS))

    def check(expectation):
        g.require(all(flag == 3 for flag in expectation.flags), "a frame is compared")
    return check


# ----------------------------------------------------------------------------
# Full occupancy
# ----------------------------------------------------------------------------

def case_bend_full(b, slots):
    b.comments.append("# 34 stubs on every link with the filter on; the first two of every link")
    b.comments.append("# are layer 0 with bend -8, whose bank 1 window is empty")
    v, plan = b.v, FilterPlan(b, 1)
    layer, bend = 0, -8
    plan.boundary(1, layer, ALL_OUTER)
    plan.table(1, layer, 1, bend, table_entry(0, v.columns - 1, empty=True))
    first = plan.control(1, 1)

    full, planted = [], {}
    index = plan.quiet_slot(first + 1)
    for _ in range(slots or 3):
        plan.slots_to(index + 2)
        slot = b.plans[index]
        pairs = 0
        for link in range(LINKS):
            for _ in range(2):
                stub = dataclasses.replace(b.random_stub(), layer=layer, bend=bend)
                engines = geometry.eta_engines(v, stub.r, stub.z)
                plan.g.require(engines, "planted stub r=%d z=%d has no engine" % (stub.r, stub.z))
                slot.add(link, stub)
                pairs += len(engines)
        b.noise(slot, formats.MAX_STUBS)
        full.append(index)
        planted[index] = pairs
        index += 1

    def check(expectation):
        for index in full:
            stubs = sum(len(stubs) for stubs in b.plans[index].stubs)
            plan.g.require(stubs == LINKS * formats.MAX_STUBS, "slot index %d holds %d stubs"
                           % (index, stubs))
            drop_bend = getattr(expectation.summaries[index], "drop_bend", None)
            plan.g.require(drop_bend is not None, "the model gives no bend drops")
            plan.g.require(drop_bend >= planted[index], "slot index %d: %d bend drops, at least %d planted"
                           % (index, drop_bend, planted[index]))
    return check


# ----------------------------------------------------------------------------
# Tracks in full-occupancy noise
# ----------------------------------------------------------------------------

# Assumed stimulus figures
RATE_TRACKS      = 4       # tracks a slot
NOISE_BEND_SIGMA = 1.5     # strips


def case_bend_tracks_full(b, slots):
    b.comments.append("# %d tracks a slot, flat in q/pT for pT above 3 GeV, at random word" % RATE_TRACKS)
    b.comments.append("# positions among noise stubs up to 34 on every link; noise bends")
    b.comments.append("# round(g), g Gaussian about 0 with sigma %.1f strips" % NOISE_BEND_SIGMA)
    v = b.v
    b.noise_sigma = NOISE_BEND_SIGMA
    for _ in range(slots or 3):
        plan = b.slot()
        index = b.next_index - 1
        placed = []
        for _ in range(RATE_TRACKS):
            track = b.random_track(rho=b.rng.uniform(-1.0, 1.0) * geometry.RHO_MAX)
            placed.append((track, b.place_track(plan, track)))
        b.noise(plan, formats.MAX_STUBS)

        # Track stubs take random word positions, so they meet the capacity
        # limit as often as noise does.
        moved = {}
        for link in range(LINKS):
            order = list(range(len(plan.stubs[link])))
            b.rng.shuffle(order)
            plan.stubs[link] = [plan.stubs[link][old] for old in order]
            for new, old in enumerate(order):
                moved[link * formats.MAX_STUBS + old] = link * formats.MAX_STUBS + new
        for number, (track, indices) in enumerate(placed):
            b.tracks.append(TrackTruth(index, number, track.rho, track.phi_t, track.z_t,
                                       tuple(sorted(moved[stub] for stub in indices))))

    def check(expectation):
        g = generator(b)
        for index in g.data_indices(b):
            stubs = sum(len(stubs) for stubs in b.plans[index].stubs)
            g.require(stubs == LINKS * formats.MAX_STUBS, "slot index %d holds %d stubs"
                      % (index, stubs))
        short = [track for track in b.tracks if len(track.stubs) < LINKS]
        g.require(not short, "%d tracks with fewer than %d stubs, first %s"
                  % (len(short), LINKS, short[:1]))
        g.require(len(b.tracks) == RATE_TRACKS * len(g.data_indices(b)), "%d tracks placed"
                  % len(b.tracks))
    return check


# Netlist runs have no probe to aim a write, so every write of this case lies
# in a warm-up lengthened for them, seven slots apart and clear of the
# testbench's own setup traffic, and the bank is selected three slots before
# the data. No outcome depends on the exact cycle of a write there.
NETLIST_WRITE_GAP   = 7
NETLIST_EXTRA_SLOTS = 48


def case_bend_netlist(b, slots):
    b.comments.append("# bank 1 with a one-column, an empty and two malformed entries,")
    b.comments.append("# written and selected in the warm-up; smoke traffic after it")
    v, g = b.v, generator(b)
    g.require(b.next_index == b.warmup, "the netlist case starts right after the warm-up")
    for _ in range(NETLIST_EXTRA_SLOTS):
        b.slot()
    b.warmup += NETLIST_EXTRA_SLOTS
    b.bend_enable = 1
    b.register_writes = []
    middle = v.columns // 2
    entries = [(0, table_entry(middle, middle)), (1, table_entry(0, 0, empty=True)),
               (2, table_entry(9, 4)), (3, table_entry(v.columns, v.columns + 2))]
    writes = [(ADDRESS_BEND_TABLE, table_data(1, PLANTED_LAYER, 0, bend, entry))
              for bend, entry in entries]
    writes.append((ADDRESS_BEND_CONTROL, 0x3))
    first = b.warmup - 3 - NETLIST_WRITE_GAP * (len(writes) - 1)
    g.require(first >= b.warmup - NETLIST_EXTRA_SLOTS + FIRST_WRITE_SLOT,
              "the warm-up is too short for the writes")
    for number, (address, data) in enumerate(writes):
        b.register_writes.append((first + NETLIST_WRITE_GAP * number, 0, address, data))
    return g.case_smoke(b, slots)


BEND_CASES = {
    "bend_netlist":         case_bend_netlist,
    "bend_windows":         case_bend_windows,
    "bend_windows_long":    lambda b, slots: case_bend_windows(b, slots, long=True),
    "bend_ring":            case_bend_ring,
    "bend_ring_long":       lambda b, slots: case_bend_ring(b, slots, long=True),
    "bend_sample":          case_bend_sample,
    "bend_sample_long":     lambda b, slots: case_bend_sample(b, slots, long=True),
    "bend_refused":         case_bend_refused,
    "bend_refused_long":    lambda b, slots: case_bend_refused(b, slots, long=True),
    "bend_core_reset":      case_bend_core_reset,
    "bend_core_reset_long": lambda b, slots: case_bend_core_reset(b, slots, long=True),
    "bend_first_cycle":     case_bend_first_cycle,
    "bend_full":            case_bend_full,
    "bend_tracks_full":     case_bend_tracks_full,
}
