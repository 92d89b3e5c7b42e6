# =============================================================================
# test_bend_filter.py : bend window, ring class, slot sample and bank rule
# =============================================================================

import pytest

import generate
from avarua import bend, formats, geometry
from avarua.bend import RegisterWrite
from avarua.engine import fill
from avarua.exchange import read_case, write_stimulus
from avarua.geometry import ModelError
from avarua.model import Case, bend_outcome, process_slot
from avarua.router import RoutedStub
from avarua.spy import COUNTER_NAMES, slot_increments

A = geometry.variant("A")
B = geometry.variant("B")
SLOT = 0x35
EMPTY = 1 << 10
NO_CLASS = (0x3FF,) * 8


def entry(lo, hi, empty=0):
    return (empty << 10) | (hi << 5) | lo


def sample_with(entries, boundaries=NO_CLASS, enable=1):
    """Sample whose table holds the given {address: entry}, full windows elsewhere."""
    table = [entry(0, 31)] * bend.TABLE_ENTRIES
    for address, value in entries.items():
        table[address] = value
    return bend.Sample(enable, 0, tuple(boundaries), tuple(table))


def columns_entered(v, window_entry, r_t=0, layer=3, bend_value=2):
    """Columns whose map gets the bit of one stub looked up at the given entry."""
    address = bend.table_address(layer, 0, bend_value)
    stub = RoutedStub(index=0, r_t=r_t, phi_s=0, layer=layer, bend=bend_value)
    acc = fill(v, [stub], sample_with({address: window_entry}))
    return [column for column in range(v.columns) if any(acc.maps[column])], acc.bend_drops


# -----------------------------------------------------------------------------
# Window rule
# -----------------------------------------------------------------------------

def test_window_inside_columns():
    assert columns_entered(A, entry(3, 5)) == ([3, 4, 5], 0)
    assert columns_entered(B, entry(0, 0)) == ([0], 0)


def test_empty_flag_wins_over_a_valid_range():
    assert columns_entered(A, entry(3, 5, empty=1)) == ([], 1)


def test_lo_above_hi_is_empty():
    assert columns_entered(A, entry(6, 5)) == ([], 1)


def test_lo_at_or_above_column_count_is_empty():
    assert columns_entered(A, entry(16, 20)) == ([], 1)
    assert columns_entered(B, entry(24, 31)) == ([], 1)
    assert columns_entered(B, entry(23, 31)) == ([23], 0)


def test_hi_clipped_to_last_column():
    assert columns_entered(A, entry(14, 31)) == ([14, 15], 0)
    assert columns_entered(A, entry(0, 31)) == (list(range(16)), 0)


def test_filter_off_enters_every_column():
    address = bend.table_address(3, 0, 2)
    stub = RoutedStub(index=0, r_t=0, phi_s=0, layer=3, bend=2)
    off = fill(A, [stub], sample_with({address: EMPTY}, enable=0))
    assert all(any(off.maps[column]) for column in range(16)) and off.bend_drops == 0


def test_configured_entry_of_layer_3():
    assert bend.configured_table(A)[0x60] == entry(4, 11)
    assert bend.configured_table(A)[0x62] == entry(10, 15)


def test_table_word_and_address():
    assert bend.decode_entry(A, 0x0A3) == (3, 5)
    assert bend.table_address(6, 1, -8) == 0xD8
    assert bend.table_address(2, 0, 7) == 0x47


def test_list_full_counted_in_window_columns_only():
    # 17 identical stubs at r_T = 0 hit row 32 of every column, so with the
    # window 3 to 5 two stubs overflow each of three lists (A holds 15).
    address = bend.table_address(3, 0, 2)
    stubs = [RoutedStub(index=n, r_t=0, phi_s=0, layer=3, bend=2) for n in range(17)]
    acc = fill(A, stubs, sample_with({address: entry(3, 5)}))
    assert acc.list_drops == 6
    assert [len(acc.lists[column][32]) for column in range(16)] == [0] * 3 + [15] * 3 + [0] * 10


# -----------------------------------------------------------------------------
# Ring class
# -----------------------------------------------------------------------------

def test_boundary_value_is_class_one():
    boundaries = list(NO_CLASS)
    boundaries[6] = 64
    sample = sample_with({bend.table_address(6, 0, 1): entry(0, 3),
                          bend.table_address(6, 1, 1): entry(10, 12)}, boundaries)
    assert bend.stub_window(B, sample, 63, 6, 1) == (0, 3)
    assert bend.stub_window(B, sample, 64, 6, 1) == (10, 12)
    assert bend.stub_window(B, sample, 65, 6, 1) == (10, 12)


def test_negative_boundary_is_signed():
    boundaries = list(NO_CLASS)
    boundaries[7] = 0x7F0       # -16, 57 cm
    assert bend.stub_class(-17, boundaries[7]) == 0
    assert bend.stub_class(-16, boundaries[7]) == 1
    assert bend.stub_class(800, 0x3FF) == 0


def test_configured_boundaries():
    assert bend.configured_boundaries(A) == [0x3FF] * 8
    assert bend.configured_boundaries(B) == [0x3FF] * 6 + [64, 160]


