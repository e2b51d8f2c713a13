# ============================================================================
# record.py  Record fields and annotated records
# ============================================================================

RECORD_BITS    = 56
ANNOTATED_BITS = 61


def pack_record(valid, write, device, line_addr):
    """Return a 56-bit record {valid, write, device[3:0], line_addr[49:0]}."""
    return ((valid & 1) << 55) | ((write & 1) << 54) | ((device & 0xF) << 50) | (line_addr & ((1 << 50) - 1))


def unpack_record(record):
    """Return (valid, write, device, line_addr) of a 56-bit record."""
    return (record >> 55) & 1, (record >> 54) & 1, (record >> 50) & 0xF, record & ((1 << 50) - 1)


def page_of(line_addr):
    """Page address line_addr[49:6]."""
    return line_addr >> 6


def pack_port(lane0, lane1):
    """Return the 112-bit port word with lane 0 in bits 55:0."""
    return (lane0 & ((1 << RECORD_BITS) - 1)) | ((lane1 & ((1 << RECORD_BITS) - 1)) << RECORD_BITS)


def unpack_port(word):
    """Return (lane0, lane1) records of a 112-bit port word."""
    mask = (1 << RECORD_BITS) - 1
    return word & mask, (word >> RECORD_BITS) & mask


def annotate(record, klass):
    """Return the 61-bit annotated record {class[4:0], record[55:0]}."""
    return ((klass & 0x1F) << RECORD_BITS) | (record & ((1 << RECORD_BITS) - 1))


def annotated_lane(rec_out, lane):
    """Return lane 0 or 1 of a 122-bit rec_out word."""
    return (rec_out >> (ANNOTATED_BITS * lane)) & ((1 << ANNOTATED_BITS) - 1)
