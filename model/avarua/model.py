# ============================================================================
# model.py : slot processing and expectations of a whole case
# ============================================================================

from dataclasses import dataclass, field

from . import bend, formats, merger
from .engine import WalkStats, engine_candidates_ranked, fill, sweep, walk
from .geometry import ModelError, variant as variant_by_name
from .router import LINKS, MODE_DEAD, control_mode, receive_link, route


@dataclass
class SlotSummary:
    slot_number: int
    candidates: int = 0
    records: int = 0
    overflow: int = 0
    drop_range: int = 0
    drop_eta: int = 0
    drop_capacity: int = 0
    drop_list: int = 0
    drop_bend: int = 0
    incomplete: int = 0
    crc_error: int = 0
    link_reasons: list = field(default_factory=list)
    engine_stubs: list = field(default_factory=list)
    engine_candidates: list = field(default_factory=list)
    record_list: list = field(default_factory=list)
    stats: dict = field(default_factory=dict)


# ----------------------------------------------------------------------------
# One slot
# ----------------------------------------------------------------------------

def process_slot(variant, frames_by_link, control, threshold, engine_enable, link_enable,
                 slot_number, links_down=0, bend_sample=None):
    """Output frames of one processed slot and its summary.

    frames_by_link: six lists of 36 words as sent; control: six stimulus
    control words; links_down: links held out of the slot (receiver reset);
    bend_sample: the bend filter sample of the slot, None for the filter off.
    """
    v = variant_by_name(variant) if isinstance(variant, str) else variant
    slot_number &= 0xFF

    links = [receive_link(link, frames_by_link[link], control[link], slot_number,
                          enabled=bool((link_enable >> link) & 1),
                          down=bool((links_down >> link) & 1))
             for link in range(LINKS)]
    routed = route(v, links)

    accumulators = [fill(v, routed.engine_stubs[engine], bend_sample)
                    for engine in range(v.engines)]
    candidates = [sweep(v, accumulators[engine], threshold, (engine_enable >> engine) & 1)
                  for engine in range(v.engines)]

    # ranks and walkers
    stats = WalkStats()
    records_by_rank = []
    rank_offset = 0
    for engine in range(v.engines):
        ranked = engine_candidates_ranked(candidates[engine], rank_offset)
        rank_offset += len(candidates[engine])
        for rank, record in walk(engine, ranked, accumulators[engine].maps,
                                 accumulators[engine].lists, stats, v.list_depth):
            if rank != len(records_by_rank):
                raise ModelError("record rank %d out of order" % rank)
            records_by_rank.append(record)

    total = rank_offset
    drop_list = sum(acc.list_drops for acc in accumulators)
    drop_bend = formats.saturate(sum(acc.drop_bend for acc in accumulators), 8)
    frames = merger.build_frames(slot_number, records_by_rank, total,
                                 (routed.drop_range, routed.drop_eta, routed.drop_capacity,
                                  drop_list),
                                 routed.incomplete, routed.crc_error, drop_bend)

    summary = SlotSummary(
        slot_number=slot_number, candidates=total, records=len(records_by_rank),
        overflow=max(total - len(records_by_rank), 0), drop_range=routed.drop_range,
        drop_eta=routed.drop_eta, drop_capacity=routed.drop_capacity, drop_list=drop_list,
        drop_bend=drop_bend, incomplete=routed.incomplete, crc_error=routed.crc_error,
        link_reasons=[frame.reason for frame in links],
        engine_stubs=[len(stubs) for stubs in routed.engine_stubs],
        engine_candidates=[len(found) for found in candidates],
        record_list=records_by_rank,
        stats={"two_engine_stubs": routed.two_engine_stubs,
               "second_writes": sum(acc.second_writes for acc in accumulators),
               "row_zero_wraps": sum(acc.row_zero_wraps for acc in accumulators),
               "full_lists": sum(acc.full_lists for acc in accumulators),
               "bend_drops": sum(acc.bend_drops for acc in accumulators),
               "trunc_records": sum(record.trunc for record in records_by_rank),
               "full_records": sum(record.count == 8 for record in records_by_rank),
               "refused_reads": stats.refused_reads,
               "dropped_entries": stats.dropped_entries,
               "walker_cycles": stats.last_cycle})
    return frames, summary


# ----------------------------------------------------------------------------
# Event timing
# ----------------------------------------------------------------------------

