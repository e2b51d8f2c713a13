# ============================================================================
# test_model_slice.py  Shadow tags, bank conflicts and binding errors
# ============================================================================

import itertools
import random

import pytest

from model import (
    Config, Event, Partitioner, TagSet, bank_of, hash_page, is_sampled,
    pack_port, pack_record, set_index,
)

MISS    = 16
DROPPED = 30
UNUSED  = 31


def record(device, page, write=0, valid=1):
    return pack_record(valid, write, device, page << 6)


def drive(model, edge, port, lane0=0, lane1=0):
    rec_in = [0] * 4
    rec_in[port] = pack_port(lane0, lane1)
    return tuple(model.step(edge, rec_in)[2 * port:2 * port + 2])


def find_pages(condition, count, start=1):
    found = []
    for page in itertools.count(start):
        if condition(*hash_page(page)):
            found.append(page)
            if len(found) == count:
                return found


def check_permutation(tag_set, ways):
    assert sorted(tag_set.recency) == list(range(ways))


# ----------------------------------------------------------------------------
# Tag set order update
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("ways", [12, 16])
def test_initial_set_is_empty(ways):
    tag_set = TagSet(ways)
    expected = sum(((0xFFF << 4) | way) << (16 * way) for way in range(ways))
    assert tag_set.row() == expected
    assert tag_set.row() >> (16 * ways) == 0


@pytest.mark.parametrize("ways", [12, 16])
def test_lookups_follow_lru_stack(ways):
    generator = random.Random(ways)
    tag_set = TagSet(ways)
    stack = []
    hits = 0
    for _ in range(3000):
        tag = generator.randrange(ways + 6)
        klass = tag_set.lookup(tag)
        if tag in stack and stack.index(tag) < ways:
            assert klass == stack.index(tag)
            hits += 1
        else:
            assert klass == MISS
        if tag in stack:
            stack.remove(tag)
        stack.insert(0, tag)
        check_permutation(tag_set, ways)
        by_recency = [tag_set.tags[tag_set.recency.index(rank)] for rank in range(ways)]
        assert by_recency[:min(len(stack), ways)] == stack[:ways]
    assert 0 < hits < 3000


def test_hit_ages_only_more_recent_ways():
    tag_set = TagSet(16)
    for tag in (0xA, 0xB, 0xC, 0xD):
        assert tag_set.lookup(tag) == MISS
    # The first miss takes way 15, the next ways 14, 13 and 12
    assert tag_set.tags[12:] == [0xD, 0xC, 0xB, 0xA]
    assert tag_set.recency[12:] == [0, 1, 2, 3]

    assert tag_set.lookup(0xB) == 2
    assert tag_set.recency[12:] == [1, 2, 0, 3]
    assert tag_set.recency[:12] == list(range(4, 16))


def test_miss_replaces_least_recent_way():
    ways = 12
    tag_set = TagSet(ways)
    for tag in range(ways):
        assert tag_set.lookup(tag) == MISS
    assert tag_set.lookup(0x100) == MISS
    assert tag_set.tags[ways - 1] == 0x100
    assert tag_set.recency[ways - 1] == 0
    assert 0 not in tag_set.tags
    assert tag_set.lookup(1) == ways - 1


def test_empty_code_is_never_looked_up():
    with pytest.raises(ValueError):
        TagSet(16).lookup(0xFFF)


# ----------------------------------------------------------------------------
# Back-to-back lookups to one set
# ----------------------------------------------------------------------------

def same_set_pages(device, count, sample_shift=0):
    first = find_pages(lambda h, tag, u: is_sampled(u, sample_shift), 1)[0]
    h0 = hash_page(first)[0]
    return find_pages(lambda h, tag, u: h == h0 and is_sampled(u, sample_shift), count)


def test_consecutive_cycles_see_each_update():
    model = Partitioner()
    a, b = same_set_pages(5, 2)
    model.advance(199)
    assert drive(model, 200, 1, record(5, a)) == (MISS, None)
    assert drive(model, 201, 1, record(5, a)) == (0, None)
    assert drive(model, 202, 1, 0, record(5, b)) == (None, MISS)
    assert drive(model, 203, 1, record(5, a)) == (1, None)
    assert drive(model, 204, 1, 0, record(5, a)) == (None, 0)
    assert drive(model, 205, 1, record(5, b)) == (1, None)
    assert model.drop_counts == [0, 0, 0, 0]


def test_same_set_on_both_lanes_drops_lane_one():
    model = Partitioner()
    a, b = same_set_pages(2, 2)
    model.advance(299)
    assert drive(model, 300, 0, record(2, a), record(2, b)) == (MISS, DROPPED)
    assert model.drop_counts == [1, 0, 0, 0]
    # The dropped lookup left the set alone
    assert drive(model, 301, 0, record(2, b)) == (MISS, None)
    assert drive(model, 302, 0, record(2, a)) == (1, None)
    assert [event.edge for event in model.events] == [309, 310, 311]
    assert all(event.lane == 0 for event in model.events)


