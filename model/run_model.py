#!/usr/bin/env python3
# ============================================================================
# run_model.py : expected output frames and flags of a case
# ============================================================================

import os
import sys
import time

from avarua.exchange import read_case, write_hex
from avarua.formats import header_info, is_header
from avarua.geometry import ModelError
from avarua.model import FLAG_EXACT, FLAG_MASKED, FLAG_NO_FRAME, expect_case, expect_flags
from avarua.spy import write_expectations

LATENCY_TICKS = 100

# Frame of slot N after a transmit reset released at a tx_cycle of slot
# N + 2 (specification section 8.5): sent while the release is at or before
# the header load at tx_cycle 81, and not sent from 82 on.
TX_CYCLES = 108
HEADER_LOAD_CYCLE = 81


def release_outcome(cycle):
    return FLAG_EXACT if cycle <= HEADER_LOAD_CYCLE else FLAG_NO_FRAME

STAT_NAMES = ("two_engine_stubs", "second_writes", "row_zero_wraps", "full_lists",
              "trunc_records", "full_records", "refused_reads", "dropped_entries", "bend_drops")


def summary_text(case, expectation, seconds):
    lines = ["avarua-ht model expectation", ""]
    lines += case.comments
    lines.append("variant %s, %d slots from slot number %d, warm-up %d, threshold %d, "
                 "engines %x, links %x, bend filter %s"
                 % (case.variant, case.slots, case.first_slot, case.warmup, case.threshold,
                    case.engine_enable, case.link_enable, "on" if case.bend_enable else "off"))
    lines += ["event: " + note for note in expectation.notes]
    lines.append("")

    heading = ("index  slot  flag  mask  cand  rec  ovf  range  eta  cap  list  bend  "
               "incomplete  crc  engine stubs")
    lines += [heading, "-" * len(heading)]
    totals = {name: 0 for name in STAT_NAMES}
    candidates = 0
    for index in range(case.slots):
        flag, mask = expectation.flags[index], expectation.masks[index]
        summary = expectation.summaries[index]
        prefix = "%5d  %4d  %4d  %4s" % (index, case.slot_number(index), flag,
                                         "%02x" % mask if mask else "")
        if summary is None:
            lines.append(prefix + "  " + {1: "not ready", 5: "no frame"}.get(flag, "ignored"))
            continue
        candidates += summary.candidates
        for name in STAT_NAMES:
            totals[name] += summary.stats[name]
        lines.append(prefix + "  %4d  %3d  %3d  %5d  %3d  %3d  %4d  %4d  %10s  %3s  %s" % (
            summary.candidates, summary.records, summary.overflow, summary.drop_range,
            summary.drop_eta, summary.drop_capacity, summary.drop_list, summary.drop_bend,
            "%02x" % summary.incomplete, "%02x" % summary.crc_error,
            " ".join("%2d" % count for count in summary.engine_stubs)))

    lines += ["", "records (rank: engine column row map count trunc indices)"]
    for index in range(case.slots):
        summary = expectation.summaries[index]
        if summary is None or not summary.record_list or index < case.warmup:
            continue
        lines.append("slot index %d" % index)
        for rank, record in enumerate(summary.record_list):
            lines.append("  %2d: %d %2d %2d %02x %d %d  %s" % (
                rank, record.engine, record.column, record.row, record.layer_map,
                record.count, record.trunc, " ".join("%3d" % i for i in record.indices)))

    lines += ["", "bend filter samples (index: enable bank boundaries)"]
    previous = None
    for index, sample in enumerate(expectation.bend_result.samples):
        settings = (sample.enable, sample.bank, sample.boundaries)
        if settings != previous:
            lines.append("  %5d: %d %d %s" % (index, sample.enable, sample.bank,
                                              " ".join("%03x" % value for value in sample.boundaries)))
        previous = settings

    lines += ["", "totals over processed slots", "candidates         %d" % candidates]
    lines += ["%-18s %d" % (name.replace("_", " "), totals[name]) for name in STAT_NAMES]
    lines.append("model run time     %.2f s" % seconds)
    return "\n".join(lines) + "\n"


def drop_bend_total(case, expectation):
    """DROP_BEND at the end of the case, or -1 where a slot's count is unknown."""
    total = 0
    for index in range(case.slots):
        summary = expectation.summaries[index]
        known = summary is not None and expectation.flags[index] in (FLAG_EXACT, FLAG_MASKED)
        if known:
            total += summary.drop_bend
        elif any(header_info(frame[0]) >> 2 & 0x3F for frame in case.words[index] if is_header(frame[0])):
            return -1
    return total


def bend_text(case, expectation):
    outcome = expectation.bend_result
    lines = ["bend_status %08x" % outcome.status,
             "drop_bend %d" % drop_bend_total(case, expectation),
             "# BEND_STATUS read after the case ({in_use, 7'b0, refused}); DROP_BEND total, -1 unknown",
             "# register writes: slot index, cycle, address, data, outcome"]
    lines += ["write %d %d %04x %08x %s" % (write.index, write.cycle, write.address, write.data,
                                           result) for write, result in outcome.results]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 2:
        print("usage: run_model.py <case folder>", file=sys.stderr)
        return 2
    folder = sys.argv[1]
    started = time.time()
    try:
        case = read_case(folder)
        expectation = expect_case(case)
    except ModelError as error:
        print("run_model.py: %s: %s" % (folder, error), file=sys.stderr)
        return 1
    seconds = time.time() - started

    write_hex(os.path.join(folder, "expect_words.hex"),
              [word for frames in expectation.frames for frame in frames for word in frame], 12)
    write_hex(os.path.join(folder, "expect_flags.hex"), expectation.flags, 1)
    write_hex(os.path.join(folder, "expect_mask.hex"), expectation.masks, 2)
    with open(os.path.join(folder, "expect_latency.txt"), "w") as handle:
        handle.write("latency_ticks %d\n" % LATENCY_TICKS)
    with open(os.path.join(folder, "expect_release.txt"), "w") as handle:
        handle.write("# tx_cycle of a transmit release, flag of the frame whose header follows\n")
        handle.writelines("%d %d\n" % (cycle, release_outcome(cycle)) for cycle in range(TX_CYCLES))
    with open(os.path.join(folder, "expect_summary.txt"), "w") as handle:
        handle.write(summary_text(case, expectation, seconds))

    with open(os.path.join(folder, "expect_bend.txt"), "w") as handle:
        handle.write(bend_text(case, expectation))

    # Spy events and counter increments
    write_expectations(folder, case, expectation, expect_flags(case)[2])

    processed = [s for s in expectation.summaries if s is not None]
    print("%s: %d slots, %d candidates, %d records, %.2f s" % (
        folder, case.slots, sum(s.candidates for s in processed),
        sum(s.records for s in processed), seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
