# ============================================================================
# allocator.py  Event counters, epoch engine and way allocation
# ============================================================================

from dataclasses import dataclass, field

WORD_MAX         = (1 << 32) - 1
DEVICES          = 16
LANES            = 8
POINTS           = 17
SCAN_CYCLES      = 272
FIRST_TIMER_EDGE = 264
CREDIT_RETURN    = 2


# ----------------------------------------------------------------------------
# Epoch arithmetic
# ----------------------------------------------------------------------------

def decay(count, shift):
    """Return count - ceil(count / 2**shift)."""
    return count - ((count + (1 << shift) - 1) >> shift)


def histogram(reads, writes, read_weight, write_weight):
    """Return H(p) = read_weight * reads[p] + write_weight * writes[p].

    reads and writes are the pre-decay counts of both lanes, position 0 to 16.
    """
    return [read_weight * r + write_weight * w for r, w in zip(reads, writes)]


def miss_curve(hist):
    """Return M(k), the sum of hist[p] for p from k to 16, k = 0 to 16."""
    curve = [0] * POINTS
    total = 0
    for k in range(POINTS - 1, -1, -1):
        total += hist[k]
        curve[k] = total
    return curve


def curve_points(curve, ways):
    """Return P(k): M(k) saturated at 2**32-1, and P(ways) repeated above ways."""
    points = [min(value, WORD_MAX) for value in curve[:ways + 1]]
    return points + [points[ways]] * (POINTS - 1 - ways)


def curve_words(points):
    """Return the nine curve-memory words 16g+0 to 16g+8 of one device."""
    words = [points[2 * j] | (points[2 * j + 1] << 32) for j in range(8)]
    return words + [points[16]]


def lower_hull(points):
    """Return the lower convex hull of (k, points[k]) as a list of (x, y).

    A monotone chain from k = 0 upwards removes the middle point b of a, b, c
    while the cross product (b-a) x (c-a) is zero or negative.
    """
    hull = []
    for x, y in enumerate(points):
        while len(hull) >= 2:
            ax, ay = hull[-2]
            bx, by = hull[-1]
            if (bx - ax) * (y - ay) - (by - ay) * (x - ax) <= 0:
                hull.pop()
            else:
                break
        hull.append((x, y))
    return hull


def segment_gain(hull, held):
    """Return (drop, width) of the hull segment with xa <= held < xb."""
    for (ax, ay), (bx, by) in zip(hull, hull[1:]):
        if ax <= held < bx:
            return ay - by, bx - ax
    raise ValueError("no hull segment covers %d ways" % held)


def allocate(hulls, total_ways, ways):
    """Give out total_ways ways one at a time and return the ways per device.

    Each way goes to the device below ways whose current segment gain is
    largest. Gains compare by cross multiplication and only a strictly larger
    gain displaces a lower device, so ties go to the lower device.
    """
    held = [0] * len(hulls)
    for _ in range(total_ways):
        best = None
        best_drop = best_width = 0
        for device, hull in enumerate(hulls):
            if held[device] >= ways:
                continue
            drop, width = segment_gain(hull, held[device])
            if best is None or drop * best_width > best_drop * width:
                best, best_drop, best_width = device, drop, width
        if best is None:
            break
        held[best] += 1
    return held


def quota_words(ways_per_device, pages_per_way):
    """Return the quota words {device[3:0], pages[27:0]} in device order."""
    return [(device << 28) | ((ways * pages_per_way) & ((1 << 28) - 1))
            for device, ways in enumerate(ways_per_device)]


# ----------------------------------------------------------------------------
# Epoch record
# ----------------------------------------------------------------------------

