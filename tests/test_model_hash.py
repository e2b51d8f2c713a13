# ============================================================================
# test_model_hash.py  Page hash, set index and record fields
# ============================================================================

import random

from model import (
    MASKS, bank_of, hash_bits, hash_page, is_sampled, pack_record, row_of,
    set_index, unpack_record,
)

# Masks as printed in the specification, kept apart from the model's copy
SPEC_MASKS = (
    0x176a838bb89, 0x766db4055c9, 0xbcd4b083882, 0x214491e56fc, 0x2ddf4b4c539,
    0x57cc304de1c, 0xee29f1cb787, 0x90946ccf7cd, 0x94f0be2e629, 0xbae0f64f94c,
    0xd10bbe1af86, 0x6a768e9d42f, 0xf48c7c56b3d, 0x441817ef3f4, 0x8adbd92a3cb,
    0xdb5da9a5e99, 0x64bfe255e98, 0x8e1b625f829, 0xd76071f4aab, 0x9ddde3128ca,
    0xaa127249af7, 0xecbc9032c6f, 0x5662b539fdd, 0xe236b5a7563, 0xf0b7b689b16,
    0x9bf4c9e0841,
)


def parity_hash(page):
    return sum((bin(page & mask).count("1") & 1) << bit for bit, mask in enumerate(SPEC_MASKS))


def rank_gf2(vectors):
    rows = [vector for vector in vectors if vector]
    rank = 0
    while rows:
        pivot = max(rows)
        top = pivot.bit_length() - 1
        rows = [row ^ pivot if row >> top & 1 else row for row in rows if row != pivot]
        rows = [row for row in rows if row]
        rank += 1
    return rank


# ----------------------------------------------------------------------------
# Hand vectors
# ----------------------------------------------------------------------------

def test_page_one_takes_bit_zero_of_each_mask():
    # Bit 0 of masks 0 to 25, from their last hex digits: 110010 111001101101 10111101
    assert hash_page(1) == (0x13, 0xB67, 0xBD)


def test_page_bit_43_takes_top_bit_of_each_mask():
    assert hash_page(1 << 43) == (0x04, 0xB5F, 0xEF)


def test_two_bit_page_is_the_sum_of_its_bits():
    assert hash_page((1 << 43) | 1) == (0x17, 0x038, 0x52)


def test_single_bit_pages_give_mask_columns():
    for position in range(44):
        expected = sum(((mask >> position) & 1) << bit for bit, mask in enumerate(SPEC_MASKS))
        assert hash_bits(1 << position) == expected


def test_model_masks_match_specification():
    assert tuple(MASKS) == SPEC_MASKS


def test_random_pages_match_parity_definition():
    generator = random.Random(7)
    for _ in range(2000):
        page = generator.getrandbits(44)
        assert hash_bits(page) == parity_hash(page)


def test_address_bits_above_page_are_ignored():
    assert hash_bits((1 << 44) | 5) == hash_bits(5)


# ----------------------------------------------------------------------------
# Empty tag code
# ----------------------------------------------------------------------------

def test_computed_fff_tag_becomes_ffe():
    page = 0x130
    raw = parity_hash(page)
    assert (raw >> 6) & 0xFFF == 0xFFF
    h, tag, u = hash_page(page)
    assert (h, tag, u) == (raw & 0x3F, 0xFFE, raw >> 18)


def test_computed_ffe_tag_stays():
    page = 0x2A70
    assert (parity_hash(page) >> 6) & 0xFFF == 0xFFE
    assert hash_page(page)[1] == 0xFFE


def test_hash_never_gives_empty_code():
    for page in range(1 << 16):
        assert hash_page(page)[1] != 0xFFF


# ----------------------------------------------------------------------------
# Independence
# ----------------------------------------------------------------------------

def test_single_bit_outputs_have_full_rank():
    assert rank_gf2([hash_bits(1 << position) for position in range(44)]) == 26


def test_every_output_bit_is_balanced():
    generator = random.Random(3)
    samples = 4096
    ones = [0] * 26
    for _ in range(samples):
        bits = hash_bits(generator.getrandbits(44))
        for bit in range(26):
            ones[bit] += bits >> bit & 1
    assert all(abs(count - samples / 2) < 0.06 * samples for count in ones)


# ----------------------------------------------------------------------------
# Set index, bank, sampling and records
# ----------------------------------------------------------------------------

def test_set_index_bank_and_row():
    index = set_index(0b1110, 0x2B)
    assert index == 0xAB
    assert bank_of(index) == 1
    assert row_of(index) == 0x55


def test_sample_select_masks_low_bits():
    assert is_sampled(0xFF, 0)
    assert is_sampled(0xF8, 3)
    assert not is_sampled(0xF4, 3)
    assert is_sampled(0x80, 7)
    assert not is_sampled(0x40, 7)


def test_record_fields():
    record = pack_record(1, 0, 0xA, (0x123 << 6) | 0x3F)
    assert record >> 55 == 1
    assert (record >> 50) & 0xF == 0xA
    assert unpack_record(record) == (1, 0, 0xA, (0x123 << 6) | 0x3F)
