"""Quick checks of the reference model: python3 -m model.selftest"""

import random
import sys

from model import engine
from model.engine import Engine, Variant, flow_hash, older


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
        model = Engine(variant)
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


def main():
    checks = [check_hash, check_key_order, check_refusals, check_ceiling, check_specification_1_2, check_eviction_order,
              check_quota_boundary, check_pressure_extra, check_random_traffic]
    for check in checks:
        check()
        print(f"{check.__name__}: pass")
    print(f"{len(checks)} passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
