# ============================================================================
# engine.py : HT accumulator, bin lists, sweep and walker
# ============================================================================

from dataclasses import dataclass

from .bend import stub_window
from .formats import Record, saturate
from .geometry import (ROWS, LIST_DEPTH, RECORD_LIMIT, RECORD_INDICES, WALKER_END,
                       ModelError, column_rows, touched_rows, list_write)


@dataclass
class Accumulator:
    maps: list                  # [column][row] layer map
    lists: list                 # [column][row] list of (second, index)
    list_drops: int = 0
    second_writes: int = 0
    row_zero_wraps: int = 0
    full_lists: int = 0
    bend_drops: int = 0

    @property
    def drop_bend(self):
        return saturate(self.bend_drops, 8)


@dataclass
class WalkStats:
    refused_reads: int = 0
    dropped_entries: int = 0
    last_cycle: int = 0


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def fill(v, stubs, bend_sample=None):
    """Accumulate the stubs of one engine, in router order.

    bend_sample: the slot's bend filter sample, None for the filter off.
    """
    acc = Accumulator(maps=[[0] * ROWS for _ in range(v.columns)],
                      lists=[[[] for _ in range(ROWS)] for _ in range(v.columns)])
    for stub in stubs:
        layer_bit = 1 << stub.layer
        window = stub_window(v, bend_sample, stub.r_t, stub.layer, stub.bend)
        if window is None:
            acc.bend_drops += 1
        for column in range(v.columns):
            lo, hi = column_rows(v, stub.r_t, stub.phi_s, column)
            if window is None or not window[0] <= column <= window[1]:
                continue
            for row in touched_rows(lo, hi):
                acc.maps[column][row] |= layer_bit

            target = list_write(lo, hi)
            if target is None:
                continue
            row, second = target
            if lo == -1:
                acc.row_zero_wraps += 1
            entries = acc.lists[column][row]
            if len(entries) >= v.list_depth:
                acc.list_drops += 1
                continue
            entries.append((second, stub.index))
            if second:
                acc.second_writes += 1
            if len(entries) == v.list_depth:
                acc.full_lists += 1
    return acc


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

def effective_threshold(threshold):
    return max(threshold, 1)


def sweep(v, acc, threshold, enabled):
    """Candidate bins of one engine in (column, row) order."""
    if not enabled:
        return []
    limit = effective_threshold(threshold)
    return [(column, row) for column in range(v.columns) for row in range(ROWS)
            if bin(acc.maps[column][row]).count("1") >= limit]


# ----------------------------------------------------------------------------
# Walker
# ----------------------------------------------------------------------------

def read_deadline(rank, rest):
    return min(11 + (7 * (rank // 2)) // 2, WALKER_END - rest)


def walk(engine, ranked, maps, lists, stats=None, depth=LIST_DEPTH):
    """Records of one engine.

    ranked: (rank, column, row) of the engine's candidates of rank below 32,
    in (column, row) order. Returns (rank, Record) in the same order.
    """
    if stats is None:
        stats = WalkStats()
    records = []
    cycle = 0

    for position, (rank, column, row) in enumerate(ranked):
        rest = len(ranked) - position - 1
        deadline = read_deadline(rank, rest)

        # fetch
        if cycle >= WALKER_END:
            raise ModelError("engine %d fetch of rank %d at walker cycle %d" % (engine, rank, cycle))
        cycle += 1
        upper = lists[column][row]
        lower = lists[column][row - 1] if row > 0 else []
        trunc = len(upper) == depth or len(lower) == depth
        collected = []
        stopped = False
        unread = 0

        # list reads, two entries a read
        for entries, flagged_only in ((upper, False), (lower, True)):
            for first in range(0, len(entries), 2):
                if len(collected) == RECORD_INDICES or cycle >= deadline:
                    if cycle >= deadline and len(collected) < RECORD_INDICES:
                        stats.refused_reads += 1
                    stopped = True
                    unread = len(entries) - first
                    break
                cycle += 1
                for second, index in entries[first:first + 2]:
                    if flagged_only and not second:
                        continue
                    if len(collected) < RECORD_INDICES:
                        collected.append(index)
                    else:
                        trunc = True
                        stats.dropped_entries += 1
            if stopped:
                if entries is upper:
                    unread += len(lower)
                break

        if stopped and unread:
            trunc = True
        records.append((rank, Record(engine=engine, column=column, row=row,
                                     layer_map=maps[column][row], count=len(collected),
                                     trunc=int(trunc), indices=collected)))
    stats.last_cycle = max(stats.last_cycle, cycle)
    return records


def engine_candidates_ranked(candidates, rank_offset):
    """Attach global ranks and keep those below the record limit."""
    return [(rank_offset + position, column, row)
            for position, (column, row) in enumerate(candidates)
            if rank_offset + position < RECORD_LIMIT]
