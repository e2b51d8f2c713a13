# ============================================================================
# hash.py  Page hash, set index and sample select
# ============================================================================

# H3 masks of output bits 0 to 25, as in the specification's hash table
MASKS = (
    0x176a838bb89, 0x766db4055c9, 0xbcd4b083882, 0x214491e56fc,
    0x2ddf4b4c539, 0x57cc304de1c, 0xee29f1cb787, 0x90946ccf7cd,
    0x94f0be2e629, 0xbae0f64f94c, 0xd10bbe1af86, 0x6a768e9d42f,
    0xf48c7c56b3d, 0x441817ef3f4, 0x8adbd92a3cb, 0xdb5da9a5e99,
    0x64bfe255e98, 0x8e1b625f829, 0xd76071f4aab, 0x9ddde3128ca,
    0xaa127249af7, 0xecbc9032c6f, 0x5662b539fdd, 0xe236b5a7563,
    0xf0b7b689b16, 0x9bf4c9e0841,
)

PAGE_BITS   = 44
EMPTY_TAG   = 0xFFF
REPLACE_TAG = 0xFFE


# Byte tables
def _byte_tables():
    tables = []
    for byte in range((PAGE_BITS + 7) // 8):
        table = []
        for value in range(256):
            page = value << (8 * byte)
            bits = 0
            for index, mask in enumerate(MASKS):
                bits |= ((page & mask).bit_count() & 1) << index
            table.append(bits)
        tables.append(table)
    return tables


_TABLES = _byte_tables()


def hash_bits(page):
    """Return the 26 raw H3 output bits of a 44-bit page address."""
    page &= (1 << PAGE_BITS) - 1
    bits = 0
    for table in _TABLES:
        bits ^= table[page & 0xFF]
        page >>= 8
    return bits


def hash_page(page):
    """Return (h, tag, u) of a page address.

    h is 6 bits, tag 12 bits and u 8 bits. A computed tag of 0xFFF is
    returned as 0xFFE, because 0xFFF marks an empty way.
    """
    bits = hash_bits(page)
    h = bits & 0x3F
    tag = (bits >> 6) & 0xFFF
    if tag == EMPTY_TAG:
        tag = REPLACE_TAG
    u = bits >> 18
    return h, tag, u


def set_index(device, h):
    """Set index {device[1:0], h[5:0]}."""
    return ((device & 3) << 6) | (h & 0x3F)


def bank_of(index):
    return index & 1


def row_of(index):
    return index >> 1


def is_sampled(u, sample_shift):
    return (u & ((1 << sample_shift) - 1)) == 0
