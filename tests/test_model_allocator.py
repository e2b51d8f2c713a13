# ============================================================================
# test_model_allocator.py  Counters, epochs, curves and allocation
# ============================================================================

import itertools

import pytest

from model import (
    Config, Partitioner, allocate, curve_points, curve_words, decay, hash_page,
    histogram, lower_hull, miss_curve, pack_port, pack_record, quota_words,
    segment_gain,
)

WORD_MAX = (1 << 32) - 1
MISS     = 16


def record(device, page, write=0):
    return pack_record(1, write, device, page << 6)


def drive(model, edge, port, lane0=0, lane1=0):
    rec_in = [0] * 4
    rec_in[port] = pack_port(lane0, lane1)
    return tuple(model.step(edge, rec_in)[2 * port:2 * port + 2])


def distinct_set_pages(count):
    pages, seen = [], set()
    for page in itertools.count(1):
        h = hash_page(page)[0]
        if h not in seen:
            seen.add(h)
            pages.append(page)
            if len(pages) == count:
                return pages


def hull_x(points):
    return [x for x, _ in lower_hull(points)]


# Histogram with weight at positions 0, 1, 2, 6, 14 and 16
SHAPED = [50, 30, 10, 0, 0, 0, 12, 0, 0, 0, 0, 0, 0, 0, 6, 0, 100]


# ----------------------------------------------------------------------------
# Decay
# ----------------------------------------------------------------------------

def test_decay_rounds_the_decrement_up():
    assert [decay(3, 2), decay(2, 2), decay(1, 2), decay(0, 2)] == [2, 1, 0, 0]
    assert decay(100, 1) == 50
    assert decay(101, 1) == 50
    assert decay(12345, 0) == 0
    assert decay(WORD_MAX, 31) == WORD_MAX - 2
    assert decay(WORD_MAX, 8) == WORD_MAX - (1 << 24)


def test_idle_device_decays_to_zero():
    model = Partitioner(config=Config(decay_shift=2, epoch_cycles=1000))
    model.advance(199)
    for index, page in enumerate(distinct_set_pages(3)):
        assert drive(model, 200 + index, 0, record(1, page)) == (MISS, None)
    model.advance(1000)
    assert model.counter(0, 1, MISS) == (3, 0)

    for number, (before, after) in enumerate([(3, 2), (2, 1), (1, 0), (0, 0)]):
        read_edge = 264 + 1000 * (number + 1) + 2 + 17
        model.advance(read_edge)
        epoch = model.epochs[number]
        assert epoch.scan_edge(1, MISS) == read_edge
        assert epoch.reads[1][MISS] == before
        assert model.counter(0, 1, MISS) == (after, 0)
    model.advance(264 + 4000 + 2 + 272)
    assert model.epochs[3].points[1] == [0] * 17


# ----------------------------------------------------------------------------
# Curves and hull
# ----------------------------------------------------------------------------

def test_histogram_weights_reads_and_writes():
    assert histogram([1, 0, 3], [0, 2, 1], 3, 5) == [3, 10, 14]


def test_miss_curve_is_suffix_sum():
    curve = miss_curve(SHAPED)
    assert curve[0] == 208
    assert curve[:8] == [208, 158, 128, 118, 118, 118, 118, 106]
    assert curve[14:] == [106, 100, 100]


def test_hull_at_16_ways():
    points = curve_points(miss_curve(SHAPED), 16)
    assert points[15:] == [100, 100]
    assert hull_x(points) == [0, 1, 2, 3, 7, 15, 16]


def test_hull_at_12_ways_is_flat_above_ways():
    points = curve_points(miss_curve(SHAPED), 12)
    assert points[12:] == [106] * 5
    assert hull_x(points) == [0, 1, 2, 3, 7, 16]


def test_hull_removes_collinear_points():
    assert hull_x([16 - k for k in range(17)]) == [0, 16]
    assert hull_x([0] * 17) == [0, 16]


def test_points_above_ways_repeat_in_a_12_way_run():
    model = Partitioner(ways=12, config=Config(epoch_cycles=500))
    model.set_counter(0, 0, 16, reads=100)
    model.set_counter(0, 0, 14, reads=50)
    model.set_counter(1, 0, 5, reads=10)
    model.advance(264 + 500 + 2 + 272)
    points = model.epochs[0].points[0]
    assert model.epochs[0].curves[0][13:] == [150, 150, 100, 100]
    assert points == [160] * 6 + [150] * 11


def test_curve_memory_words():
    model = Partitioner(config=Config(epoch_cycles=500))
    for position, count in enumerate(SHAPED):
        model.set_counter(2 * 1, 1, position, reads=count)
    model.advance(264 + 500 + 2 + 272)
    points = model.epochs[0].points[5]
    assert points == miss_curve(SHAPED)
    memory = model.curve_memory
    for j in range(8):
        assert memory[16 * 5 + j] == points[2 * j] | (points[2 * j + 1] << 32)
    assert memory[16 * 5 + 8] == 100
    assert memory[16 * 5 + 9:16 * 6] == [0] * 7
    assert curve_words(points)[0] == (158 << 32) | 208