# -----------------------------------------------------------------------------
# Sample per slot
# -----------------------------------------------------------------------------

def samples(writes, slots=40, variant=A, enable=1):
    return bend.slot_samples(variant, slots, enable, writes)


def test_control_write_at_cycle_58_is_in_its_slot():
    outcome = samples([RegisterWrite(30, 58, bend.ADDRESS_CONTROL, 0x0)])
    assert [s.enable for s in outcome.samples[29:32]] == [1, 0, 0]


def test_control_write_at_cycle_59_waits_for_the_next_slot():
    outcome = samples([RegisterWrite(30, 59, bend.ADDRESS_CONTROL, 0x0)])
    assert [s.enable for s in outcome.samples[29:32]] == [1, 1, 0]


def test_bend_enable_of_the_case_holds_from_the_start():
    outcome = samples([], enable=0)
    assert {s.enable for s in outcome.samples} == {0}


def test_boundary_sample_follows_the_bank_select():
    writes = [RegisterWrite(2, 10, bend.ADDRESS_BOUNDARY + 8 + 6, 0x050),
              RegisterWrite(20, 59, bend.ADDRESS_CONTROL, 0x3)]
    outcome = samples(writes, variant=B)
    assert outcome.samples[20].boundaries[6] == 64
    assert outcome.samples[21].boundaries[6] == 0x050
    assert [s.bank for s in outcome.samples[20:22]] == [0, 1]


def test_process_slot_uses_the_sample():
    # One stub of layer 3 at r_T = 0 and z = 0 goes to engines 2 and 3. Its
    # line is flat, and bend 2 has the configured window 10 to 15, so each
    # engine finds six candidates at threshold 1.
    stub = formats.Stub(r=0, phi=0, z=0, layer=3, bend=2)
    frames = [formats.input_frame(SLOT, [formats.pack_stub(stub)] if link == 0 else [])
              for link in range(6)]
    configured = samples([]).samples[0]
    _, kept = process_slot("A", frames, [0] * 6, 1, 0x3F, 0x3F, SLOT, 0, configured)
    assert kept.drop_bend == 0 and kept.candidates == 12
    assert {record.column for record in kept.record_list} == set(range(10, 16))

    address = bend.table_address(3, 0, 2)
    _, dropped = process_slot("A", frames, [0] * 6, 1, 0x3F, 0x3F, SLOT, 0,
                              sample_with({address: EMPTY}))
    assert dropped.drop_bend == 2 and dropped.candidates == 0


# -----------------------------------------------------------------------------
# Bank rule
# -----------------------------------------------------------------------------

def table_write(index, cycle, bank, address, value):
    return RegisterWrite(index, cycle, bend.ADDRESS_TABLE, (bank << 24) | (address << 16) | value)


def results(outcome):
    return [result for _, result in outcome.results]


def test_write_into_the_selected_bank_is_refused():
    outcome = samples([table_write(5, 0, 0, 0x60, EMPTY),
                       RegisterWrite(12, 0, bend.ADDRESS_BOUNDARY + 3, 0x010)])
    assert results(outcome) == ["refused", "refused"]
    assert outcome.status == 0x001
    assert outcome.samples[-1] == bend.Sample(1, 0, (0x3FF,) * 8, tuple(bend.configured_table(A)))


def test_write_into_the_bank_in_use_is_refused():
    # The core is in reset from slot index 10 to 29, so the sample of slot 9
    # (bank 0) stays in use while bank 1 is selected.
    writes = [RegisterWrite(12, 0, bend.ADDRESS_CONTROL, 0x3),
              table_write(20, 0, 0, 0x60, EMPTY),
              table_write(28, 0, 1, 0x60, EMPTY)]
    outcome = bend.slot_samples(A, 40, 1, writes, held=set(range(10, 30)))
    assert results(outcome) == ["accepted", "refused", "refused"]
    assert [s.bank for s in outcome.samples[28:32]] == [0, 0, 1, 1]
    assert outcome.status == 0x101
    assert outcome.samples[31].table[0x60] == bend.configured_table(A)[0x60]


def test_write_into_the_free_bank_is_accepted_and_used_after_the_select():
    writes = [table_write(5, 10, 1, 0x60, EMPTY),
              RegisterWrite(12, 0, bend.ADDRESS_BOUNDARY + 8 + 6, 0x7F0),
              RegisterWrite(20, 58, bend.ADDRESS_CONTROL, 0x3)]
    outcome = samples(writes, variant=B)
    assert results(outcome) == ["accepted"] * 3
    assert outcome.samples[19].table[0x60] == bend.configured_table(B)[0x60]
    assert outcome.samples[20].table[0x60] == EMPTY
    assert outcome.samples[20].boundaries[6] == 0x7F0
    assert outcome.status == 0x100


def test_free_bank_write_during_a_core_reset_is_accepted():
    outcome = bend.slot_samples(A, 40, 1, [table_write(15, 0, 1, 0x10, entry(2, 4))],
                                held=set(range(10, 30)))
    assert results(outcome) == ["accepted"] and outcome.status == 0x000


