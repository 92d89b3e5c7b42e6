# ============================================================================
# bend.py : bend filter figures, window table and ring boundaries
# ============================================================================

import math
from dataclasses import dataclass
from fractions import Fraction

from .geometry import RHO_MAX, ModelError, R_UNIT, T_CM

# ----------------------------------------------------------------------------
# Assumed detector figures
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class ModuleClass:
    r_low: Fraction        # cm
    r_high: Fraction       # cm
    separation: Fraction   # s, cm
    pitch: Fraction        # p, cm
    tolerance: Fraction    # t, strips


def _class(r_low, r_high, separation, pitch, tolerance="1.0"):
    return ModuleClass(Fraction(r_low), Fraction(r_high), Fraction(separation),
                       Fraction(pitch), Fraction(tolerance))


BARREL = (
    _class("22.0", "24.0",  "0.16", "0.010"),
    _class("35.0", "37.0",  "0.16", "0.010"),
    _class("50.0", "52.0",  "0.16", "0.010"),
    _class("68.0", "70.0",  "0.18", "0.009"),
    _class("88.0", "90.0",  "0.18", "0.009"),
    _class("107.0", "109.0", "0.18", "0.009"),
)

# The disc figures take the separation as seen by a track from the beam line,
# so one value stands for the whole ring range of a class.
DISC_BOUNDARY_CM = (Fraction("62.0"), Fraction("68.0"))
DISC_PS          = ("0.16", "0.010")
DISC_2S          = ("0.20", "0.009")

# Track stubs get the bend round(s r rho / p + e), e uniform in this range.
BEND_SPREAD     = 0.4      # strips

BEND_MIN        = -8
BEND_MAX        = 7
NO_SECOND_CLASS = 0x3FF    # above every r_T that passes the range check
BOUNDARY_BITS   = 11
TABLE_ENTRIES   = 256

RHO_MAX_EXACT = Fraction("1.9056e-3")
assert float(RHO_MAX_EXACT) == RHO_MAX


def boundary_r_t(r_cm):
    return round((Fraction(r_cm) - Fraction(T_CM)) / Fraction(R_UNIT))


def detector_classes(layer):
    """Class 0 and class 1 figures of a detector layer, class 1 None when absent."""
    if layer < len(BARREL):
        return BARREL[layer], None
    edge = DISC_BOUNDARY_CM[layer - len(BARREL)]
    return _class("23.0", edge, *DISC_PS), _class(edge, "108.0", *DISC_2S)


def layer_classes(v, layer):
    """Classes of a layer in a variant, both None for a layer it does not have."""
    return detector_classes(layer) if layer < v.layers else (None, None)


def configured_boundaries(v):
    values = []
    for layer in range(8):
        if len(BARREL) <= layer < v.layers:
            values.append(boundary_r_t(DISC_BOUNDARY_CM[layer - len(BARREL)]))
        else:
            values.append(NO_SECOND_CLASS)
    return values


# ----------------------------------------------------------------------------
# Window derivation
# ----------------------------------------------------------------------------

def compatible_rho(module, bend):
    """Union over the class radius range of the rho interval of a bend."""
    scale = module.pitch / module.separation
    ends = [(bend + sign * module.tolerance) * scale / radius
            for sign in (-1, 1) for radius in (module.r_low, module.r_high)]
    return min(ends[:2]), max(ends[2:])