SLOT_NS          = 36 / 40.08e6 * 1e9
CORE_NS          = 1e9 / 70.14e6
PROCESS_START_NS = 70.0
PROCESS_END_NS   = PROCESS_START_NS + 195 * CORE_NS
EVENT_DELAY_NS   = 200.0
RETRAIN_SLOTS    = 24

FLAG_EXACT     = 0
FLAG_NOT_READY = 1
FLAG_EITHER    = 2
FLAG_IGNORE    = 3
FLAG_MASKED    = 4
FLAG_NO_FRAME  = 5
FLAG_RELEASE   = 6

# Stronger flags win where rules overlap.
FLAG_PRIORITY = {FLAG_EXACT: 0, FLAG_MASKED: 1, FLAG_NOT_READY: 2, FLAG_EITHER: 3,
                 FLAG_RELEASE: 3.5, FLAG_NO_FRAME: 4, FLAG_IGNORE: 5}


@dataclass
class Case:
    variant: str
    slots: int
    first_slot: int
    threshold: int
    engine_enable: int
    link_enable: int
    warmup: int
    words: list            # [slot][link] -> 36 words
    control: list          # [slot][link]
    events: list           # [slot]
    comments: list = field(default_factory=list)
    bend_enable: int = 1
    register_writes: list = field(default_factory=list)   # bend.RegisterWrite

    def slot_number(self, index):
        return (self.first_slot + index) & 0xFF


@dataclass
class Expectation:
    frames: list
    flags: list
    masks: list
    summaries: list
    notes: list
    bend_result: object = None


def _raise_flag(flags, index, flag):
    if 0 <= index < len(flags) and FLAG_PRIORITY[flag] > FLAG_PRIORITY[flags[index]]:
        flags[index] = flag


def event_ranges(case, bit):
    """(start, end, link) of every event with the given bit."""
    ranges = []
    for index, word in enumerate(case.events):
        if (word >> bit) & 1:
            end = (word >> 16) & 0xFFFF
            if end < index:
                raise ModelError("event of slot index %d ends at %d" % (index, end))
            ranges.append((index, end, (word >> 8) & 0x7))
    return ranges


def dead_ranges(case):
    """(first, release, link) of every run of dead-link slots."""
    ranges = []
    for link in range(LINKS):
        index = 0
        while index < case.slots:
            if control_mode(case.control[index][link]) == MODE_DEAD:
                start = index
                while index < case.slots and control_mode(case.control[index][link]) == MODE_DEAD:
                    index += 1
                ranges.append((start, index, link))
            else:
                index += 1
    return ranges


def long_markers(case):
    return [index for index in range(-2, case.slots)
            if (case.first_slot + index) % 256 == 0]


def _not_ready_until_marker(flags, markers, first, after, until):
    """Slots up to the first long marker after index `after` are not ready."""
    later = [marker for marker in markers if after < marker < until]
    last = later[0] if later else until - 1
    for index in range(first, last + 1):
        _raise_flag(flags, index, FLAG_NOT_READY)
    if later:
        _raise_flag(flags, later[0], FLAG_EITHER)
        _raise_flag(flags, later[0] + 1, FLAG_EITHER)
        return later[0]
    return None


def core_reset_flag(index, start, end):
    """Flag of slot index under a core reset, from the overlap margins."""
    reset_start = start * SLOT_NS + EVENT_DELAY_NS
    reset_end = end * SLOT_NS + EVENT_DELAY_NS
    process_start = index * SLOT_NS + PROCESS_START_NS
    process_end = index * SLOT_NS + PROCESS_END_NS
    after_start = process_end - reset_start
    before_end = reset_end - process_start
    if abs(after_start) < SLOT_NS or abs(before_end) < SLOT_NS:
        return FLAG_EITHER
    if after_start > 0 and before_end > 0:
        return FLAG_NOT_READY
    return FLAG_EXACT