def test_records_before_edge_136_are_not_looked_up():
    model = Partitioner()
    page = find_pages(lambda h, tag, u: True, 1)[0]
    assert drive(model, 135, 0, record(0, page)) == (UNUSED, None)
    assert model.events == []
    assert drive(model, 136, 0, record(0, page)) == (MISS, None)
    assert model.events == [Event(145, 0, 0, 0, MISS)]


def test_records_before_input_stations_leave_reset_are_ignored():
    model = Partitioner()
    assert drive(model, 1, 0, record(8, 1), record(9, 2)) == (None, None)
    assert model.bind_error_counts == [0, 0, 0, 0]


# ----------------------------------------------------------------------------
# Bank conflict rule
# ----------------------------------------------------------------------------

def test_lane_zero_non_lookups_never_drop_lane_one():
    model = Partitioner(config=Config(sample_shift=3))
    sampled = find_pages(lambda h, tag, u: h & 1 == 0 and is_sampled(u, 3), 40)
    unsampled = find_pages(lambda h, tag, u: h & 1 == 0 and not is_sampled(u, 3), 10)
    generator = random.Random(5)
    lane_zero_cases = [
        ("invalid", lambda page: record(generator.randrange(16), page, valid=0)),
        ("misbound", lambda page: record(8 + generator.randrange(8), page)),
        ("unsampled", None),
    ]
    edge = 135
    assert drive(model, edge, 0, record(0, sampled[0]), record(1, sampled[1])) == (UNUSED, UNUSED)

    model.advance(999)
    edge = 1000
    for index in range(10):
        for name, make in lane_zero_cases:
            lane0 = record(3, unsampled[index]) if make is None else make(sampled[2 * index])
            lane1 = record(1, sampled[2 * index + 1])
            classes = drive(model, edge, 0, lane0, lane1)
            assert classes[1] not in (DROPPED, UNUSED), name
            edge += 1
    assert model.drop_counts == [0, 0, 0, 0]

    # Two lookups to one bank
    assert drive(model, edge, 0, record(0, sampled[30]), record(1, sampled[31]))[1] == DROPPED
    assert model.drop_counts == [1, 0, 0, 0]


def test_lookups_in_different_banks_are_both_served():
    model = Partitioner()
    even = find_pages(lambda h, tag, u: h & 1 == 0, 1)[0]
    odd = find_pages(lambda h, tag, u: h & 1 == 1, 1)[0]
    model.advance(499)
    assert drive(model, 500, 3, record(12, even), record(12, odd)) == (MISS, MISS)
    assert bank_of(set_index(0, hash_page(even)[0])) != bank_of(set_index(0, hash_page(odd)[0]))
    assert model.drop_counts == [0, 0, 0, 0]
    assert model.lookup_counts == [0, 0, 0, 2]


# ----------------------------------------------------------------------------
# Binding errors
# ----------------------------------------------------------------------------

def test_two_misbound_lanes_count_two():
    model = Partitioner()
    assert drive(model, 400, 0, record(4, 7), record(13, 9)) == (UNUSED, UNUSED)
    assert model.bind_error_counts == [2, 0, 0, 0]
    assert drive(model, 401, 2, record(1, 7), record(9, 9))[0] == UNUSED
    assert model.bind_error_counts == [2, 0, 1, 0]
    assert model.events[-1].lane == 5


def test_idle_lanes_with_random_fields_never_count():
    model = Partitioner()
    generator = random.Random(11)
    for edge in range(2, 700):
        rec_in = [pack_port(generator.getrandbits(55), generator.getrandbits(55)) for _ in range(4)]
        assert model.step(edge, rec_in) == [None] * 8
    assert model.bind_error_counts == [0, 0, 0, 0]
    assert model.events == []


# ----------------------------------------------------------------------------
# Events and sampling
# ----------------------------------------------------------------------------

def test_event_fields_and_counter_lane():
    model = Partitioner()
    page = find_pages(lambda h, tag, u: True, 1)[0]
    model.advance(499)
    drive(model, 500, 2, 0, record(9, page, write=1))
    assert model.events == [Event(509, 5, 1, 1, MISS)]
    model.advance(520)
    assert model.counter(5, 1, MISS) == (0, 1)


def test_sample_shift_change_applies_from_its_edge():
    model = Partitioner()
    page = find_pages(lambda h, tag, u: u & 0x7F == 0x40, 1)[0]
    model.configure(1000, sample_shift=7)
    model.advance(998)
    assert drive(model, 999, 0, record(0, page)) == (MISS, None)
    assert drive(model, 1000, 0, record(0, page)) == (UNUSED, None)
    model.configure(1002, sample_shift=6)
    assert drive(model, 1002, 0, record(0, page)) == (0, None)
    model.configure(1003, sample_shift=7 + 8)
    assert drive(model, 1003, 0, record(0, page)) == (UNUSED, None)
