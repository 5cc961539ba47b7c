"""Quick checks of the reference model: python3 -m model.selftest"""

import random
import sys

from model import engine
from model.engine import Engine, Variant, Outcome, flow_hash, older

DEEP_BITS = engine.DEEP_GEOMETRY.index_bits


def deep_engine(variant=Variant()):
    return Engine(variant, ceiling=True, specification_1_2=True, deep=True)


def check_hash():
    key = 0x0123456789ABCDEF02468ACE
    mix = engine.mix
    rotate = engine.rotate_left
    words = [(key >> shift) & 0xFFFFFFFF for shift in (0, 32, 64)]
    folded = mix(words[0]) ^ rotate(mix(words[1]), 8) ^ rotate(mix(words[2]), 16)
    hashed = mix(folded) ^ rotate(folded, 16)
    assert flow_hash(key, 0) == (hashed & 3, (hashed >> 2) & 0xFF, (hashed >> 10) & 0xFFFF)
    # both seed words reach every key word
    assert flow_hash(key, 1) != flow_hash(key, 0)
    assert flow_hash(key, 1 << 32) != flow_hash(key, 0)
    # keys whose words XOR to the same value no longer collide
    other = key ^ (0x1234 << 32) ^ (0x1234 << 64)
    assert flow_hash(other, 0) != flow_hash(key, 0)


def check_key_order():
    assert older(0, 1)
    assert not older(1, 0)
    assert older(0x3FFF, 0)
    assert older(6, 0x2005)
    assert not older(6, 0x2007)
    assert not older(5, 5)


def key_at(slice_number, index, generator):
    while True:
        key = generator.getrandbits(96)
        found = flow_hash(key, 0)
        if found[:2] == (slice_number, index):
            return key


def slot_keys(generator, slots, index_bits=DEEP_BITS):
    """One key for each (slice, index) in slots, under seed 0."""
    wanted = set(slots)
    found = {}
    while len(found) < len(wanted):
        key = generator.getrandbits(96)
        slot = flow_hash(key, 0, index_bits)[:2]
        if slot in wanted and slot not in found:
            found[slot] = key
    return found


def check_refusals():
    generator = random.Random(1)
    model = Engine()
    key = key_at(0, 5, generator)
    assert model.fragment(key, 1, 0).opening
    assert model.fragment(key, 2, 0).cause == engine.CAUSE_INDEX_CONFLICT
    for _ in range(254):
        assert model.fragment(key, 1, 0).kind == engine.GRANT
    assert model.fragment(key, 1, 0).cause == engine.CAUSE_CONTEXT_FULL
    assert not model.release(key, 2)
    assert model.release(key, 1)
    assert model.fragment(key, 2, 0).opening
    model.check()

    model = Engine()
    model.config_write(engine.CFG_CROWD_LEVEL, 255)
    model.status_held = True
    for index in range(255):
        assert model.fragment(key_at(1, index, generator), 3, 0).opening
    assert model.fragment(key_at(1, 255, generator), 3, 0).cause == engine.CAUSE_SLICE_FULL
    model.check()

    model = Engine()
    model.config_write(engine.CFG_LOW_THRESHOLD, 0)
    keys = [key_at(2, index, generator) for index in range(9)]
    for key in keys[:8]:
        for _ in range(255):
            model.fragment(key, 4, 0)
    for _ in range(8):
        model.fragment(keys[8], 4, 0)
    assert model.free_count == 0
    assert model.fragment(key_at(3, 0, generator), 5, 0).cause == engine.CAUSE_FREE_EMPTY
    model.check()


def check_ceiling():
    generator = random.Random(5)
    frozen = Engine()
    model = Engine(ceiling=True)
    key = key_at(0, 7, generator)
    for engine_model in (frozen, model):
        engine_model.config_write(engine.CFG_CLASS_LIMIT + 2, 3)
        for _ in range(6):
            assert engine_model.fragment(key, 9, 2).kind == engine.GRANT
    assert frozen.fragment(key, 9, 2).kind == engine.GRANT
    refused = model.fragment(key, 9, 2)
    assert refused.cause == engine.CAUSE_CEILING and refused.granule == 0
    assert model.held[9] == 6 and model.free_head == 6
    assert model.counter_read(engine.STAT_CEILING) & 0xFFFFFF == 1
    assert frozen.counter_read(engine.STAT_CEILING) & 0xFFFFFF == 0

    # a refused opening leaves the index free, and the flow opens once a release lowers the count
    other = key_at(1, 7, generator)
    assert model.fragment(other, 9, 2).cause == engine.CAUSE_CEILING
    assert model.slices[1].table[7] is None
    assert model.release(key, 9)
    assert model.fragment(other, 9, 2).opening

    # twice the largest limit does not wrap, and a limit of 0 refuses at once
    model.config_write(engine.CFG_CLASS_LIMIT + 4, 4095)
    model.config_write(engine.CFG_CLASS_LIMIT + 5, 0)
    assert model.fragment(key_at(2, 7, generator), 9, 4).kind == engine.GRANT
    assert model.fragment(key_at(3, 7, generator), 11, 5).cause == engine.CAUSE_CEILING
    model.check()