@dataclass
class Epoch:
    """One epoch of the engine, as far as it has run.

    tick is the edge of the tick that started it (the first held one for a
    held tick), start the scan start S and end the edge A at which its last
    quota word was accepted at the top (None while running). The allocator has
    its credits back, and the epoch stops running, at A+2. reads and writes hold the
    pre-decay counts of both lanes per device and position. The results from
    hist to quota_words are filled at the scan's last edge, S+271.
    """

    number:      int
    tick:        int
    start:       int
    config:      object
    end:         int = None
    reads:       list = field(default_factory=lambda: [[0] * POINTS for _ in range(DEVICES)])
    writes:      list = field(default_factory=lambda: [[0] * POINTS for _ in range(DEVICES)])
    hist:        list = None
    curves:      list = None
    points:      list = None
    hulls:       list = None
    ways:        list = None
    quota_words: list = None

    def scan_edge(self, device, position):
        """Edge at which the scan reads device and position."""
        return self.start + 17 * device + (16 - position)

    def scan_window(self, lane):
        """First and last edge at which the scan holds the read port of lane."""
        first = self.start + 68 * (lane >> 1)
        return first, first + 67


# ----------------------------------------------------------------------------
# Allocator
# ----------------------------------------------------------------------------

class Allocator:
    """Counter lanes, epoch timer and epoch engine, edge by edge.

    schedule gives the configuration in effect at each edge. accept_latency
    sets how the end of an epoch is known. With an integer L (at least 272),
    the last quota word of an epoch is taken as accepted at edge S+L. The
    default 272 is the first edge after the scan, which stands for a quota
    stream that is always ready and an engine with no latency of its own.
    With None, every epoch runs until accept_quotas() gives its end edge.
    """

    def __init__(self, ways, schedule, accept_latency=SCAN_CYCLES):
        if accept_latency is not None and accept_latency < SCAN_CYCLES:
            raise ValueError("an epoch cannot end before its scan has ended")
        self.ways = ways
        self.schedule = schedule
        self.accept_latency = accept_latency

        self.reads = [[0] * 128 for _ in range(LANES)]
        self.writes = [[0] * 128 for _ in range(LANES)]
        self.curve_memory = [0] * 256
        self.lost_counts = [0] * LANES
        self.counted = [0] * LANES
        self.lost_events = []

        self.edge = -1
        self.timer = None
        self.ticks = []
        self.epochs = []
        self.epoch_count = 0
        self.overrun_count = 0
        self.running = None
        self.pending_start = None
        self.pending_tick = None
        self.held_tick = None
        self._queue = {}

    # Counter words
    def counter(self, lane, device, position):
        """Return (reads, writes) of one counter word after the last edge."""
        address = device * 32 + position
        return self.reads[lane][address], self.writes[lane][address]

    def set_counter(self, lane, device, position, reads=None, writes=None):
        """Overwrite one counter word, for tests that need a given state."""
        address = device * 32 + position
        if reads is not None:
            self.reads[lane][address] = reads
        if writes is not None:
            self.writes[lane][address] = writes

    # Inputs
    def post(self, event):
        """Queue an event for the edge at which it takes its lane's port."""
        if event.edge <= self.edge:
            raise ValueError("event at edge %d is in the past" % event.edge)
        self._queue.setdefault(event.edge, []).append(event)

    def accept_quotas(self, edge):
        """Give the edge at which the running epoch's last quota word was accepted."""
        epoch = self.running
        if epoch is None:
            raise ValueError("no epoch is running")
        if edge < epoch.start + SCAN_CYCLES or edge + CREDIT_RETURN <= self.edge:
            raise ValueError("acceptance edge %d is too early" % edge)
        epoch.end = edge

    # Timeline
    def advance(self, to_edge):
        """Process every edge up to and including to_edge."""
        while self.edge < to_edge:
            if self.running is None and self.pending_start is None and self._skip(to_edge):
                continue
            self._process(self.edge + 1)

    def _skip(self, to_edge):
        # Jump to the edge before the next tick, event or configuration change
        target = to_edge
        if self._queue:
            target = min(target, min(self._queue) - 1)
        change = self.schedule.next_change(self.edge)
        if change is not None:
            target = min(target, change - 1)
        if self.timer is None:
            target = min(target, FIRST_TIMER_EDGE - 1)
        else:
            period = self.schedule.at(self.edge + 1).epoch_cycles
            target = min(target, self.edge + max(1, period - self.timer) - 1)
        if target <= self.edge:
            return False
        if self.timer is not None:
            self.timer += target - self.edge
        self.edge = target
        return True

    def _process(self, edge):
        self.edge = edge
        config = self.schedule.at(edge)

        # Epoch end
        # The credits are back two edges after the last word was accepted. A
        # tick at that edge finds the engine free, and one before it is held.
        epoch = self.running
        if epoch is not None and epoch.end is not None and epoch.end + CREDIT_RETURN == edge:
            self._end(edge)

        # Epoch timer
        if edge == FIRST_TIMER_EDGE:
            self.timer = 0
        elif self.timer is not None:
            self.timer += 1
            if self.timer >= config.epoch_cycles:
                self.timer = 0
                self._tick(edge)

        # Scan start
        if self.pending_start == edge:
            self._start(edge, config)

        # Scan operation
        busy_slice = None
        epoch = self.running
        if epoch is not None and edge - epoch.start < SCAN_CYCLES:
            offset = edge - epoch.start
            device, position = offset // 17, 16 - offset % 17
            busy_slice = device >> 2
            self._scan(epoch, device, position)
            if offset == SCAN_CYCLES - 1:
                self._finish(epoch)

        # Events
        for event in self._queue.pop(edge, ()):
            lane = event.lane
            if lane >> 1 == busy_slice:
                self.lost_counts[lane] = min(self.lost_counts[lane] + 1, WORD_MAX)
                self.lost_events.append(event)
                continue
            address = event.device * 32 + event.position
            counts = self.writes[lane] if event.write else self.reads[lane]
            counts[address] = min(counts[address] + 1, WORD_MAX)
            self.counted[lane] += 1

    def _tick(self, edge):
        self.ticks.append(edge)
        if self.running is not None or self.pending_start is not None:
            self.overrun_count = min(self.overrun_count + 1, WORD_MAX)
            if self.held_tick is None:
                self.held_tick = edge
        else:
            self.pending_start = edge + 2
            self.pending_tick = edge

    def _end(self, edge):
        self.running = None
        if self.held_tick is not None:
            self.pending_start = edge + 2
            self.pending_tick = self.held_tick
            self.held_tick = None

    def _start(self, edge, config):
        self.epoch_count = min(self.epoch_count + 1, WORD_MAX)
        epoch = Epoch(len(self.epochs) + 1, self.pending_tick, edge, config)
        self.epochs.append(epoch)
        self.running = epoch
        self.pending_start = None
        self.pending_tick = None

    def _scan(self, epoch, device, position):
        shift = epoch.config.decay_shift
        slice_number, local = device >> 2, device & 3
        address = local * 32 + position
        for lane in (2 * slice_number, 2 * slice_number + 1):
            reads = self.reads[lane][address]
            writes = self.writes[lane][address]
            epoch.reads[device][position] += reads
            epoch.writes[device][position] += writes
            self.reads[lane][address] = decay(reads, shift)
            self.writes[lane][address] = decay(writes, shift)

    def _finish(self, epoch):
        config = epoch.config
        epoch.hist = [histogram(epoch.reads[g], epoch.writes[g], config.read_weight, config.write_weight)
                      for g in range(DEVICES)]
        epoch.curves = [miss_curve(hist) for hist in epoch.hist]
        epoch.points = [curve_points(curve, self.ways) for curve in epoch.curves]
        for device, points in enumerate(epoch.points):
            for j, word in enumerate(curve_words(points)):
                self.curve_memory[16 * device + j] = word
        epoch.hulls = [lower_hull(points) for points in epoch.points]
        epoch.ways = allocate(epoch.hulls, config.total_ways, self.ways)
        epoch.quota_words = quota_words(epoch.ways, config.pages_per_way)
        if self.accept_latency is not None and epoch.end is None:
            epoch.end = epoch.start + self.accept_latency