def expect_flags(case):
    """Flags, masks and held-out links of every slot index."""
    flags = [FLAG_EXACT] * case.slots
    masks = [0] * case.slots
    down = [0] * case.slots
    notes = []

    for index in range(min(case.warmup, case.slots)):
        flags[index] = FLAG_IGNORE

    # slot number validity, from the start and after every reference loss
    markers = long_markers(case)
    losses = event_ranges(case, 2)
    ends = [start for start, _, _ in losses] + [case.slots]
    _not_ready_until_marker(flags, markers, 0, -3, ends[0])
    for position, (start, end, _) in enumerate(losses):
        for index in range(start - 3, end + 3):
            _raise_flag(flags, index, FLAG_IGNORE)
        _raise_flag(flags, end + 3, FLAG_EITHER)
        valid = _not_ready_until_marker(flags, markers, end + 3, end, ends[position + 1])
        notes.append("reference loss %d to %d, first long marker after it at index %s"
                     % (start, end, valid))

    for start, end, _ in event_ranges(case, 0):
        for index in range(case.slots):
            _raise_flag(flags, index, core_reset_flag(index, start, end))
        notes.append("core reset %d to %d" % (start, end))

    outages = [(start, end, link, "receiver reset") for start, end, link in event_ranges(case, 1)]
    outages += [(start, release, link, "dead link") for start, release, link in dead_ranges(case)]
    outages += [(start, end, link, "manual tap outside the eye")
                for start, end, link in event_ranges(case, EVENT_TAP)]
    for start, release, link, what in outages:
        for index in range(max(start - 1, 0), min(release + RETRAIN_SLOTS + 1, case.slots)):
            masks[index] |= 1 << link
            down[index] |= 1 << link
            _raise_flag(flags, index, FLAG_MASKED)
            words = case.words[index][link]
            if formats.is_header(words[0]) and (formats.header_info(words[0]) >> 2) & 0x3F:
                raise ModelError("link %d carries stubs in slot index %d during its %s"
                                 % (link, index, what))
        notes.append("%s of link %d, %d to %d" % (what, link, start, release))

    reset_limit_flags(case, flags, masks, down, notes)
    return flags, masks, down, notes


# ----------------------------------------------------------------------------
# Transmit, SRAM and board resets
# ----------------------------------------------------------------------------

EVENT_TRANSMIT     = 3
EVENT_SRAM         = 4
EVENT_EXACT_EDGES  = 5
EVENT_BOARD_RESET  = 6
EVENT_TAP          = 7
EVENT_AIMED        = 11

TICK_NS            = 1e9 / 40.08e6
HEADER_NS          = 101 * TICK_NS
EDGE_MARGIN_NS     = 150.0

# A link in mode 4 sends its stream AHEAD ticks early (control bits [15:8]).
# Its frames still in flight when a run ends are masked as well.
MODE_AHEAD         = 4
AHEAD_TAIL_SLOTS   = 3


def transmit_reset_flag(index, start, end):
    """Flag of the output frame of slot index under a transmit reset."""
    reset_start = start * SLOT_NS + EVENT_DELAY_NS
    reset_end = end * SLOT_NS + EVENT_DELAY_NS
    header = index * SLOT_NS + HEADER_NS
    if header + SLOT_NS < reset_start - EDGE_MARGIN_NS or header > reset_end + EDGE_MARGIN_NS:
        return FLAG_EXACT
    if reset_start + EDGE_MARGIN_NS < header < reset_end - EDGE_MARGIN_NS:
        return FLAG_NO_FRAME
    return FLAG_IGNORE


def aimed_cycle(event):
    return 74 + ((event >> 12) & 0xF)


def aimed_release_flags(case, flags, start, end):
    """A release aimed at a tx_cycle of slot index end decides the frame of end - 2."""
    for index in range(case.slots):
        if index < end - 2:
            _raise_flag(flags, index, transmit_reset_flag(index, start, end))
        elif index == end - 2:
            _raise_flag(flags, index, FLAG_RELEASE)


def ahead_ranges(case):
    """(first, end, link) of every run of slots in which a link runs ahead."""
    ranges = []
    for link in range(LINKS):
        index = 0
        while index < case.slots:
            if control_mode(case.control[index][link]) == MODE_AHEAD:
                start = index
                while index < case.slots and control_mode(case.control[index][link]) == MODE_AHEAD:
                    index += 1
                ranges.append((start, index, link))
            else:
                index += 1
    return ranges


