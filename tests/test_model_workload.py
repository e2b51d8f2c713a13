# ============================================================================
# test_model_workload.py  Sustained four-port workload
# ============================================================================

import itertools
import random
import time
from collections import Counter

from model import Config, Partitioner, hash_page, pack_port, pack_record

CYCLES       = 5000
FIRST_LOOKUP = 136
POOL         = 200


def bank_pool(bank, count, start):
    pages = []
    for page in itertools.count(start):
        if hash_page(page)[0] & 1 == bank:
            pages.append(page)
            if len(pages) == count:
                return pages


def test_sustained_workload_serves_eight_lookups_a_cycle():
    generator = random.Random(2024)
    pools = [[bank_pool(lane, POOL, 1 + 100000 * (2 * port + lane)) for lane in (0, 1)] for port in range(4)]
    model = Partitioner(config=Config(sample_shift=0, epoch_cycles=1000))

    started = time.perf_counter()
    classes_seen = Counter()
    for edge in range(CYCLES):
        rec_in = []
        for port in range(4):
            lanes = [pack_record(1, generator.getrandbits(1), 4 * port + generator.randrange(4),
                                 generator.choice(pools[port][lane]) << 6) for lane in (0, 1)]
            rec_in.append(pack_port(*lanes))
        classes = model.step(edge, rec_in)

        # Class of every record
        if edge < 2:
            assert classes == [None] * 8
        elif edge < FIRST_LOOKUP:
            assert classes == [31] * 8
        else:
            assert all(klass == 16 or 0 <= klass < 16 for klass in classes)
            classes_seen.update(classes)
    model.advance(CYCLES + 9)
    elapsed = time.perf_counter() - started

    # Throughput
    lookups = sum(model.lookup_counts)
    assert lookups / (CYCLES - FIRST_LOOKUP) == 8.0
    assert model.drop_counts == [0, 0, 0, 0]
    assert model.bind_error_counts == [0, 0, 0, 0]
    assert classes_seen[16] < lookups
    assert sum(count for klass, count in classes_seen.items() if klass < 16) > lookups // 4

    # Event bookkeeping
    assert len(model.events) == lookups
    sent = Counter(event.lane for event in model.events)
    assert all(sent[lane] == CYCLES - FIRST_LOOKUP for lane in range(8))
    assert model.epoch_count == 4
    assert model.lost_event_counts == [4 * 68] * 8
    assert all(model.allocator.counted[lane] + model.lost_event_counts[lane] == sent[lane] for lane in range(8))
    assert all(len(words) == 16 for words in model.quotas)

    assert elapsed < 10.0
