# ============================================================================
# spy.py : spy SRAM events and per-slot counter increments
# ============================================================================

import os

from . import formats
from .model import FLAG_EXACT, FLAG_MASKED
from .router import LINKS, receive_link

EVENT_WORDS   = 512
HEADER_MARKER = 0xA5
RECORD_BASE   = 8
STUB_BASE     = 104
SPY_EVERY     = 8
UNKNOWN       = 0xFFF

# Counter order of the register map, with the register address of each.
# DROP_BEND comes last, so the older counters keep their positions in
# expect_counts.hex.
COUNTER_NAMES = (
    ("SLOTS_PROCESSED", 0x10), ("CANDIDATES", 0x11), ("RECORDS", 0x12),
    ("OVERFLOW", 0x13), ("DROP_RANGE", 0x14), ("DROP_ETA", 0x15),
    ("DROP_CAPACITY", 0x16), ("DROP_LIST", 0x17), ("NOT_READY_0", 0x18),
    ("NOT_READY_1", 0x19), ("PHASE_ERRORS", 0x1A), ("SPY_EVENTS", 0x1B),
) + tuple((name % link, address + 8 * link)
          for link in range(LINKS)
          for name, address in (("LINK_FRAMES_%d", 0x22), ("LINK_CRC_ERRORS_%d", 0x23),
                                ("LINK_INCOMPLETE_%d", 0x24))) + (
    ("DROP_BEND", 0x1D),)


def is_captured(slot_number):
    return slot_number % SPY_EVERY == 0


# ----------------------------------------------------------------------------
# Event words
# ----------------------------------------------------------------------------

def event_words(variant, slot_number, frames_by_link, control, link_enable, links_down,
                frames, summary):
    """Offsets and 36-bit words of one spy event, written words only.

    frames: the two output frames of the slot; summary: its SlotSummary.
    """
    accepted = 0
    counts = [0] * LINKS
    stubs = []
    for link in range(LINKS):
        frame = receive_link(link, frames_by_link[link], control[link], slot_number,
                             enabled=bool((link_enable >> link) & 1),
                             down=bool((links_down >> link) & 1))
        if frame.accepted:
            accepted |= 1 << link
            counts[link] = len(frame.stubs)

    # Router order, position first
    for position in range(1, formats.MAX_STUBS + 1):
        for link in range(LINKS):
            if position <= counts[link]:
                stubs.append((link, position, frames_by_link[link][position]))

    words = {}
    for number, (link, position, word) in enumerate(stubs):
        tag = (link << 32) | (position << 26)
        words[STUB_BASE + 2 * number] = (1 << 35) | tag | formats.bits_of(word, 47, 24)
        words[STUB_BASE + 2 * number + 1] = tag | formats.bits_of(word, 23, 0)

    records = [formats.pack_record(record) for record in summary.record_list]
    for rank, (high, low) in enumerate(records):
        value = (high << 48) | low
        for part in range(3):
            bits = formats.bits_of(value, 95 - 32 * part, 64 - 32 * part)
            words[RECORD_BASE + 3 * rank + part] = (part << 34) | bits

    word33 = frames[0][33]
    words[1] = (accepted << 30) | (summary.incomplete << 24) | (summary.crc_error << 18)
    words[2] = formats.bits_of(word33, 47, 24)
    words[3] = formats.bits_of(word33, 23, 0)
    words[4] = sum(counts[link] << (30 - 6 * link) for link in range(LINKS))
    words[5] = words[4]
    words[6] = 0
    words[7] = 0
    words[0] = ((HEADER_MARKER << 28) | (slot_number << 20) | (len(stubs) << 12)
                | (len(records) << 6) | ((variant == "B") << 2) | (1 << 1) | 1)
    return words


# ----------------------------------------------------------------------------
# Counter increments of one processed slot
# ----------------------------------------------------------------------------

def slot_increments(summary):
    """Increments that the end entry of the slot adds, in register map order."""
    overflow = formats.saturate(summary.overflow, 10)
    records = summary.records
    steps = [1, records + overflow, records, overflow,
             formats.saturate(summary.drop_range, 8), formats.saturate(summary.drop_eta, 8),
             formats.saturate(summary.drop_capacity, 8), formats.saturate(summary.drop_list, 8),
             0, 0, 0, 0]
    for link in range(LINKS):
        missing = (summary.incomplete >> link) & 1
        steps += [1 - missing, (summary.crc_error >> link) & 1, missing]
    steps.append(summary.drop_bend)
    return steps


# ----------------------------------------------------------------------------
# Files for the testbench
# ----------------------------------------------------------------------------

def write_expectations(folder, case, expectation, down):
    """expect_spy.txt and expect_counts.txt of a case folder."""
    with open(os.path.join(folder, "expect_spy.txt"), "w") as handle:
        for index in range(case.slots):
            slot_number = case.slot_number(index)
            summary = expectation.summaries[index]
            if (index < case.warmup or expectation.flags[index] != FLAG_EXACT
                    or not is_captured(slot_number)):
                continue
            words = event_words(case.variant, slot_number, case.words[index],
                                case.control[index], case.link_enable, down[index],
                                expectation.frames[index], summary)
            handle.write("event %d %d %d\n" % (index, slot_number, len(words)))
            for offset in sorted(words):
                handle.write("%03x %09x\n" % (offset, words[offset]))

    # Three hex digits a counter, fff throughout a slot whose counts are unknown
    with open(os.path.join(folder, "expect_counts.hex"), "w") as handle:
        for index in range(case.slots):
            summary = expectation.summaries[index]
            known = (index >= case.warmup and summary is not None
                     and expectation.flags[index] in (FLAG_EXACT, FLAG_MASKED))
            steps = slot_increments(summary) if known else [UNKNOWN] * len(COUNTER_NAMES)
            handle.write("".join("%03x\n" % step for step in steps))