def test_points_saturate_at_word_max():
    model = Partitioner(config=Config(epoch_cycles=500, read_weight=255, write_weight=255))
    model.set_counter(0, 0, 16, reads=WORD_MAX)
    model.set_counter(1, 0, 16, reads=WORD_MAX)
    model.set_counter(1, 0, 3, writes=WORD_MAX)
    model.advance(264 + 500 + 2 + 272)
    epoch = model.epochs[0]
    assert epoch.curves[0][16] == 255 * 2 * WORD_MAX
    assert epoch.curves[0][0] == 255 * 3 * WORD_MAX
    assert epoch.points[0] == [WORD_MAX] * 17
    assert model.curve_memory[0:8] == [(1 << 64) - 1] * 8
    assert model.curve_memory[8] == WORD_MAX


# ----------------------------------------------------------------------------
# Allocation and quotas
# ----------------------------------------------------------------------------

def flat_hulls(count=16):
    return [lower_hull([0] * 17) for _ in range(count)]


def test_ties_go_to_the_lower_device():
    hulls = flat_hulls()
    step = lower_hull([10] + [0] * 16)
    hulls[2] = step
    hulls[5] = step
    ways = allocate(hulls, 3, 16)
    assert ways == [1, 0, 1, 0, 0, 1] + [0] * 10


def test_gains_compare_exactly():
    hulls = flat_hulls()
    hulls[3] = lower_hull([7, 5, 3, 0] + [0] * 13)
    hulls[1] = lower_hull([9, 7, 5, 3, 0] + [0] * 12)
    assert segment_gain(hulls[3], 0) == (7, 3)
    assert segment_gain(hulls[1], 0) == (9, 4)
    assert allocate(hulls, 1, 16)[3] == 1
    # Three ways at 7/3, four at 9/4, then zero gains tie to device 0
    assert allocate(hulls, 8, 16)[:4] == [1, 4, 0, 3]


def test_allocation_follows_hull_segments():
    hulls = flat_hulls()
    hulls[0] = lower_hull(curve_points(miss_curve(SHAPED), 16))
    hulls[9] = lower_hull([400, 360, 330] + [330] * 14)
    ways = allocate(hulls, 6, 16)
    # Gains 50, 40, 30, 30, 10 and 3 in that order
    assert ways[0] == 4 and ways[9] == 2
    assert sum(ways) == 6


def test_total_above_capacity_stops_at_ways():
    assert allocate(flat_hulls(), 256, 12) == [12] * 16
    assert allocate(flat_hulls(), 20, 16) == [16, 4] + [0] * 14
    assert allocate(flat_hulls(), 0, 16) == [0] * 16


def test_capacity_run_at_12_ways_keeps_quotas_leaving():
    model = Partitioner(ways=12, config=Config(total_ways=256, epoch_cycles=600))
    model.advance(264 + 600 * 4 + 300)
    assert model.epoch_count == 4
    assert model.overrun_count == 0
    assert all(epoch.ways == [12] * 16 for epoch in model.epochs)
    assert model.quotas[3] == [(device << 28) | (12 * 4096) for device in range(16)]


def test_quota_words():
    assert quota_words([16, 0, 3] + [0] * 13, 0xFFFFFF)[:3] == [0x0FFFFFF0, 0x10000000, 0x22FFFFFD]
    model = Partitioner(config=Config(epoch_cycles=400, total_ways=5, pages_per_way=3))
    model.advance(264 + 400 + 2 + 272)
    assert model.quotas == [[15] + [device << 28 for device in range(1, 16)]]


def test_total_ways_register_is_nine_bits():
    assert Config(total_ways=512 + 7).total_ways == 7


# ----------------------------------------------------------------------------
# Counters and scan losses
# ----------------------------------------------------------------------------

def test_counter_saturates():
    model = Partitioner()
    model.set_counter(3, 2, MISS, reads=WORD_MAX, writes=WORD_MAX - 1)
    pages = distinct_set_pages(3)
    model.advance(299)
    drive(model, 300, 1, 0, record(6, pages[0]))
    drive(model, 301, 1, 0, record(6, pages[1], write=1))
    drive(model, 302, 1, 0, record(6, pages[2], write=1))
    model.advance(320)
    assert model.counter(3, 2, MISS) == (WORD_MAX, WORD_MAX)