def test_status_write_clears_refused():
    outcome = samples([table_write(5, 0, 0, 0x60, EMPTY),
                       RegisterWrite(12, 0, bend.ADDRESS_STATUS, 0x0)])
    assert outcome.status == 0x000


def test_table_write_lands_three_cycles_later():
    registers = bend.BendRegisters(A, 1)
    registers.write(table_write(3, 40, 1, 0x60, EMPTY))
    registers.land(3 * 63 + 42)
    assert registers.tables[1][0x60] != EMPTY
    registers.land(3 * 63 + 43)
    assert registers.tables[1][0x60] == EMPTY


def test_writes_closer_than_400_cycles_stop_the_model():
    with pytest.raises(ModelError):
        samples([RegisterWrite(5, 0, bend.ADDRESS_CONTROL, 1),
                 RegisterWrite(11, 21, bend.ADDRESS_CONTROL, 1)])
    samples([RegisterWrite(5, 0, bend.ADDRESS_CONTROL, 1),
             RegisterWrite(11, 22, bend.ADDRESS_CONTROL, 1)])


def test_write_to_another_register_stops_the_model():
    with pytest.raises(ModelError):
        samples([RegisterWrite(5, 0, 0x02, 4)])


# -----------------------------------------------------------------------------
# Bend count
# -----------------------------------------------------------------------------

def test_bend_count_saturates_at_255():
    # 204 stubs at r_T = -560, each spanning two engines of A and every
    # window empty: engines 1 to 4 take 63 each, engines 0 and 5 take 41
    # and 40, so 334 drops saturate to 255.
    z_of_pair = (-204, -102, 0, 102, 204)
    by_link = [[] for _ in range(6)]
    for number in range(204):
        stub = formats.Stub(r=-560, phi=0, z=z_of_pair[number % 5], layer=0, bend=0)
        by_link[number % 6].append(formats.pack_stub(stub))
    frames = [formats.input_frame(SLOT, words) for words in by_link]
    empty = bend.Sample(1, 0, NO_CLASS, (EMPTY,) * bend.TABLE_ENTRIES)
    output, summary = process_slot("A", frames, [0] * 6, 1, 0x3F, 0x3F, SLOT, 0, empty)
    assert summary.engine_stubs == [41, 63, 63, 63, 63, 40]
    assert summary.stats["bend_drops"] == 333
    assert summary.drop_bend == 255
    for words in output:
        assert formats.word_fields(words[34], formats.OUTPUT_TRAILER_FIELDS)["drop_bend"] == 255
        assert formats.frame_crc_ok(words)
    assert COUNTER_NAMES[-1] == ("DROP_BEND", 0x1D)
    assert slot_increments(summary)[-1] == 255


def test_engine_count_saturates_at_8_bits():
    acc = fill(A, [], None)
    acc.bend_drops = 300
    assert acc.drop_bend == 255


# -----------------------------------------------------------------------------
# Case files and events
# -----------------------------------------------------------------------------

def reset_case(writes, exact=True):
    events = [0] * 40
    events[10] = 0x1 | (int(exact) << 5) | (29 << 16)
    return Case(variant="A", slots=40, first_slot=0, threshold=5, engine_enable=0x3F,
                link_enable=0x3F, warmup=0, words=[], control=[], events=events,
                register_writes=writes)


def test_core_reset_holds_the_sample_of_a_case():
    writes = [RegisterWrite(15, 0, bend.ADDRESS_CONTROL, 0x3),
              table_write(22, 0, 0, 0x60, EMPTY)]
    outcome = bend_outcome(reset_case(writes))
    assert results(outcome) == ["accepted", "refused"]
    assert [s.bank for s in outcome.samples[29:31]] == [0, 1]


def test_control_write_at_a_reset_edge_stops_the_model():
    for index in (9, 10, 29, 30):
        with pytest.raises(ModelError):
            bend_outcome(reset_case([RegisterWrite(index, 30, bend.ADDRESS_CONTROL, 0x3)]))
    with pytest.raises(ModelError):
        bend_outcome(reset_case([RegisterWrite(15, 0, bend.ADDRESS_CONTROL, 0x3)], exact=False))


def test_register_writes_file(tmp_path):
    case, _ = generate.generate("single_track", "A", 1, 1, 4)
    case.register_writes = [table_write(1, 7, 1, 0x60, EMPTY)]
    write_stimulus(str(tmp_path), case)
    assert read_case(str(tmp_path)).register_writes == case.register_writes
    (tmp_path / "register_writes.txt").unlink()
    with pytest.raises(ModelError):
        read_case(str(tmp_path))


def test_track_bend_of_the_outer_layer():
    # 0.18 cm x 108 cm x 1.9056e-3 / 0.009 cm = 4.12 strips
    assert bend.track_bend(5, 800, 108.0, geometry.RHO_MAX) == 4
    assert bend.track_bend(5, 800, 108.0, -geometry.RHO_MAX, -0.4) == -5
    assert bend.track_bend(0, 0, 58.0, geometry.RHO_MAX) == bend.track_bend(0, -512, 24.0,
                                                                            geometry.RHO_MAX)
