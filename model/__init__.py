# ============================================================================
# __init__.py  Reference model of the tier partitioner
# ============================================================================

from .allocator import (
    Allocator, Epoch, allocate, curve_points, curve_words, decay, histogram,
    lower_hull, miss_curve, quota_words, segment_gain,
)
from .config import Config, ConfigSchedule
from .hash import MASKS, bank_of, hash_bits, hash_page, is_sampled, row_of, set_index
from .partitioner import FIRST_RECORD_EDGE, Partitioner
from .record import annotate, annotated_lane, pack_port, pack_record, page_of, unpack_port, unpack_record
from .slice import DROPPED, FIRST_LOOKUP, MISS, NOT_SAMPLED, Event, Slice, TagSet