def check_specification_1_2():
    generator = random.Random(6)
    release = Engine(ceiling=True)
    model = Engine(ceiling=True, specification_1_2=True)
    assert release.counter_read(engine.STAT_FREE_COUNT) & 0xFFFFFF == 0
    assert release.config.low_threshold == 64 and release.config.high_threshold == 128
    assert model.counter_read(engine.STAT_FREE_COUNT) & 0xFFFFFF == engine.GRANULES
    assert model.config.low_threshold == 96 and model.config.high_threshold == 192

    # one-granule contexts are the oldest of slice 0, so pressure takes them one at a time from 95 free up
    # to exactly the high threshold
    singles = [key_at(0, index, generator) for index in range(110)]
    for number, key in enumerate(singles):
        assert model.fragment(key, 256 + number, 0).opening
    model.advance(2)
    bulk = [key_at(0, 110 + number, generator) for number in range(10)]
    for number in range(engine.GRANULES - 96 - len(singles)):
        model.fragment(bulk[number // 200], 512 + number // 200, 0)
    assert model.counter_read(engine.STAT_FREE_COUNT) & 0xFFFFFF == 96 and not model.victims
    model.fragment(bulk[-1], 521, 0)
    assert len(model.victims) == 97
    assert all((record >> 2) & 0xFF == 1 and record & 3 == engine.VICTIM_PRESSURE for record in model.victims)
    assert model.counter_read(engine.STAT_FREE_COUNT) & 0xFFFFFF == 192
    model.check()

    # a write holds until the next reset
    model.config_write(engine.CFG_LOW_THRESHOLD, 0)
    model.config_write(engine.CFG_HIGH_THRESHOLD, 0)
    model.reset()
    assert model.config.low_threshold == 96 and model.config.high_threshold == 192


def check_eviction_order():
    generator = random.Random(2)
    model = Engine()
    model.config_write(engine.CFG_CLASS_LIMIT + 1, 4)
    model.config_write(engine.CFG_QUOTA_OFFSET, 100)
    first = key_at(0, 1, generator)
    second = key_at(1, 1, generator)
    third = key_at(2, 1, generator)
    for _ in range(6):
        model.fragment(first, 10, 1)
    model.advance(5)
    model.fragment(second, 11, 0)
    model.advance(5)
    model.fragment(third, 10, 1)
    model.config_write(engine.CFG_LOW_THRESHOLD, 4095)
    model.config_write(engine.CFG_HIGH_THRESHOLD, 4095)
    order = [(record >> 28) & 3 for record in model.victims]
    assert order == [2, 0, 1], order
    assert [(record >> 2) & 0xFF for record in model.victims] == [1, 6, 1]
    model.check()


def check_quota_boundary():
    generator = random.Random(5)
    model = Engine()
    model.config_write(engine.CFG_CLASS_LIMIT + 2, 3)
    model.config_write(engine.CFG_QUOTA_OFFSET, 100)
    model.advance(200)
    holders = [key_at(0, index, generator) for index in (1, 2)]
    for _ in range(3):
        model.fragment(holders[0], 30, 2)
    for _ in range(2):
        model.fragment(holders[1], 31, 2)
    at_limit = key_at(1, 1, generator)
    below_limit = key_at(1, 2, generator)
    model.fragment(at_limit, 30, 2)
    model.fragment(below_limit, 31, 2)
    table = model.slices[1].table
    assert table[1].key == 100 and table[2].key == 200, (table[1].key, table[2].key)
    model.check()


def check_pressure_extra():
    generator = random.Random(4)
    keys = [key_at(0, 1, generator), key_at(0, 2, generator), key_at(1, 1, generator)]
    found = []
    for variant in (Variant(), Variant(pressure_extra=True)):
        model = Engine(variant)
        for number, key in enumerate(keys):
            for _ in range(100):
                model.fragment(key, 20 + number, 0)
            model.advance(1)
        model.config_write(engine.CFG_HIGH_THRESHOLD, 1800)
        model.config_write(engine.CFG_LOW_THRESHOLD, 1760)
        found.append([((record >> 28) & 3, (record >> 20) & 0xFF) for record in model.victims])
        model.check()
    assert found == [[(0, 1)], [(0, 1), (1, 1)]], found


def check_random_traffic():
    generator = random.Random(3)
    for variant in (Variant(), Variant(True, True, False, 4)):
        random_traffic(Engine(variant), generator)
    for variant in (Variant(), Variant(True, True, False, 4)):
        random_traffic(deep_engine(variant), generator)


def random_traffic(model, generator):
    model.config_write(engine.CFG_CROWD_LEVEL, 40)
    model.config_write(engine.CFG_TICK_PERIOD, 1)
    model.config_write(engine.CFG_AGE_TIMEOUT, 600)
    model.config_write(engine.CFG_QUOTA_OFFSET, 50)
    flows = [(generator.getrandbits(96), generator.randrange(1024)) for _ in range(400)]
    for step in range(6000):
        key, source = generator.choice(flows)
        choice = generator.random()
        if choice < 0.8:
            model.fragment(key, source, generator.randrange(8))
        elif choice < 0.9:
            model.release(key, source)
        else:
            model.advance(generator.randrange(20))
        if step % 500 == 0:
            model.settle()
            model.check()
    model.settle()
    model.check()
    for context_slice in model.slices:
        assert context_slice.live < 40


def check_deep_hash():
    key = 0x0123456789ABCDEF02468ACE
    release = flow_hash(key, 0)
    hashed = release[0] | (release[1] << 2) | (release[2] << 10)
    assert flow_hash(key, 0, DEEP_BITS) == (hashed & 3, (hashed >> 2) & 0x1FF, (hashed >> 11) & 0x7FFF)
    assert deep_engine().locate(key) == flow_hash(key, 0, DEEP_BITS)

    # keys that share the release's index and differ in h[10] conflict at the release and are two flows
    # of the derivative
    generator = random.Random(11)
    first = generator.getrandbits(96)
    while True:
        second = generator.getrandbits(96)
        if flow_hash(second, 0)[:2] == flow_hash(first, 0)[:2] and flow_hash(second, 0, DEEP_BITS)[1] != \
                flow_hash(first, 0, DEEP_BITS)[1]:
            break
    release_model = Engine(ceiling=True, specification_1_2=True)
    model = deep_engine()
    for engine_model in (release_model, model):
        assert engine_model.fragment(first, 7, 0).opening
    assert release_model.fragment(second, 7, 0).cause == engine.CAUSE_INDEX_CONFLICT
    assert model.fragment(second, 7, 0).opening
    model.check()


def check_deep_refusals():
    generator = random.Random(12)
    model = deep_engine()
    keys = slot_keys(generator, [(1, index) for index in range(engine.DEEP_INDEXES)])
    model.config_write(engine.CFG_CROWD_LEVEL, 512)
    for index in range(engine.DEEP_CONTEXTS):
        assert model.fragment(keys[(1, index)], index, 0).opening, index
    assert model.slices[1].live == 511 and not model.victims
    refused = model.fragment(keys[(1, 511)], 600, 0)
    assert refused.cause == engine.CAUSE_SLICE_FULL and refused.index == 511
    assert model.counter_read(engine.STAT_SLICE_FULL) & 0xFFFFFF == 1
    assert model.fragment(keys[(1, 300)], 300, 0).kind == engine.GRANT
    assert model.release(keys[(1, 300)], 300)
    assert model.fragment(keys[(1, 511)], 600, 0).opening
    model.check()

    # the context-full rule keeps its 255 granules
    key = keys[(1, 400)]
    model = deep_engine()
    for _ in range(255):
        assert model.fragment(key, 9, 0).kind == engine.GRANT
    assert model.fragment(key, 9, 0).cause == engine.CAUSE_CONTEXT_FULL
    model.check()


def check_deep_heap():
    generator = random.Random(13)
    context_slice = engine.ContextSlice(0, Variant(), engine.DEEP_INDEXES)
    free = list(range(engine.DEEP_INDEXES))
    generator.shuffle(free)

    def insert():
        index = free.pop()
        context_slice.insert(index, engine.Context(0, 0, 0, 0, 1, generator.randrange(4096)))

    for _ in range(engine.DEEP_CONTEXTS):
        insert()
    context_slice.check_heap()
    for _ in range(2000):
        if context_slice.live == engine.DEEP_CONTEXTS or (context_slice.live > 400 and generator.random() < 0.5):
            index = generator.choice(context_slice.heap[1:])
            context_slice.remove(index)
            free.append(index)
        else:
            insert()
    context_slice.check_heap()
    while context_slice.live < engine.DEEP_CONTEXTS:
        insert()
    context_slice.check_heap()

    # the root is always the oldest, ties to the lower index
    taken = []
    while context_slice.live:
        index = context_slice.oldest()
        taken.append((context_slice.table[index].key, index))
        context_slice.remove(index)
    assert len(taken) == 511 and taken == sorted(taken)


def check_deep_crowding():
    generator = random.Random(14)
    model = deep_engine()
    assert model.config.crowd_level == 480
    order = list(range(engine.DEEP_INDEXES))
    generator.shuffle(order)
    keys = slot_keys(generator, [(0, index) for index in order])

    # from reset a slice is held below 480
    for number, index in enumerate(order[:490]):
        assert model.fragment(keys[(0, index)], number, 0).opening
        model.advance(1)
    assert model.slices[0].live == 479
    found = [engine.decode_status_record(record, deep=True) for record in model.victims]
    assert [(record["slice"], record["cause"]) for record in found] == [(0, engine.VICTIM_CROWDED)] * 11
    assert [record["index"] for record in found] == order[:11]

    # 512 turns crowding off, and 480 written again trims the full slice
    model.config_write(engine.CFG_CROWD_LEVEL, 512)
    for number, index in enumerate(order[:11] + order[490:511], start=490):
        assert model.fragment(keys[(0, index)], number, 0).opening
        model.advance(1)
    assert model.slices[0].live == 511 and len(model.victims) == 11
    model.config_write(engine.CFG_CROWD_LEVEL, 480)
    assert model.slices[0].live == 479 and len(model.victims) == 43
    model.check()

    # ten bits are kept; the release keeps eight, so 480 written there reads 224
    model.config_write(engine.CFG_CROWD_LEVEL, 0xFC00 | 700)
    assert model.config.crowd_level == 700
    release_model = Engine(ceiling=True, specification_1_2=True)
    assert release_model.config.crowd_level == 240
    release_model.config_write(engine.CFG_CROWD_LEVEL, 480)
    assert release_model.config.crowd_level == 224


def check_deep_records():
    indexes = [0, 1, 0x55, 255, 256, 257, 0x1AA, 510, 511]
    for slice_number in range(4):
        for index in indexes:
            for cause in (engine.VICTIM_PRESSURE, engine.VICTIM_AGE, engine.VICTIM_CROWDED):
                record = engine.victim_record(slice_number, index, 0x3A5, 0xC3, cause)
                assert record >> 31 == index >> 8 and (record >> 30) & 1 == 0, hex(record)
                assert engine.decode_status_record(record, deep=True) == {
                    "kind": "victim", "slice": slice_number, "index": index, "source": 0x3A5, "count": 0xC3,
                    "cause": cause}, hex(record)
                if index < 256:
                    assert engine.decode_status_record(record)["index"] == index
                else:
                    assert engine.decode_status_record(record)["kind"] == "unknown"
            for granted in (True, False):
                for cause in (0,) if granted else range(1, 6):
                    outcome = Outcome(engine.GRANT if granted else engine.REFUSAL, cause, slice_number, index,
                                      0x2C7, granted and index % 2 == 0, 0x5A5 if granted else 0,
                                      3000 if granted or cause == engine.CAUSE_FREE_EMPTY else 0)
                    formats = (True, False) if index < 256 else (True,)
                    for deep in formats:
                        record = engine.buffer_manager_record(outcome, 0xBEEF, deep)
                        if deep:
                            assert record >> 63 == index >> 8 and (record >> 62) & 1 == granted, hex(record)
                        else:
                            assert record >> 62 == (1 if granted else 2), hex(record)
                        decoded, fragment_id = engine.decode_buffer_manager_record(record, deep)
                        expected = Outcome(outcome.kind, outcome.cause, slice_number, index, 0x2C7, outcome.opening,
                                           outcome.granule, min(outcome.held, engine.HELD_LIMIT))
                        assert decoded == expected and fragment_id == 0xBEEF, (hex(record), decoded)
    counter = engine.counter_record(0x07, 0xABCDEF)
    assert engine.decode_status_record(counter, deep=True) == {"kind": "counter", "address": 7, "value": 0xABCDEF}

    # the engine's own records of an upper index
    generator = random.Random(15)
    keys = slot_keys(generator, [(3, 0x1C4)])
    model = deep_engine()
    outcome = model.fragment(keys[(3, 0x1C4)], 0x155, 0)
    decoded, _ = engine.decode_buffer_manager_record(model.record(outcome, 9), deep=True)
    assert decoded.index == 0x1C4 and decoded.opening and decoded.kind == engine.GRANT
    model.config_write(engine.CFG_HIGH_THRESHOLD, 4095)
    model.config_write(engine.CFG_LOW_THRESHOLD, 4095)
    assert [engine.decode_status_record(record, deep=True)["index"] for record in model.victims] == [0x1C4]


def main():
    checks = [check_hash, check_key_order, check_refusals, check_ceiling, check_specification_1_2, check_eviction_order,
              check_quota_boundary, check_pressure_extra, check_random_traffic, check_deep_hash, check_deep_refusals,
              check_deep_heap, check_deep_crowding, check_deep_records]
    failed = 0
    for check in checks:
        try:
            check()
        except Exception as error:
            failed += 1
            print(f"{check.__name__}: FAIL {type(error).__name__} {error}")
            continue
        print(f"{check.__name__}: pass")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
