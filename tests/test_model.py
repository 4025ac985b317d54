"""Reference model checks."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import vectors
from model.engine import SHARE_LIMIT, Engine, make_handle
from model.residue import (POLY, bank, bucket, residue_matrix, residue_serial,
                           single_coefficient_page, tag, zero_page)


def random_page(generator):
    return [generator.getrandbits(512) for _ in range(64)]


def value(bank_index, row, tag_value):
    return (tag_value << 11) | (row << 3) | bank_index


def engine(num_banks=8):
    model = Engine(num_banks)
    model.enable = True
    return model


HIT = value(5, 0x21, 0xABCDE)
HANDLE0 = make_handle(5, 0x21, 0)
HANDLE1 = make_handle(5, 0x21, 1)


# Residue

def test_serial_matches_matrix():
    generator = random.Random(7)
    for _ in range(8):
        page = random_page(generator)
        assert residue_serial(page) == residue_matrix(page)


def test_linearity():
    generator = random.Random(11)
    for _ in range(4):
        first = random_page(generator)
        second = random_page(generator)
        both = [a ^ b for a, b in zip(first, second)]
        assert residue_matrix(both) == residue_matrix(first) ^ residue_matrix(second)


def test_low_powers():
    for power in range(64):
        page = single_coefficient_page(63, power)
        assert residue_serial(page) == 1 << power
        assert residue_matrix(page) == 1 << power


def test_x64_is_polynomial():
    assert residue_matrix(single_coefficient_page(63, 64)) == POLY
    assert residue_serial(single_coefficient_page(63, 64)) == POLY


def test_crc64_ecma_check_value():
    # M(x) x^64 mod P of "123456789" is the published CRC-64/ECMA-182 check value.
    page = zero_page()
    page[63] = int.from_bytes(b"123456789", "big") << 64
    assert residue_serial(page) == 0x6C40DF5F0B497347
    assert residue_matrix(page) == 0x6C40DF5F0B497347


def test_fields():
    sample = 0xFFFF_FFF8_0000_0000 | (0x5A5A5A << 11) | (0xC3 << 3) | 0b110
    assert bank(sample, 8) == 6
    assert bank(sample, 4) == 2
    assert bucket(sample) == 0xC3
    assert tag(sample) == 0x5A5A5A


def test_vectors_file_current():
    text = (ROOT / "tests" / "cases" / "residue_vectors.txt").read_text()
    assert text == "\n".join(vectors.lines()) + "\n"


# Probe

def test_miss_inserts():
    model = engine()
    outcome = model.probe(0x100, 0x7000, HIT)
    assert (outcome.kind, outcome.handle) == ("insert", HANDLE0)
    entry = model.entry(HANDLE0)
    assert (entry.valid, entry.count, entry.tag, entry.frame) == (True, 1, 0xABCDE, 0x7000)
    assert model.completions == [(0x100, False)]
    assert model.counters["pages_inserted"] == 1


def test_present():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    outcome = model.probe(0x100, 0x7000, HIT)
    assert (outcome.kind, outcome.handle) == ("present", HANDLE0)
    assert model.entry(HANDLE0).count == 1
    assert model.counters["hits_unmerged"] == 1


def test_no_merge_hit():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    outcome = model.probe(0x200, 0x7100, HIT, written=True)
    assert outcome.kind == "no_merge"
    assert model.slots == [None] * 16
    assert model.counters["hits_unmerged"] == 1


def test_no_merge_miss_not_inserted():
    model = engine()
    assert model.probe(0x100, 0x7000, HIT, written=True).kind == "no_merge"
    assert model.dump() == ({}, {})
    assert model.counters["hits_unmerged"] == 0


def test_framing_error():
    model = engine()
    assert model.probe(0x100, 0x7000, HIT, framing_error=True).kind == "no_merge"
    assert model.counters["framing_errors"] == 1
    assert not model.entry(HANDLE0).valid


def test_disabled():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.enable = False
    assert model.probe(0x200, 0x7100, HIT).kind == "no_merge"
    assert model.probe(0x300, 0x7200, value(5, 0x22, 1)).kind == "no_merge"
    assert len(model.dump()[0]) == 1


def test_hit_allocates_lowest_slot_and_pins():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    first = model.probe(0x200, 0x7100, HIT)
    second = model.probe(0x300, 0x7200, HIT)
    assert (first.kind, first.slot, first.handle, first.candidate) == ("merge", 10, HANDLE0, 0x7000)
    assert (second.kind, second.slot) == ("merge", 11)
    assert model.pins(HANDLE0) == 2
    assert model.word(HANDLE0) >> 62 == 0b11


def test_busy():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.probe(0x200, 0x7100, HIT)
    model.probe(0x300, 0x7200, HIT)
    assert model.probe(0x400, 0x7300, HIT).kind == "busy"
    assert model.completions[-1] == (0x400, False)
    assert model.counters["hits_unmerged"] == 1


def test_saturated():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.entry(HANDLE0).count = SHARE_LIMIT - 1
    assert model.probe(0x200, 0x7100, HIT).kind == "merge"
    assert model.probe(0x300, 0x7200, HIT).kind == "saturated"
    assert model.counters["hits_unmerged"] == 1


def test_lowest_open_way():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.probe(0x200, 0x7100, value(5, 0x21, 0x1))
    model.entry(HANDLE1).tag = 0xABCDE
    model.entry(HANDLE0).count = SHARE_LIMIT
    outcome = model.probe(0x300, 0x7200, HIT)
    assert (outcome.kind, outcome.handle, outcome.candidate) == ("merge", HANDLE1, 0x7100)


def test_replacement():
    model = engine()
    model.probe(0x100, 0x7000, value(5, 0x21, 0x1))
    model.probe(0x200, 0x7100, value(5, 0x21, 0x2))
    model.entry(HANDLE0).count = 2
    outcome = model.probe(0x300, 0x7200, HIT)
    assert (outcome.kind, outcome.handle) == ("replace", HANDLE1)
    assert model.entry(HANDLE1).frame == 0x7200
    assert model.entry(HANDLE0).tag == 0x1


def test_pinned_not_replaced():
    model = engine()
    model.probe(0x100, 0x7000, value(5, 0x21, 0x1))
    model.probe(0x200, 0x7100, value(5, 0x21, 0x2))
    model.entry(HANDLE1).count = 2
    model.probe(0x300, 0x7200, value(5, 0x21, 0x1))
    assert model.probe(0x400, 0x7300, HIT).kind == "uninserted"
    assert model.entry(HANDLE0).frame == 0x7000
    assert model.counters["pages_inserted"] == 2


# Merge results

def test_merge_update():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    slot = model.probe(0x200, 0x7100, HIT).slot
    assert model.remap_done(slot) == (0x200, 0x7000, HANDLE0)
    assert model.entry(HANDLE0).count == 2
    assert model.pins(HANDLE0) == 0
    assert model.completions[-1] == (0x200, True)
    assert model.counters["pages_merged"] == 1


def test_mismatch():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    slot = model.probe(0x200, 0x7100, HIT).slot
    model.mismatch(slot)
    assert model.remap_done(slot) is None
    assert model.entry(HANDLE0).count == 1
    assert model.completions[-1] == (0x200, False)
    assert model.counters["verify_mismatch"] == 1


def test_written_aborts():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    page_slot = model.probe(0x200, 0x7100, HIT).slot
    frame_slot = model.probe(0x300, 0x7200, HIT).slot
    model.write(page=0x200, frame=0x9999)
    assert model.remap_done(page_slot) is None
    assert model.slots[frame_slot] is not None
    model.write(page=0x9999, frame=0x7000)
    assert model.remap_done(frame_slot) is None
    assert model.counters["merges_aborted"] == 2
    assert model.entry(HANDLE0).count == 1


def test_demoted_again_unchanged():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.remap_done(model.probe(0x200, 0x7100, HIT).slot)
    assert model.probe(0x100, 0x7000, HIT).kind == "present"
    assert model.probe(0x200, 0x7000, HIT).kind == "present"
    assert model.entry(HANDLE0).count == 2
    assert model.completions[-2:] == [(0x100, False), (0x200, False)]


def test_count_saturation():
    model = engine()
    model.probe(0, 0x7000, HIT)
    for page in range(1, SHARE_LIMIT):
        model.remap_done(model.probe(page, 0x8000 + page, HIT).slot)
    assert model.entry(HANDLE0).count == SHARE_LIMIT
    assert model.probe(0x5000, 0x9000, HIT).kind == "saturated"


def test_saturated_count_released():
    model = engine()
    model.probe(0, 0x7000, HIT)
    for page in range(1, SHARE_LIMIT):
        model.remap_done(model.probe(page, 0x8000 + page, HIT).slot)

    # One sharer leaves
    assert model.write_break(HANDLE0, 0x7000) == "applied"
    assert model.entry(HANDLE0).count == SHARE_LIMIT - 1
    outcome = model.probe(0x5000, 0x9000, HIT)
    assert outcome.kind == "merge"
    model.remap_done(outcome.slot)
    assert model.entry(HANDLE0).count == SHARE_LIMIT

    # Every sharer leaves
    for _ in range(SHARE_LIMIT - 1):
        assert model.write_break(HANDLE0, 0x7000) == "applied"
    assert (model.entry(HANDLE0).valid, model.entry(HANDLE0).count) == (True, 1)
    assert model.counters["breaks_applied"] == SHARE_LIMIT
    model.flush()
    assert not model.entry(HANDLE0).valid
    assert model.probe(0x6000, 0xA000, HIT).kind == "insert"


# Write-break

def test_break_applied():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.remap_done(model.probe(0x200, 0x7100, HIT).slot)
    assert model.write_break(HANDLE0, 0x7000) == "applied"
    assert model.entry(HANDLE0).count == 1
    assert model.counters["breaks_applied"] == 1


def test_break_wrong_frame_dropped():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    assert model.write_break(HANDLE0, 0x7001) == "dropped"
    assert model.write_break(HANDLE1, 0x7000) == "dropped"
    assert model.entry(HANDLE0).count == 1
    assert model.counters["breaks_dropped"] == 2


def test_break_bank_absent_dropped():
    model = engine(4)
    model.probe(0x100, 0x7000, value(1, 0x21, 0xABCDE))
    assert model.write_break(make_handle(5, 0x21, 0), 0x7000) == "dropped"
    assert model.entry(make_handle(1, 0x21, 0)).count == 1
    assert model.counters["breaks_dropped"] == 1


def test_break_to_zero_invalidates_and_aborts():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    slot = model.probe(0x200, 0x7100, HIT).slot
    assert model.write_break(HANDLE0, 0x7000) == "applied"
    assert not model.entry(HANDLE0).valid
    assert model.remap_done(slot) is None
    assert model.completions[-1] == (0x200, False)
    assert model.counters["merges_aborted"] == 1


def test_break_after_replacement_dropped():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.probe(0x200, 0x7100, value(5, 0x21, 0x2))
    model.remap_done(model.probe(0x300, 0x7200, value(5, 0x21, 0x2)).slot)
    assert model.write_break(HANDLE1, 0x7100) == "applied"
    assert model.probe(0x400, 0x7300, value(5, 0x21, 0x3)).kind == "replace"
    assert model.entry(HANDLE0).frame == 0x7300
    assert model.write_break(HANDLE0, 0x7000) == "dropped"
    assert (model.entry(HANDLE0).valid, model.entry(HANDLE0).count) == (True, 1)


# Flush, enable, reset

def test_flush():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.remap_done(model.probe(0x200, 0x7100, HIT).slot)
    model.probe(0x300, 0x7300, value(2, 0x40, 0x5))
    slot = model.probe(0x400, 0x7400, value(2, 0x40, 0x5)).slot
    model.flush()
    assert model.remap_done(slot) is None
    assert (model.entry(HANDLE0).valid, model.entry(HANDLE0).count) == (True, 2)
    assert not model.entry(make_handle(2, 0x40, 0)).valid
    assert model.completions[-1] == (0x400, False)
    assert model.counters["merges_aborted"] == 1


def test_reset_clears():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.probe(0x200, 0x7100, HIT)
    model.reset()
    assert model.dump() == ({}, {})
    assert set(model.counters.values()) == {0}
    assert model.enable


def test_cfg_reset_disables():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    model.cfg_reset()
    assert model.probe(0x200, 0x7100, HIT).kind == "no_merge"
    assert model.entry(HANDLE0).count == 1


def test_entry_word():
    model = engine()
    model.probe(0x100, 0x7000, HIT)
    assert model.word(HANDLE0) == (1 << 63) | (1 << 52) | (0xABCDE << 28) | 0x7000
    assert model.word(HANDLE1) == 0