def reset_limit_flags(case, flags, masks, down, notes):
    # The testbench times each soft reset write to take effect 200 ns after
    # its marker, so the release of an exact-edge core reset falls after c = 0
    # of slot `end` and well before c = 0 of the slot after it.
    for start, end, _ in event_ranges(case, 0):
        if (case.events[start] >> EVENT_EXACT_EDGES) & 1:
            for index, flag in ((end, FLAG_NOT_READY), (end + 1, FLAG_EXACT)):
                if 0 <= index < case.slots and flags[index] == FLAG_EITHER:
                    flags[index] = flag
            notes.append("core reset %d to %d with exact edges" % (start, end))

    for start, end, _ in event_ranges(case, EVENT_TRANSMIT):
        if (case.events[start] >> EVENT_AIMED) & 1:
            aimed_release_flags(case, flags, start, end)
            notes.append("transmit reset %d to %d, released at tx_cycle %d"
                         % (start, end, aimed_cycle(case.events[start])))
            continue
        for index in range(case.slots):
            _raise_flag(flags, index, transmit_reset_flag(index, start, end))
        notes.append("transmit reset %d to %d" % (start, end))

    for start, end, _ in event_ranges(case, EVENT_SRAM):
        notes.append("SRAM reset %d to %d" % (start, end))

    # Which frames of a link ahead of its slots overflow depends on the FIFO
    # fill, so the link is left out of the comparison over the run and its
    # idle tail, and its frames must be empty.
    for start, end, link in ahead_ranges(case):
        for index in range(start, min(end + AHEAD_TAIL_SLOTS, case.slots)):
            masks[index] |= 1 << link
            down[index] |= 1 << link
            _raise_flag(flags, index, FLAG_MASKED)
        for index in range(start, min(end + AHEAD_TAIL_SLOTS + 2, case.slots)):
            words = case.words[index][link]
            if formats.is_header(words[0]) and (formats.header_info(words[0]) >> 2) & 0x3F:
                raise ModelError("link %d carries stubs in slot index %d while ahead"
                                 % (link, index))
        notes.append("link %d ahead from %d to %d" % (link, start, end))

    # A board reset returns the registers to their defaults and retrains
    # every link, so no later frame is compared.
    for start, end, _ in event_ranges(case, EVENT_BOARD_RESET):
        for index in range(start, case.slots):
            _raise_flag(flags, index, FLAG_IGNORE)
        notes.append("board resets from %d to %d" % (start, end))


# ----------------------------------------------------------------------------
# Whole case
# ----------------------------------------------------------------------------

def bend_outcome(case):
    """Bend filter sample of every slot and the outcome of the register writes.

    The sample is held while the core is in reset, from the first to the last
    slot index of the reset. Whether the sample of the release slot is held
    depends on the core phase, so a BEND_CONTROL write that could reach it is
    refused, as is any bend register write near a reference loss or in a case
    with board resets.
    """
    v = variant_by_name(case.variant)
    held = set()
    for start, end, _ in event_ranges(case, 0):
        held.update(range(start, end + 1))
        exact = (case.events[start] >> EVENT_EXACT_EDGES) & 1
        unsure = {start - 1, start, end, end + 1} if exact else set(range(start - 1, end + 2))
        for write in case.register_writes:
            if write.address == bend.ADDRESS_CONTROL and write.index in unsure:
                raise ModelError("BEND_CONTROL write at slot index %d meets the edges of the "
                                 "core reset %d to %d" % (write.index, start, end))
    for start, end, _ in event_ranges(case, 2):
        for write in case.register_writes:
            if start - 3 <= write.index <= end + 3:
                raise ModelError("bend register write at slot index %d meets the reference "
                                 "loss %d to %d" % (write.index, start, end))
    if case.register_writes and event_ranges(case, EVENT_BOARD_RESET):
        raise ModelError("bend register writes in a case with board resets")
    return bend.slot_samples(v, case.slots, case.bend_enable, case.register_writes, held)


def expect_case(case):
    flags, masks, down, notes = expect_flags(case)
    outcome = bend_outcome(case)
    frames, summaries = [], []
    for index in range(case.slots):
        slot_number = case.slot_number(index)
        if flags[index] in (FLAG_NOT_READY, FLAG_IGNORE, FLAG_NO_FRAME):
            frames.append(merger.not_ready_frames(slot_number))
            summaries.append(None)
            continue
        slot_frames, summary = process_slot(case.variant, case.words[index], case.control[index],
                                            case.threshold, case.engine_enable,
                                            case.link_enable, slot_number, down[index],
                                            outcome.samples[index])
        frames.append(slot_frames)
        summaries.append(summary)
    return Expectation(frames=frames, flags=flags, masks=[mask if flag == FLAG_MASKED else 0
                                                          for mask, flag in zip(masks, flags)],
                       summaries=summaries, notes=notes, bend_result=outcome)
