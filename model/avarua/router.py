# ============================================================================
# router.py : header checks, stub checks, eta assignment, capacity
# ============================================================================

from dataclasses import dataclass, field

from . import formats
from .geometry import (ModelError, R_MIN, R_MAX, PHI_MIN, PHI_MAX, ENGINE_STUBS,
                       eta_range)

LINKS          = 6

MODE_ON_TIME   = 0
MODE_IDLE      = 1
MODE_DEAD      = 2
MODE_LATE      = 3

# A header up to one tick late is inside the acceptance window. From eight
# ticks on it cannot be readable at c = 8 in any core phase. Delays in
# between are accepted or not depending on phase, so the model refuses them.
LATE_ACCEPTED_TICKS = 1
LATE_MISSED_TICKS   = 8


def control_mode(word):
    return word & 0xF


def control_late(word):
    return (word >> 8) & 0xFF


@dataclass
class LinkFrame:
    link: int
    accepted: bool = False
    reason: str = ""
    crc_error: bool = False
    stubs: list = field(default_factory=list)     # formats.Stub, position order


@dataclass
class RoutedStub:
    index: int
    r_t: int
    phi_s: int
    layer: int
    bend: int = 0


@dataclass
class RouterResult:
    links: list
    incomplete: int = 0
    crc_error: int = 0
    drop_range: int = 0
    drop_eta: int = 0
    drop_capacity: int = 0
    engine_stubs: list = field(default_factory=list)
    two_engine_stubs: int = 0


# ----------------------------------------------------------------------------
# Header check
# ----------------------------------------------------------------------------

def receive_link(link, words, control, slot_number, enabled=True, down=False):
    """What the router takes from one link in one slot."""
    result = LinkFrame(link=link)
    mode = control_mode(control)

    if not enabled:
        result.reason = "disabled"
        return result
    if down:
        result.reason = "down"
        return result
    if mode in (MODE_IDLE, MODE_DEAD):
        result.reason = "no frame"
        return result
    if mode == MODE_LATE:
        late = control_late(control)
        if late >= LATE_MISSED_TICKS:
            result.reason = "late"
            return result
        if late > LATE_ACCEPTED_TICKS:
            raise ModelError("link %d late by %d ticks, outcome depends on core phase"
                             % (link, late))
    elif mode != MODE_ON_TIME:
        raise ModelError("link %d control mode %d unknown" % (link, mode))

    header = words[0]
    if not formats.is_header(header):
        result.reason = "no header"
        return result
    info = formats.header_info(header)
    difference = ((info >> 8) - slot_number) & 0xFF
    if difference >= 128:
        result.reason = "stale"
        return result
    if difference != 0:
        raise ModelError("link %d carries a header of a later slot, which stays in the FIFO"
                         % link)

    # a count above 34 marks the frame corrupt only for its own slot
    count = (info >> 2) & 0x3F
    if count > formats.MAX_STUBS:
        result.reason = "count %d" % count
        result.crc_error = True
        return result

    trailer = words[count + 1]
    if formats.bits_of(trailer, 47, 40) != formats.TRAILER_TAG:
        raise ModelError("link %d word %d is not a trailer" % (link, count + 1))
    result.accepted = True
    result.crc_error = not (formats.crc16_words(words[:count + 1], trailer)
                            == formats.trailer_crc_field(trailer))
    result.stubs = [formats.unpack_stub(word) for word in words[1:count + 1]]
    return result


# ----------------------------------------------------------------------------
# Stub checks and engine queues
# ----------------------------------------------------------------------------

def stub_in_range(v, stub):
    return (R_MIN <= stub.r <= R_MAX and PHI_MIN <= stub.phi <= PHI_MAX
            and stub.layer < v.layers)


def route(v, links):
    """Router order is word position first, then link number."""
    result = RouterResult(links=links)
    result.engine_stubs = [[] for _ in range(v.engines)]

    for frame in links:
        if not frame.accepted:
            result.incomplete |= 1 << frame.link
        if frame.crc_error:
            result.crc_error |= 1 << frame.link

    for position in range(formats.MAX_STUBS):
        for frame in links:
            if not frame.accepted or position >= len(frame.stubs):
                continue
            stub = frame.stubs[position]

            if not stub_in_range(v, stub):
                result.drop_range += 1
                continue

            elo, ehi = eta_range(v, stub.r, stub.z)
            if ehi < 0 or elo >= v.engines:
                result.drop_eta += 1
                continue
            engines = range(max(elo, 0), min(ehi, v.engines - 1) + 1)
            if len(engines) > 1:
                result.two_engine_stubs += 1

            entry = RoutedStub(index=frame.link * formats.MAX_STUBS + position,
                               r_t=stub.r, phi_s=stub.phi, layer=stub.layer, bend=stub.bend)
            for engine in engines:
                if len(result.engine_stubs[engine]) < ENGINE_STUBS:
                    result.engine_stubs[engine].append(entry)
                else:
                    result.drop_capacity += 1
    return result
