# ============================================================================
# partitioner.py  Whole-block model driven edge by edge
# ============================================================================

from .allocator import SCAN_CYCLES, Allocator
from .config import Config, ConfigSchedule
from .record import unpack_port
from .slice import Slice

FIRST_RECORD_EDGE = 2
PORTS             = 4
INFO_ID           = 0x5450


class Partitioner:
    """Four tag slices and the allocator, stepped at edges of clk.

    Edges count from R = 0, the first edge at which the top's rst_n
    synchronizer samples rst_n high. A record's edge is the edge n at which
    rec_in samples it. Records before edge 2 are ignored, because the input
    stations are still in reset. After an rst_n pulse a new Partitioner
    stands for the block, with edge 0 at the new R.

    ways is the WAYS of the build (12 to 16) and config the register values
    from edge 0 (the reset defaults when None). accept_latency is passed to
    the Allocator: 272 (the default) takes every epoch's last quota word as
    accepted at S+272, None leaves every epoch running until accept_quotas()
    is called, and any other integer L takes it as accepted at S+L.
    """

    def __init__(self, ways=16, config=None, accept_latency=SCAN_CYCLES):
        if not 12 <= ways <= 16:
            raise ValueError("WAYS must lie in 12 to 16")
        self.ways = ways
        self.schedule = ConfigSchedule(config if config is not None else Config())
        self.slices = [Slice(port, ways) for port in range(PORTS)]
        self.allocator = Allocator(ways, self.schedule, accept_latency)
        self.events = []
        self.edge = -1

    # ------------------------------------------------------------------------
    # Driving
    # ------------------------------------------------------------------------

    def configure(self, edge, **values):
        """Change cfg_ values from edge on, for example configure(900, total_ways=40).

        cfg_sample_shift applies to records sampled at rec_in at edge or later.
        The epoch timer compares with the cfg_epoch_cycles in effect at each
        edge, and an epoch uses the values in effect at its scan start S.
        """
        if edge <= self.edge:
            raise ValueError("edge %d has already been stepped" % edge)
        self.schedule.change(edge, **values)

    def step(self, edge, rec_in=None):
        """Sample rec_in at edge and return the eight classes of its records.

        rec_in holds four 112-bit port words (port 0 first), or None for idle
        ports. The result is indexed 2p+l for port p and lane l, and holds
        None for a record with valid low, else 0 to WAYS-1, 16, 30 or 31.
        Edges must rise from call to call and may skip idle edges.
        """
        if edge <= self.edge:
            raise ValueError("edges must rise, %d follows %d" % (edge, self.edge))
        classes = [None] * (2 * PORTS)
        if rec_in is not None and edge >= FIRST_RECORD_EDGE:
            sample_shift = self.schedule.at(edge).sample_shift
            for port, word in enumerate(rec_in):
                if not word:
                    continue
                lane_classes, events = self.slices[port].step(edge, unpack_port(word), sample_shift)
                classes[2 * port:2 * port + 2] = lane_classes
                for event in events:
                    self.events.append(event)
                    self.allocator.post(event)
        self.allocator.advance(edge)
        self.edge = edge
        return classes

    def advance(self, edge):
        """Run idle edges up to and including edge."""
        if edge > self.edge:
            self.allocator.advance(edge)
            self.edge = edge

    def accept_quotas(self, edge):
        """Give the edge at which the running epoch's 16th quota word was accepted.

        Call it no later than the step of that edge. With the default
        accept_latency it moves the end of the running epoch to edge.
        """
        if edge < self.edge:
            raise ValueError("edge %d has already been stepped" % edge)
        self.allocator.accept_quotas(edge)

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    @property
    def drop_counts(self):
        """DROP_COUNT of slices 0 to 3."""
        return [part.drop_count for part in self.slices]

    @property
    def bind_error_counts(self):
        """BIND_ERR_COUNT of slices 0 to 3."""
        return [part.bind_error_count for part in self.slices]

    @property
    def lookup_counts(self):
        """Served lookups of slices 0 to 3 (no register holds them)."""
        return [part.lookup_count for part in self.slices]

    @property
    def lost_event_counts(self):
        """LOST_EVENT_COUNT of counter lanes 0 to 7."""
        return list(self.allocator.lost_counts)

    @property
    def epoch_count(self):
        return self.allocator.epoch_count

    @property
    def overrun_count(self):
        return self.allocator.overrun_count

    @property
    def ticks(self):
        """Edges at which the epoch timer raised a tick, held ones included."""
        return list(self.allocator.ticks)

    @property
    def epochs(self):
        """Epoch records in order of scan start."""
        return self.allocator.epochs

    @property
    def quotas(self):
        """Quota words of every epoch whose scan has ended, one list of 16 each."""
        return [epoch.quota_words for epoch in self.allocator.epochs if epoch.quota_words is not None]

    @property
    def curve_memory(self):
        return self.allocator.curve_memory

    def counter(self, lane, device, position):
        """(reads, writes) of one counter word after the last edge."""
        return self.allocator.counter(lane, device, position)

    def set_counter(self, lane, device, position, reads=None, writes=None):
        self.allocator.set_counter(lane, device, position, reads, writes)

    def tag_set(self, port, index):
        """TagSet of set index (0 to 255) in the slice of port."""
        return self.slices[port].sets[index]

    def read_register(self, address):
        """Value that an APB read of address returns after the last edge.

        Returns None for an unmapped address, and for STATUS before edge 264,
        since the edge at which the sweeps end is not fixed. A counter read
        takes the lane's port at an edge that the APB clock leaves open, so
        its value is exact only when no event meets the read.
        """
        config = self.schedule.at(max(self.edge, 0))
        allocator = self.allocator
        registers = {
            0x0000: (INFO_ID << 16) | self.ways,
            0x0010: config.sample_shift,
            0x0014: config.epoch_cycles,
            0x0018: config.decay_shift,
            0x001C: config.read_weight,
            0x0020: config.write_weight,
            0x0024: config.total_ways,
            0x0028: config.pages_per_way,
            0x0030: allocator.epoch_count,
            0x0034: allocator.overrun_count,
        }
        for index in range(PORTS):
            registers[0x0040 + 4 * index] = self.slices[index].drop_count
            registers[0x0050 + 4 * index] = self.slices[index].bind_error_count
        for lane in range(8):
            registers[0x0060 + 4 * lane] = allocator.lost_counts[lane]
        if address in registers:
            return registers[address]

        if address == 0x0004:
            if self.edge < 264:
                return None
            return 1 | (2 if allocator.running is not None else 0)

        if 0x2000 <= address < 0x4000 and address % 4 == 0:
            offset = address - 0x2000
            lane, device, position, half = offset >> 10, (offset >> 8) & 3, (offset >> 3) & 31, (offset >> 2) & 1
            if position > 16:
                return 0
            reads, writes = allocator.counter(lane, device, position)
            return writes if half else reads
        return None