def test_events_at_scanned_edges_are_lost():
    model = Partitioner(config=Config(epoch_cycles=1000))
    pages = iter(distinct_set_pages(8))
    model.advance(1255)
    for edge in (1256, 1257, 1324, 1325):
        drive(model, edge, 0, record(0, next(pages)))
    model.advance(1400)
    assert model.ticks == [1264]
    epoch = model.epochs[0]
    assert epoch.start == 1266
    assert epoch.scan_window(0) == (1266, 1333)
    assert epoch.scan_window(2) == (1334, 1401)
    assert model.lost_event_counts == [2, 0, 0, 0, 0, 0, 0, 0]
    assert [event.edge for event in model.allocator.lost_events] == [1266, 1333]
    assert epoch.reads[0][MISS] == 1
    assert model.counter(0, 0, MISS) == (1, 0)


def test_scan_losses_on_later_slices():
    model = Partitioner(config=Config(epoch_cycles=1000))
    pages = iter(distinct_set_pages(8))
    model.advance(1320)
    drive(model, 1325, 1, record(4, next(pages)))
    drive(model, 1460, 3, 0, record(15, next(pages)))
    drive(model, 1461, 3, 0, record(15, next(pages)))
    drive(model, 1528, 3, 0, record(15, next(pages)))
    drive(model, 1529, 3, 0, record(15, next(pages)))
    model.advance(1600)
    assert model.epochs[0].scan_window(7) == (1470, 1537)
    assert model.lost_event_counts == [0, 0, 1, 0, 0, 0, 0, 2]
    assert model.epochs[0].reads[15][MISS] == 1
    assert model.counter(7, 3, MISS) == (1, 0)


# ----------------------------------------------------------------------------
# Timer, overruns and configuration changes
# ----------------------------------------------------------------------------

def test_ticks_with_constant_period():
    model = Partitioner(config=Config(epoch_cycles=700))
    model.advance(264 + 700 * 5)
    assert model.ticks == [264 + 700 * j for j in range(1, 6)]
    assert [epoch.start for epoch in model.epochs] == [264 + 700 * j + 2 for j in range(1, 5)]


def test_configuration_is_latched_at_scan_start():
    model = Partitioner(config=Config(epoch_cycles=1000, total_ways=128))
    model.configure(1265, total_ways=20)
    model.configure(1267, total_ways=40)
    model.advance(2600)
    assert [sum(epoch.ways) for epoch in model.epochs] == [20, 40]
    assert model.epochs[0].ways[:2] == [16, 4]


def test_epoch_length_rewritten_mid_epoch():
    model = Partitioner(config=Config(epoch_cycles=1000))
    model.configure(1700, epoch_cycles=300)
    model.configure(2400, epoch_cycles=5000)
    model.advance(8000)
    assert model.ticks == [1264, 1700, 2000, 2300, 7300]
    assert model.overrun_count == 0
    assert all(len(words) == 16 for words in model.quotas)
    assert model.epoch_count == 5


def test_held_ticks_merge_and_start_after_acceptance():
    model = Partitioner(config=Config(epoch_cycles=300), accept_latency=None)
    model.advance(1100)
    assert model.ticks == [564, 864]
    assert model.overrun_count == 1
    model.accept_quotas(1164)
    model.advance(1170)
    assert model.ticks == [564, 864, 1164]
    assert model.overrun_count == 2
    assert model.epochs[0].end == 1164
    assert (model.epochs[1].tick, model.epochs[1].start) == (864, 1168)

    model.advance(1440)
    model.accept_quotas(1440)
    model.advance(1470)
    assert model.overrun_count == 2
    assert (model.epochs[2].tick, model.epochs[2].start) == (1464, 1466)
    assert model.epoch_count == 3


def test_tick_at_credit_return_is_not_held():
    # Ticks at 564 and 864. The credits are back two edges after the last
    # word is accepted, and a tick at that edge is not held.
    for accepted, overruns, start in ((860, 0, 866), (862, 0, 866), (863, 1, 867)):
        model = Partitioner(config=Config(epoch_cycles=300), accept_latency=None)
        model.advance(850)
        model.accept_quotas(accepted)
        model.advance(870)
        assert model.overrun_count == overruns
        assert model.epochs[1].start == start


def test_acceptance_before_scan_end_is_refused():
    model = Partitioner(config=Config(epoch_cycles=300), accept_latency=None)
    model.advance(600)
    with pytest.raises(ValueError):
        model.accept_quotas(566 + 271)


# ----------------------------------------------------------------------------
# Register view
# ----------------------------------------------------------------------------

def test_register_view():
    model = Partitioner(ways=14)
    model.set_counter(5, 2, 9, reads=77, writes=88)
    model.advance(300)
    assert model.read_register(0x0000) == 0x5450000E
    assert model.read_register(0x2000 + 0x400 * 5 + 0x100 * 2 + 8 * 9) == 77
    assert model.read_register(0x2000 + 0x400 * 5 + 0x100 * 2 + 8 * 9 + 4) == 88
    assert model.read_register(0x2000 + 8 * 20) == 0
    assert model.read_register(0x0014) == 100000
    assert model.read_register(0x0008) is None
