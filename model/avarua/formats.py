# ============================================================================
# formats.py : link words, records, output frames and CRC-16
# ============================================================================

from dataclasses import dataclass, field

SYNC          = 0xBC
IDLE          = 0xAAAA_AAAA_AAAA
TRAILER_TAG   = 0xE1
FRAME_WORDS   = 36
MAX_STUBS     = 34
UNUSED_INDEX  = 255
WORD_MASK     = (1 << 48) - 1

CRC_POLY      = 0x1021
CRC_INIT      = 0xFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bits_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# ----------------------------------------------------------------------------
# CRC-16
# ----------------------------------------------------------------------------

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


_CRC_TABLE = _crc_table()


def crc16_bytes(data, crc=CRC_INIT):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ _CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def crc16_chunks(chunks, crc=CRC_INIT):
    """CRC over (value, width) chunks, most significant bit first."""
    for value, width in chunks:
        if width % 8:
            raise ValueError("CRC chunk width %d is not whole bytes" % width)
        crc = crc16_bytes(unsigned(value, width).to_bytes(width // 8, "big"), crc)
    return crc


def crc16_words(words, trailer):
    """CRC of a frame: whole 48-bit words, then trailer bits [47:16]."""
    chunks = [(word, 48) for word in words]
    chunks.append((trailer >> 16, 32))
    return crc16_chunks(chunks)


# ----------------------------------------------------------------------------
# Header (input and output)
# ----------------------------------------------------------------------------

def pack_header(info):
    return ((SYNC << 40) | (bits_of(info, 15, 12) << 36)
            | (SYNC << 28) | (bits_of(info, 11, 8) << 24)
            | (SYNC << 16) | (bits_of(info, 7, 4) << 12)
            | (SYNC << 4) | bits_of(info, 3, 0))


def is_header(word):
    return (bits_of(word, 47, 40) == SYNC and bits_of(word, 35, 28) == SYNC
            and bits_of(word, 23, 16) == SYNC and bits_of(word, 11, 4) == SYNC)


def header_info(word):
    return ((bits_of(word, 39, 36) << 12) | (bits_of(word, 27, 24) << 8)
            | (bits_of(word, 15, 12) << 4) | bits_of(word, 3, 0))


def input_info(slot_number, stub_count):
    return (unsigned(slot_number, 8) << 8) | (unsigned(stub_count, 6) << 2)


def output_info(slot_number, records, not_ready, link):
    return ((unsigned(slot_number, 8) << 8) | (unsigned(records, 5) << 3)
            | (int(bool(not_ready)) << 2) | (unsigned(link, 1) << 1))


# ----------------------------------------------------------------------------
# Input stub and trailer
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Stub:
    r: int
    phi: int
    z: int
    layer: int
    bend: int = 0
    ps: int = 0


def pack_stub(stub):
    return ((unsigned(stub.r, 12) << 36) | (unsigned(stub.phi, 16) << 20)
            | (unsigned(stub.z, 12) << 8) | (unsigned(stub.layer, 3) << 5)
            | (unsigned(stub.bend, 4) << 1) | unsigned(stub.ps, 1))


def unpack_stub(word):
    return Stub(r=signed(word >> 36, 12), phi=signed(word >> 20, 16),
                z=signed(word >> 8, 12), layer=bits_of(word, 7, 5),
                bend=signed(word >> 1, 4), ps=word & 1)


def pack_trailer(stub_count, crc):
    return (TRAILER_TAG << 40) | (unsigned(stub_count, 8) << 32) | unsigned(crc, 16)


def trailer_crc_field(word):
    return word & 0xFFFF


def input_frame(slot_number, stub_words, corrupt_crc=False, count_field=None):
    """One sender frame of 36 words.

    count_field overrides the header count (a value above 34 makes a
    type 5 header). With corrupt_crc the trailer CRC is inverted.
    """
    count = len(stub_words) if count_field is None else count_field
    if len(stub_words) > MAX_STUBS:
        raise ValueError("frame holds %d stubs, at most %d" % (len(stub_words), MAX_STUBS))
    header = pack_header(input_info(slot_number, count))
    body = [header] + list(stub_words)
    trailer = pack_trailer(count, 0)
    crc = crc16_words(body, trailer)
    if corrupt_crc:
        crc ^= 0xFFFF
    words = body + [pack_trailer(count, crc)]
    words += [IDLE] * (FRAME_WORDS - len(words))
    return words


def idle_frame():
    return [IDLE] * FRAME_WORDS


# ----------------------------------------------------------------------------
# Candidate record
# ----------------------------------------------------------------------------

@dataclass
class Record:
    engine: int
    column: int
    row: int
    layer_map: int
    count: int
    trunc: int
    indices: list = field(default_factory=list)


def pack_record(record):
    value = ((unsigned(record.engine, 3) << 93) | (unsigned(record.column, 5) << 88)
             | (unsigned(record.row, 6) << 82) | (unsigned(record.layer_map, 8) << 74)
             | (unsigned(record.count, 4) << 70) | (int(bool(record.trunc)) << 69))
    indices = list(record.indices) + [UNUSED_INDEX] * (8 - len(record.indices))
    for position, index in enumerate(indices):
        value |= unsigned(index, 8) << (56 - 8 * position)
    return value >> 48, value & WORD_MASK


def unpack_record(high, low):
    value = (high << 48) | low
    count = bits_of(value, 73, 70)
    indices = [bits_of(value, 63 - 8 * j, 56 - 8 * j) for j in range(8)]
    return Record(engine=bits_of(value, 95, 93), column=bits_of(value, 92, 88),
                  row=bits_of(value, 87, 82), layer_map=bits_of(value, 81, 74),
                  count=count, trunc=bits_of(value, 69, 69), indices=indices)


# ----------------------------------------------------------------------------
# Output counts word and trailer
# ----------------------------------------------------------------------------

COUNT_FIELDS = (
    # name            high  low
    ("overflow",       47,  38),
    ("drop_range",     37,  30),
    ("drop_eta",       29,  22),
    ("drop_capacity",  21,  14),
    ("drop_list",      13,   6),
    ("records_total",   5,   0),
)

OUTPUT_TRAILER_FIELDS = (
    ("tag",            47,  40),
    ("incomplete",     39,  34),
    ("crc_error",      33,  28),
    ("not_ready",      27,  27),
    ("drop_bend",      26,  19),
    ("zero",           18,  16),
    ("crc",            15,   0),
)

RECORD_HIGH_FIELDS = (
    ("engine",         47,  45),
    ("column",         44,  40),
    ("row",            39,  34),
    ("map",            33,  26),
    ("count",          25,  22),
    ("trunc",          21,  21),
    ("zero",           20,  16),
    ("index0",         15,   8),
    ("index1",          7,   0),
)

RECORD_LOW_FIELDS = tuple(("index%d" % (j + 2), 47 - 8 * j, 40 - 8 * j) for j in range(6))


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


def pack_counts(overflow, drop_range, drop_eta, drop_capacity, drop_list, records_total):
    values = (saturate(overflow, 10), saturate(drop_range, 8), saturate(drop_eta, 8),
              saturate(drop_capacity, 8), saturate(drop_list, 8), saturate(records_total, 6))
    word = 0
    for (_, high, low), value in zip(COUNT_FIELDS, values):
        word |= value << low
    return word


def pack_output_trailer(incomplete, crc_error, not_ready, crc, drop_bend=0):
    return ((TRAILER_TAG << 40) | (unsigned(incomplete, 6) << 34)
            | (unsigned(crc_error, 6) << 28) | (int(bool(not_ready)) << 27)
            | (saturate(drop_bend, 8) << 19) | unsigned(crc, 16))


def header_fields(word):
    """Output header fields, with the info nibbles gathered back into place."""
    info = header_info(word)
    sync_ok = is_header(word)
    return {"sync": SYNC if sync_ok else -1, "slot": info >> 8,
            "records": bits_of(info, 7, 3), "not_ready": bits_of(info, 2, 2),
            "link": bits_of(info, 1, 1), "zero": bits_of(info, 0, 0)}


def word_fields(word, table):
    return {name: bits_of(word, high, low) for name, high, low in table}


# ----------------------------------------------------------------------------
# Output frame
# ----------------------------------------------------------------------------

def output_frame(slot_number, link, records, counts_word, incomplete, crc_error,
                 not_ready=False, trailer_not_ready=None, drop_bend=0):
    """records: the (high, low) word pairs of this link, at most 16."""
    if len(records) > 16:
        raise ValueError("link %d holds %d records" % (link, len(records)))
    if trailer_not_ready is None:
        trailer_not_ready = not_ready
    words = [pack_header(output_info(slot_number, len(records), not_ready, link))]
    for high, low in records:
        words += [high, low]
    words += [IDLE] * (33 - len(words))
    words.append(counts_word)
    trailer = pack_output_trailer(incomplete, crc_error, trailer_not_ready, 0, drop_bend)
    crc = crc16_words(words, trailer)
    words.append(pack_output_trailer(incomplete, crc_error, trailer_not_ready, crc, drop_bend))
    words.append(IDLE)
    return words


def not_ready_frame(slot_number, link):
    return output_frame(slot_number, link, [], 0, 0x3F, 0, not_ready=True)


def frame_crc_ok(words):
    return crc16_words(words[:34], words[34]) == trailer_crc_field(words[34])
