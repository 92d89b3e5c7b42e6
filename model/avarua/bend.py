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


# The disc figures take the separation as seen by a track from the beam line,
# so one value stands for the whole ring range of a class.
BARREL = (
    _class("22.0", "24.0",  "0.16", "0.010"),
    _class("35.0", "37.0",  "0.16", "0.010"),
    _class("50.0", "52.0",  "0.16", "0.010"),
    _class("68.0", "70.0",  "0.18", "0.009"),
    _class("88.0", "90.0",  "0.18", "0.009"),
    _class("107.0", "109.0", "0.18", "0.009"),
)
DISC_BOUNDARY_CM = (Fraction("62.0"), Fraction("68.0"))
DISC_PS = ("0.16", "0.010")
DISC_2S = ("0.20", "0.009")

# Track stubs get the bend round(s r rho / p + e), e uniform in this range.
BEND_SPREAD = 0.4          # strips

BEND_MIN = -8
BEND_MAX = 7
NO_SECOND_CLASS = 0x3FF    # above every r_T that passes the range check
BOUNDARY_BITS = 11
TABLE_ENTRIES = 256

RHO_MAX_EXACT = Fraction("1.9056e-3")
assert float(RHO_MAX_EXACT) == RHO_MAX


def boundary_r_t(r_cm):
    return round((Fraction(r_cm) - Fraction(T_CM)) / Fraction(R_UNIT))


def layer_classes(v, layer):
    """Class 0 and class 1 figures of a layer, class 1 None when absent."""
    if layer < len(BARREL):
        return BARREL[layer], None
    if layer < v.layers:
        edge = DISC_BOUNDARY_CM[layer - len(BARREL)]
        return (_class("23.0", edge, *DISC_PS), _class(edge, "108.0", *DISC_2S))
    return None, None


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

def class_of_stub(v, layer, r_t):
    return stub_class(r_t, configured_boundaries(v)[layer])


def track_bend(v, layer, r_t, r_cm, rho, spread):
    """Bend of a track stub, the radius held inside its class range."""
    classes = layer_classes(v, layer)
    module = classes[class_of_stub(v, layer, r_t)] or classes[0]
    if module is None:
        raise ModelError("layer %d has no modules in variant %s" % (layer, v.name))
    radius = min(max(r_cm, float(module.r_low)), float(module.r_high))
    value = float(module.separation) * radius * rho / float(module.pitch) + spread
    return max(BEND_MIN, min(BEND_MAX, round(value)))
