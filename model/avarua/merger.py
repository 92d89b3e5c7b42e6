# ============================================================================
# merger.py : ranked records into the two output frames
# ============================================================================

from . import formats
from .geometry import RECORD_LIMIT

OUTPUT_LINKS = 2


def link_records(records_by_rank, link):
    """Records of one output link, rank 2i + link in record slot i."""
    return [formats.pack_record(records_by_rank[rank])
            for rank in range(link, min(len(records_by_rank), RECORD_LIMIT), OUTPUT_LINKS)]


def build_frames(slot_number, records_by_rank, candidates, drops, incomplete, crc_error,
                 drop_bend=0):
    """drops: (range, eta, capacity, list) counts before saturation."""
    records_total = min(candidates, RECORD_LIMIT)
    if len(records_by_rank) != records_total:
        raise ValueError("%d records for %d candidates" % (len(records_by_rank), candidates))
    counts = formats.pack_counts(max(candidates - RECORD_LIMIT, 0), *drops, records_total)
    return [formats.output_frame(slot_number, link, link_records(records_by_rank, link),
                                 counts, incomplete, crc_error, drop_bend=drop_bend)
            for link in range(OUTPUT_LINKS)]


def not_ready_frames(slot_number):
    return [formats.not_ready_frame(slot_number, link) for link in range(OUTPUT_LINKS)]
