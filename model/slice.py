# ============================================================================
# slice.py  Tag slice with shadow tags and bank arbitration
# ============================================================================

from collections import namedtuple

from .hash import EMPTY_TAG, bank_of, hash_page, is_sampled, set_index
from .record import page_of, unpack_record

MISS          = 16
DROPPED       = 30
NOT_SAMPLED   = 31
FIRST_LOOKUP  = 136
COUNT_MAX     = (1 << 32) - 1

Event = namedtuple("Event", "edge lane write device position")
Event.__doc__ = """Served lookup on its counter lane.

edge is the edge at which the event takes the lane's read port (n+9 for a
record sampled at n), lane is 2p+l, device is the local device and position
the class (0 to WAYS-1, or 16 for a miss).
"""


class TagSet:
    """One shadow-tag set of WAYS ways, each a tag and a recency."""

    __slots__ = ("tags", "recency")

    def __init__(self, ways):
        self.tags = [EMPTY_TAG] * ways
        self.recency = list(range(ways))

    def lookup(self, tag):
        """Apply one lookup and return its class (hit position or 16)."""
        if tag == EMPTY_TAG:
            raise ValueError("the empty tag code is never looked up")
        tags = self.tags
        recency = self.recency
        ways = len(tags)

        # Hit
        if tag in tags:
            way = tags.index(tag)
            position = recency[way]
            for index in range(ways):
                if recency[index] < position:
                    recency[index] += 1
            recency[way] = 0
            return position

        # Miss
        way = recency.index(ways - 1)
        for index in range(ways):
            recency[index] += 1
        tags[way] = tag
        recency[way] = 0
        return MISS

    def row(self):
        """Return the 256-bit bank row: way i in bits 16i+15:16i."""
        word = 0
        for way, (tag, recency) in enumerate(zip(self.tags, self.recency)):
            word |= ((tag << 4) | recency) << (16 * way)
        return word


class Slice:
    """Tag slice of one port: 256 sets in two banks and its status counts."""

    def __init__(self, port, ways):
        self.port = port
        self.ways = ways
        self.sets = [TagSet(ways) for _ in range(256)]
        self.drop_count = 0
        self.bind_error_count = 0
        self.lookup_count = 0

    def step(self, edge, records, sample_shift):
        """Classify the two records sampled at rec_in at edge.

        records is (lane0, lane1) as 56-bit ints. Returns (classes, events):
        classes holds None for a record with valid low, and events holds an
        Event for each served lookup.
        """
        candidates = [None, None]
        classes = [None, None]

        # Decode and binding check
        for lane in (0, 1):
            valid, write, device, line_addr = unpack_record(records[lane])
            if not valid:
                continue
            classes[lane] = NOT_SAMPLED
            if device >> 2 != self.port:
                self.bind_error_count = min(self.bind_error_count + 1, COUNT_MAX)
                continue
            if edge < FIRST_LOOKUP:
                continue
            h, tag, u = hash_page(page_of(line_addr))
            if not is_sampled(u, sample_shift):
                continue
            candidates[lane] = (set_index(device, h), tag, write, device & 3)

        # Bank arbitration
        lane0, lane1 = candidates
        if lane0 is not None and lane1 is not None and bank_of(lane0[0]) == bank_of(lane1[0]):
            candidates[1] = None
            classes[1] = DROPPED
            self.drop_count = min(self.drop_count + 1, COUNT_MAX)

        # Order update and events
        events = []
        for lane in (0, 1):
            candidate = candidates[lane]
            if candidate is None:
                continue
            index, tag, write, device = candidate
            position = self.sets[index].lookup(tag)
            classes[lane] = position
            self.lookup_count += 1
            events.append(Event(edge + 9, 2 * self.port + lane, write, device, position))
        return classes, events