def window_columns(v, module, bend):
    """(lo, hi) columns of the window, or None when it is empty."""
    delta = 2 * RHO_MAX_EXACT / v.columns
    low, high = compatible_rho(module, bend)
    lo = max(0, math.ceil(low / delta) + v.columns // 2 - 1)
    hi = min(v.columns - 1, math.floor(high / delta) + v.columns // 2)
    if lo > hi:
        return None
    return lo, hi


def encode_entry(window):
    if window is None:
        return 1 << 10
    lo, hi = window
    return (hi << 5) | lo


def table_address(layer, klass, bend):
    return (layer << 5) | (klass << 4) | (bend & 0xF)


def configured_table(v):
    """The 256 entries of one bank, by address {layer, class, bend}."""
    table = [0] * TABLE_ENTRIES
    for layer in range(8):
        classes = layer_classes(v, layer)
        for klass in (0, 1):
            module = classes[klass] or classes[0]
            for bend in range(BEND_MIN, BEND_MAX + 1):
                if module is None:
                    window = (0, v.columns - 1)
                else:
                    window = window_columns(v, module, bend)
                table[table_address(layer, klass, bend)] = encode_entry(window)
    return table


# ----------------------------------------------------------------------------
# Lookup as the engine does it
# ----------------------------------------------------------------------------

def signed_boundary(value):
    value &= (1 << BOUNDARY_BITS) - 1
    return value - (1 << BOUNDARY_BITS) if value >> (BOUNDARY_BITS - 1) else value


def stub_class(r_t, boundary):
    return int(r_t >= signed_boundary(boundary))


def decode_entry(v, entry):
    """Columns (lo, hi) of a table word, None when the window is empty."""
    lo = entry & 0x1F
    hi = (entry >> 5) & 0x1F
    if entry >> 10 & 1 or lo > hi or lo >= v.columns:
        return None
    return lo, min(hi, v.columns - 1)


def own_column(v, rho):
    column = math.floor(rho / v.column_width) + v.columns // 2
    return max(0, min(v.columns - 1, column))


# ----------------------------------------------------------------------------
# Stimulus bends
# ----------------------------------------------------------------------------

def track_bend(layer, r_t, r_cm, rho, spread=0.0):
    """Bend of a track stub, the radius held inside its class range."""
    inner, outer = detector_classes(layer)
    module = outer if outer and r_t >= boundary_r_t(outer.r_low) else inner
    radius = min(max(r_cm, float(module.r_low)), float(module.r_high))
    value = float(module.separation) * radius * rho / float(module.pitch) + spread
    return max(BEND_MIN, min(BEND_MAX, round(value)))


# ----------------------------------------------------------------------------
# Registers and the sample of each slot
# ----------------------------------------------------------------------------

ADDRESS_CONTROL   = 0x0D
ADDRESS_STATUS    = 0x0E
ADDRESS_TABLE     = 0x0F
ADDRESS_BOUNDARY  = 0x60
SLOT_CYCLES       = 63
SAMPLE_CYCLE      = 58
TABLE_WRITE_DELAY = 3
WRITE_SPACING     = 400


@dataclass(frozen=True)
class Sample:
    enable: int
    bank: int
    boundaries: tuple      # eight 11-bit register values
    table: tuple           # 256 entries of the sampled bank


@dataclass(frozen=True)
class RegisterWrite:
    index: int             # case slot index
    cycle: int             # core cycle of that slot, 0 to 62
    address: int
    data: int

    @property
    def time(self):
        return self.index * SLOT_CYCLES + self.cycle


@dataclass
class BendOutcome:
    samples: list          # Sample of every slot index
    results: list          # (RegisterWrite, "accepted" or "refused")
    refused: int = 0
    in_use: int = 0

    @property
    def status(self):
        return (self.in_use << 8) | self.refused


def stub_window(v, sample, r_t, layer, bend):
    """Columns (lo, hi) that the stub enters, None when its window is empty."""
    if sample is None or not sample.enable:
        return 0, v.columns - 1
    klass = stub_class(r_t, sample.boundaries[layer])
    return decode_entry(v, sample.table[table_address(layer, klass, bend)])


def check_writes(writes, slots):
    last = None
    for write in writes:
        if not 0 <= write.index < slots or not 0 <= write.cycle < SLOT_CYCLES:
            raise ModelError("register write at slot index %d cycle %d is outside the case"
                             % (write.index, write.cycle))
        if last is not None and write.time - last.time < WRITE_SPACING:
            raise ModelError("register writes at slot index %d cycle %d and %d cycle %d are "
                             "%d core cycles apart, %d at least"
                             % (last.index, last.cycle, write.index, write.cycle,
                                write.time - last.time, WRITE_SPACING))
        last = write


class BendRegisters:
    """Register state of the filter, written in core-cycle order."""

    def __init__(self, v, bend_enable):
        self.tables = [list(configured_table(v)), list(configured_table(v))]
        self.boundaries = [configured_boundaries(v), configured_boundaries(v)]
        self.enable = bend_enable & 1
        self.selected = 0
        self.refused = 0
        self.landing = []
        self.sample = self.take_sample()

    def take_sample(self):
        return Sample(self.enable, self.selected, tuple(self.boundaries[self.selected]),
                      tuple(self.tables[self.selected]))

    def write(self, write):
        """Apply one write, judged against the bank of the latest sample."""
        address, data = write.address, write.data
        if address == ADDRESS_CONTROL:
            self.enable, self.selected = data & 1, (data >> 1) & 1
            return "accepted"
        if address == ADDRESS_STATUS:
            self.refused = 0
            return "accepted"
        if address == ADDRESS_TABLE:
            bank = (data >> 24) & 1
        elif ADDRESS_BOUNDARY <= address < ADDRESS_BOUNDARY + 16:
            bank = (address >> 3) & 1
        else:
            raise ModelError("register write to %04x at slot index %d: only the bend filter "
                             "registers are modelled" % (address, write.index))
        if bank in (self.selected, self.sample.bank):
            self.refused = 1
            return "refused"
        if address == ADDRESS_TABLE:
            self.landing.append((write.time + TABLE_WRITE_DELAY, bank, (data >> 16) & 0xFF,
                                 data & 0x7FF))
        else:
            self.boundaries[bank][address & 7] = data & 0x7FF
        return "accepted"

    def land(self, time):
        for _, bank, address, entry in [item for item in self.landing if item[0] <= time]:
            self.tables[bank][address] = entry
        self.landing = [item for item in self.landing if item[0] > time]


def slot_samples(v, slots, bend_enable, writes, held=()):
    """Sample of every slot index and the outcome of every register write.

    held: slot indices whose sample is held (core in reset at c = 58).
    """
    check_writes(writes, slots)
    registers = BendRegisters(v, bend_enable)
    outcome = BendOutcome(samples=[], results=[])
    pending = list(writes)

    for index in range(slots):
        sample_time = index * SLOT_CYCLES + SAMPLE_CYCLE
        while pending and pending[0].time <= sample_time:
            write = pending.pop(0)
            outcome.results.append((write, registers.write(write)))
        registers.land(sample_time)
        if any(bank == registers.selected for _, bank, _, _ in registers.landing):
            raise ModelError("a table write lands in bank %d after the sample of slot index %d"
                             % (registers.selected, index))
        if index not in held:
            registers.sample = registers.take_sample()
        outcome.samples.append(registers.sample)

    for write in pending:
        outcome.results.append((write, registers.write(write)))
    outcome.refused = registers.refused
    outcome.in_use = registers.selected
    return outcome
