"""Directed cases of the top-level testbench, written to tests/cases (--check compares instead). With --deep,
the programs of the deep-context derivative, written to tests/cases/deep."""

import itertools
import multiprocessing
import os
import random
import sys
from collections import Counter
from pathlib import Path

from model import engine
from model.engine import (Engine, Variant, flow_hash, fragment_descriptor, release_descriptor,
                          config_descriptor, counter_descriptor)

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
DEEP_FOLDER = CASE_FOLDER / "deep"

# operation codes, as the bench decodes them
OP_END = 0x00
OP_SEND = 0x01
OP_DRAIN = 0x02
OP_EXPECT_VICTIM = 0x03
OP_VICTIMS_DONE = 0x04
OP_WAIT = 0x05
OP_STAT = 0x06
OP_CREDIT = 0x07
OP_RESET = 0x08
OP_TALLY = 0x09
OP_MARK = 0x0A
OP_LABEL = 0x0B

SEND_EXPECT_BLOCKED = 1 << 9
SEND_MODEL_FIELDS = 1 << 10
SEND_HELD_VALID = 1 << 11
HELD_SHIFT = 12
HELD_LIMIT = 2047

STAT_READY = 0
STAT_LOW = 1
STAT_RANDOM = 2
STAT_LOW_FOR = 3

CREDIT_NORMAL = 0
CREDIT_STOP = 1
CREDIT_SLOW = 2
CREDIT_STOP_FOR = 3
CREDIT_SATURATE = 4

NO_INITIAL_CREDITS = 0xFF
EARLY_CREDITS = 0x80

EXPECT_ORDERED = 1 << 0
EXPECT_OPTIONAL = 1 << 1

# idle cycles on each side of a configuration write, which takes effect within a few cycles
CONFIG_GAP = 16

OUTCOME_OPEN = 1 << 0
OUTCOME_CONTINUE = 1 << 1
ANY_GRANT = OUTCOME_OPEN | OUTCOME_CONTINUE
ANY_OUTCOME = 0x3F


def slot_fields(slice_number, index):
    """Slice and index of a send's expect word. Index bit 8 of the derivative sits above the slice, so
    that the release's fields keep their places."""
    return ((index >> 8) << 18) | (slice_number << 16) | ((index & 0xFF) << 8)


def outcome_bit(outcome):
    if outcome.kind == engine.GRANT:
        return OUTCOME_OPEN if outcome.opening else OUTCOME_CONTINUE
    return 1 << (outcome.cause + 1)


VARIANTS = [Variant(*choice) for choice in itertools.product(
    (False, True), (False, True), (True, False), (0, 4), (False, True))]


class KeySource:
    """Keys for chosen table slots, found by trial under the hash."""

    def __init__(self, seed, index_bits=8):
        self.random = random.Random(seed)
        self.index_bits = index_bits
        self.buckets = {}
        self.used = set()

    def hash(self, key, seed_value):
        return flow_hash(key, seed_value, self.index_bits)

    def _key_for(self, slot, seed_value):
        bucket = self.buckets.setdefault((slot, seed_value), [])
        while not bucket:
            key = self.random.getrandbits(96)
            slice_number, index, _ = self.hash(key, seed_value)
            self.buckets.setdefault(((slice_number, index), seed_value), []).append(key)
        return bucket.pop()

    def at(self, slice_number, index, seed_value=0):
        self.used.add((slice_number, index, seed_value))
        return self._key_for((slice_number, index), seed_value)

    def fresh(self, slice_number=None, seed_value=0):
        while True:
            number = self.random.randrange(4) if slice_number is None else slice_number
            index = self.random.randrange(1 << self.index_bits)
            if (number, index, seed_value) not in self.used:
                return self.at(number, index, seed_value)

    def other_tag(self, key, seed_value=0):
        slice_number, index, tag = self.hash(key, seed_value)
        while True:
            other = self._key_for((slice_number, index), seed_value)
            if self.hash(other, seed_value)[2] != tag:
                return other


class Case:
    """A descriptor stream with the outcomes that every variant of the model agrees on."""

    def __init__(self, name, seed, ceiling=False, deep=False):
        self.name = name
        self.deep = deep
        self.ceiling = ceiling or deep
        if deep:
            self.engines = [Engine(variant, True, True, True) for variant in VARIANTS]
        else:
            self.engines = [Engine(variant, ceiling) for variant in VARIANTS]
        geometry = self.engines[0].geometry
        self.index_bits = geometry.index_bits
        self.indexes = geometry.indexes
        self.contexts = geometry.contexts
        self.crowd_reset = geometry.crowd_reset
        reset_config = self.engines[0].config
        self.thresholds = (reset_config.low_threshold, reset_config.high_threshold)
        self.keys = KeySource(seed, self.index_bits)
        self.random = random.Random(seed + 1)
        self.lines = []
        self.fragment_id = 0
        self.unknown = False
        self.flood = False
        self.auto_tick = False
        self.tick_period = 256
        self.victim_marks = [0] * len(self.engines)
        self.source_slices = {}
        self.held_lines = {}
        self.flow_keys = {}
        self.warnings = []

    # output

    def emit(self, op, arg=0, expect=0, descriptor=0, note=None):
        line = f"{op:02x}{arg & 0xFFFFFF:06x}{expect & 0xFFFFFFFF:08x}{descriptor:032x}"
        if note:
            line += f"  // {note}"
        self.lines.append(line)

    def label(self, text):
        assert len(text) <= 16
        self.emit(OP_LABEL, descriptor=int.from_bytes(text.encode().rjust(16, b"\0"), "big"), note=text)

    def warn(self, text):
        self.warnings.append(f"{self.name}: {text}")

    def hash(self, key, seed_value=0):
        return flow_hash(key, seed_value, self.index_bits)

    def upper(self, index):
        """The index in the upper half of the derivative's table, so that its records carry index bit 8."""
        return index | 0x100 if self.deep else index

    # descriptors

    def frag(self, key, source, traffic_class=0, gap=0, extra=0):
        descriptor = fragment_descriptor(key, source, traffic_class, self.fragment_id)
        self.fragment_id = (self.fragment_id + 1) & 0xFFFF
        held = {min(model.held[source], HELD_LIMIT) for model in self.engines}
        seed = self.engines[0].config.seed
        slice_number, index, tag = self.hash(key, seed)
        self.flow_keys[(slice_number, index, tag, source, seed)] = key
        outcomes = [model.fragment(key, source, traffic_class) for model in self.engines]
        mask = 0
        for outcome in outcomes:
            mask |= outcome_bit(outcome)
        if self.unknown:
            mask = ANY_OUTCOME
        mask |= extra
        first = outcomes[0]
        expect = (mask << 24) | slot_fields(first.slice_number, first.index)
        arg = gap | SEND_MODEL_FIELDS
        if self._held_known(source, first.slice_number) and len(held) == 1:
            arg |= SEND_HELD_VALID | (held.pop() << HELD_SHIFT)
            self.held_lines.setdefault(source, []).append(len(self.lines))
        self.emit(OP_SEND, arg, expect, descriptor)
        self._after_descriptor()
        return outcomes[0]

    def _held_known(self, source, slice_number):
        """Grants and splices of one source reach the quota counter in stream order only while they
        all pass through one slice, so a second slice, a release or an eviction of the source
        withdraws every held count expected for it since the last drain."""
        slices = self.source_slices.setdefault(source, set())
        slices.add(slice_number)
        if len(slices) > 1:
            self._forget_held(source)
        return not self.unknown and not self.flood and slices == {slice_number}

    def _forget_held(self, source):
        for number in self.held_lines.pop(source, []):
            line = self.lines[number]
            arg = int(line[2:8], 16) & ~(SEND_HELD_VALID | (HELD_LIMIT << HELD_SHIFT))
            self.lines[number] = line[:2] + f"{arg:06x}" + line[8:]

    def release(self, key, source, gap=0):
        self.source_slices.setdefault(source, set()).add(-1)
        self._forget_held(source)
        descriptor = release_descriptor(key, source)
        results = {model.release(key, source) for model in self.engines}
        slice_number, index, _ = self.hash(key, self.engines[0].config.seed)
        self.emit(OP_SEND, gap | SEND_MODEL_FIELDS, slot_fields(slice_number, index), descriptor)
        self._after_descriptor()
        return results

    def config(self, address, data, blocked=False):
        for model in self.engines:
            model.config_write(address, data)
        settle = CONFIG_GAP
        if address == engine.CFG_TICK_PERIOD:
            # the tick running at the write may still take the old period
            settle += self.tick_period
            self.tick_period = max(data & 0xFFFF, 1)
        if blocked:
            self.emit(OP_SEND, SEND_EXPECT_BLOCKED, 0, config_descriptor(address, data))
        else:
            self.emit(OP_SEND, CONFIG_GAP, 0, config_descriptor(address, data))
            self.wait(settle)
        self._after_descriptor()

    def counter(self, address, gap=0):
        self.emit(OP_SEND, gap, 0, counter_descriptor(address))

    def _after_descriptor(self):
        if self.auto_tick:
            for model in self.engines:
                model.tick = (model.tick + 1) & engine.KEY_MASK
                if model.variant.eager_eviction:
                    model.settle()
        if self.flood or self.unknown:
            return
        eager = [(model, mark) for model, mark in zip(self.engines, self.victim_marks)
                 if model.variant.eager_eviction]
        if all(len(model.victims) > mark for model, mark in eager):
            self.drain()

    # bench control

    def wait(self, cycles):
        self.emit(OP_WAIT, cycles)

    def stat(self, mode, parameter=0):
        for model in self.engines:
            model.status_held = mode == STAT_LOW
        self.emit(OP_STAT, mode | (parameter << 4))

    def credit(self, mode, parameter=0):
        self.emit(OP_CREDIT, mode | (parameter << 4))

    def tally(self):
        self.emit(OP_TALLY)

    def free_running(self):
        self.unknown = True

    def reset(self, length=8, credit_delay=16, offset=0, offer=None):
        expect = 1 if offer is not None else 0
        self.emit(OP_RESET, length | (credit_delay << 8) | (offset << 16), expect, offer or 0)
        for model in self.engines:
            model.reset()
        self.unknown = False
        self.tick_period = 256
        self.victim_marks = [0] * len(self.engines)
        self.source_slices = {}
        self.held_lines = {}
        self.flow_keys = {}

    def drain(self, quiet=64, ordered=False):
        self.emit(OP_DRAIN, quiet)
        for model, mark in zip(self.engines, self.victim_marks):
            model.settle()
            for record in model.victims[mark:]:
                self._forget_held((record >> 10) & 0x3FF)
        self.source_slices = {}
        self.held_lines = {}
        found = [model.victims[mark:] for model, mark in zip(self.engines, self.victim_marks)]
        self.victim_marks = [len(model.victims) for model in self.engines]
        if self.unknown:
            self.emit(OP_VICTIMS_DONE, 1)
            return
        self._expect_victims(found, ordered)
        self._align_variants()

    def _expect_victims(self, found, ordered):
        """Victims of every variant are required, those of some variants are allowed."""
        required = Counter(found[0])
        allowed = Counter()
        for victims in found:
            required &= Counter(victims)
            allowed |= Counter(victims)
        optional = allowed - required
        if ordered:
            for slice_number in range(4):
                orders = {tuple(record for record in victims
                                if record in required and (record >> 28) & 3 == slice_number) for victims in found}
                if len(orders) > 1:
                    self.warn(f"victim order of slice {slice_number} left unchecked at drain {len(self.lines)}")
                    ordered = False
        for record in sorted(optional.elements()):
            self.emit(OP_EXPECT_VICTIM, EXPECT_OPTIONAL, record)
        for record in found[0]:
            if required[record]:
                required[record] -= 1
                self.emit(OP_EXPECT_VICTIM, EXPECT_ORDERED if ordered else 0, record)
        self.emit(OP_VICTIMS_DONE, 0)

    def _align_variants(self):
        """Release every context that only some variants still hold, so that they agree again."""
        sets = [model.contexts() for model in self.engines]
        differing = set().union(*sets) - set.intersection(*sets)
        seed = self.engines[0].config.seed
        flows = sorted({context[:4] for context in differing})
        for slice_number, index, tag, source in flows:
            key = self.flow_keys.get((slice_number, index, tag, source, seed))
            if key is None:
                break
            self.release(key, source)
        summaries = {model.summary() for model in self.engines}
        if len(summaries) > 1:
            self.warn(f"variants diverge after drain {len(self.lines)}")
            self.unknown = True

    def ticks(self, count):
        """Let count ticks pass with the input idle."""
        self.drain()
        self.wait(count * self.tick_period)
        for model in self.engines:
            model.advance(count)
        self.drain()

    def evict_all(self, ordered=True):
        flood = self.flood
        self.flood = True
        self.config(engine.CFG_HIGH_THRESHOLD, 4095)
        self.config(engine.CFG_LOW_THRESHOLD, 4095)
        self.flood = flood
        self.drain(ordered=ordered)
        self.config(engine.CFG_LOW_THRESHOLD, self.thresholds[0])
        self.config(engine.CFG_HIGH_THRESHOLD, self.thresholds[1])
        self.drain()

    def finish(self):
        self.drain()
        self.tally()
        self.emit(OP_END)
        for model in self.engines:
            model.check()
        return "\n".join(self.lines) + "\n"


# basic run

def case_basic(ceiling=False, deep=False):
    case = Case("basic", 101, ceiling, deep)
    keys = case.keys

    case.label("one flow")
    flow = keys.fresh()
    for _ in range(24):
        case.frag(flow, 17, 1)
    case.counter(engine.STAT_GRANTED)
    case.drain()

    case.label("all slices")
    flows = [keys.fresh(slice_number) for slice_number in range(4) for _ in range(2)]
    for _ in range(5):
        for number, key in enumerate(flows):
            case.frag(key, 40 + number, number & 7, gap=case.random.choice((0, 0, 1, 2)))
    case.drain()

    case.label("releases")
    for number in range(4):
        case.release(flows[number], 40 + number)
    case.release(keys.fresh(), 3)
    case.release(flows[4], 41)
    case.frag(flows[0], 40)
    case.frag(flows[4], 44)
    case.counter(engine.STAT_RELEASED)
    case.drain()

    case.label("release in flow")
    flow = keys.fresh()
    for _ in range(4):
        case.frag(flow, 99)
    case.release(flow, 99)
    for _ in range(3):
        case.frag(flow, 99)
    case.drain()

    case.label("config change")
    flow = keys.fresh()
    for _ in range(3):
        case.frag(flow, 200, 2)
    case.config(engine.CFG_SEED_HIGH, 0x5A5A1234)
    for _ in range(3):
        case.frag(flow, 200, 2)
    case.config(engine.CFG_SEED_LOW, 0xDEADBEEF)
    case.frag(flow, 200, 2)
    for address in (0x08, 0x0F, 0x18, 0x20, 0xFF):
        case.config(address, 0x12345678)
    case.config(engine.CFG_LOW_THRESHOLD, 10)
    case.config(engine.CFG_HIGH_THRESHOLD, 20)
    case.config(engine.CFG_CLASS_LIMIT + 2, 1)
    case.config(engine.CFG_CROWD_LEVEL, 400 if case.deep else 200)
    case.config(engine.CFG_TICK_PERIOD, 100)
    case.config(engine.CFG_AGE_TIMEOUT, 3100)
    case.config(engine.CFG_QUOTA_OFFSET, 900)
    for traffic_class in range(8):
        case.config(engine.CFG_CLASS_LIMIT + traffic_class, 0xABC00 + 300 + 17 * traffic_class)
    for _ in range(3):
        case.frag(flow, 200, 2, gap=1)
    case.config(engine.CFG_SEED_HIGH, 0)
    case.config(engine.CFG_SEED_LOW, 0)
    case.frag(flow, 200, 2)
    case.drain()

    case.label("counters")
    for address in list(range(0x0A)) + [0x3F, 0x40, 0x47, 0xFF]:
        case.counter(address)
    return case


# refusals run

def case_refusals(ceiling=False, deep=False):
    case = Case("refusals", 202, ceiling, deep)
    keys = case.keys

    case.label("same tag source")
    flow = keys.fresh()
    case.frag(flow, 5)
    case.frag(flow, 5)
    case.frag(flow, 6)
    case.frag(flow, 6)
    case.release(flow, 6)
    case.frag(flow, 5)
    case.release(flow, 5)
    case.frag(flow, 6)
    case.counter(engine.STAT_INDEX_CONFLICT)
    case.drain()

    case.label("tag conflict")
    first = keys.fresh()
    second = keys.other_tag(first)
    case.frag(first, 9)
    case.frag(second, 9)
    case.frag(second, 10)
    case.frag(first, 9)
    case.drain()

    case.label("context full")
    flow = keys.fresh()
    for _ in range(254):
        case.frag(flow, 33)
    case.drain()
    case.frag(flow, 33)
    case.frag(flow, 33, gap=2)
    case.frag(flow, 33)
    case.counter(engine.STAT_CONTEXT_FULL)
    case.drain()

    case.label("DR4 over 255")
    long_flow = keys.fresh()
    for _ in range(260):
        case.frag(long_flow, 34)
    case.drain()
    case.release(flow, 33)
    case.release(long_flow, 34)
    case.frag(long_flow, 34)
    case.drain()
    case.tally()

    case.label("DR5 slice full")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 1)
    case.config(engine.CFG_AGE_TIMEOUT, 300)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    case.config(engine.CFG_CROWD_LEVEL, case.contexts)
    case.stat(STAT_LOW)
    for _ in range(64):
        case.frag(keys.fresh(1), 300, gap=3)
    case.wait(700)
    slots = [keys.at(0, index) for index in range(case.contexts)]
    for number, key in enumerate(slots):
        case.frag(key, 400 + number)
    for source in (501, 502, 503):
        case.frag(keys.at(0, case.contexts), source)
    case.frag(slots[10], 410)
    case.frag(keys.other_tag(slots[7]), 407)
    case.free_running()
    case.config(engine.CFG_AGE_TIMEOUT, 4000)
    case.stat(STAT_READY)
    case.drain()
    case.tally()
    return case


def heap_sifts(case, heap_slice):
    keys = case.keys
    case.label(f"DR2 heap sifts {heap_slice}")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 2)
    case.config(engine.CFG_CROWD_LEVEL, case.contexts)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    case.auto_tick = True

    # 150 contexts open first and the count then stays between 40 and 200, twice as many in the
    # derivative, so that sifts reach the last heap level
    scale = case.indexes // 256
    live = {}
    free_slots = list(range(case.indexes))
    case.random.shuffle(free_slots)
    for _ in range(150 * scale):
        index = free_slots.pop()
        live[index] = [keys.at(heap_slice, index), 100 + index, 1]
        case.frag(live[index][0], live[index][1])
    for _ in range(500):
        choice = case.random.random()
        if choice < 0.55:
            index = case.random.choice(list(live))
            if live[index][2] < 6:
                live[index][2] += 1
                case.frag(live[index][0], live[index][1])
        elif choice < 0.78 and len(live) > 40 * scale:
            index = case.random.choice(list(live))
            case.release(live[index][0], live[index][1])
            del live[index]
            free_slots.insert(0, index)
        elif len(live) < 200 * scale:
            index = free_slots.pop()
            live[index] = [keys.at(heap_slice, index), 100 + index, 1]
            case.frag(live[index][0], live[index][1])
    case.auto_tick = False
    case.drain()
    case.evict_all()


def flop_release(case, heap_slice):
    keys = case.keys
    case.label(f"flop release {heap_slice}")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 1)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    case.config(engine.CFG_AGE_TIMEOUT, 8000)

    # the upper levels hold 63 entries in flops, 127 in the derivative, and nine more contexts reach the
    # memory levels
    flop_entries = case.indexes // 4 - 1
    nodes = {0x2C: 5, 0x24: 62}
    if case.deep:
        nodes[0x12C] = 126
    order = [index for index in range(case.indexes) if index not in nodes]
    case.random.shuffle(order)
    order = order[:flop_entries + 9 - len(nodes)]
    for index, node in sorted(nodes.items(), key=lambda item: item[1]):
        order.insert(node - 1, index)
    flows = {index: (keys.at(heap_slice, index), (600 + index) & 0x3FF) for index in order}

    # keys rise with every opening, so the heap fills in arrival order and node n holds the nth
    # context: 0x2C at node 5, 0x24 at node 62, and in the derivative 0x12C, which differs from
    # 0x2C in index bit 8 alone, at node 126
    case.auto_tick = True
    for index in order:
        case.frag(*flows[index], gap=8)
    case.auto_tick = False
    case.drain()
    case.release(*flows[0x2C])
    case.drain()
    case.evict_all()
    case.tally()


def settle_window(case, pressure_slice):
    keys = case.keys
    case.label(f"settle window {pressure_slice}")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 16)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    indexes = (case.upper(0x31), 0x72, case.upper(0xB5))
    flows = [(keys.at(pressure_slice, index), 650 + number) for number, index in enumerate(indexes)]
    for flow in flows:
        for _ in range(20):
            case.frag(*flow)
        case.ticks(1)

    # 60 granules held leave 1,988 free (1,984 without the prefetch queue), and the first chain
    # brings both counts over the high threshold, so exactly one context goes
    case.config(engine.CFG_HIGH_THRESHOLD, 2002)
    case.config(engine.CFG_LOW_THRESHOLD, 2000)
    case.drain(ordered=True)
    case.config(engine.CFG_LOW_THRESHOLD, case.thresholds[0])
    case.config(engine.CFG_HIGH_THRESHOLD, case.thresholds[1])
    case.evict_all()
    case.tally()


def over_quota_limit(case):
    """A heavy source holds 20 granules and opens a late context of up to 5 more while over this limit. Under
    the per-source ceiling the limit is 13, so that those 25 stay below twice the limit."""
    return 13 if case.ceiling else 10


def limit_order(case):
    keys = case.keys
    case.label("limit order")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 16)
    case.config(engine.CFG_CLASS_LIMIT + 6, over_quota_limit(case))
    case.config(engine.CFG_QUOTA_OFFSET, 500)
    case.config(engine.CFG_AGE_TIMEOUT, 3000)

    # all three in one slice, where the order of victims is checked: the last context opens with
    # its source over the written limit, is keyed 500 ticks back and goes first
    heavy = keys.at(3, case.upper(0x40))
    for _ in range(20):
        case.frag(heavy, 310, 6)
    case.ticks(2)
    plain = keys.at(3, 0x81)
    for _ in range(4):
        case.frag(plain, 311, 0)
    case.ticks(2)
    late = keys.at(3, case.upper(0xC2))
    for _ in range(3):
        case.frag(late, 310, 6)
    case.ticks(1)
    case.evict_all()
    case.tally()


def quota_boundary(case):
    keys = case.keys
    case.label("quota boundary")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 16)
    case.config(engine.CFG_CLASS_LIMIT + 4, 6)
    case.config(engine.CFG_QUOTA_OFFSET, 500)
    case.config(engine.CFG_AGE_TIMEOUT, 3000)

    # source 320 holds exactly its limit of 6 when it opens its second context, which is keyed 500
    # ticks back and goes first; source 322 holds one less and its second context goes last
    at_limit = keys.at(1, case.upper(0x18))
    for _ in range(6):
        case.frag(at_limit, 320, 4)
    case.ticks(2)
    below_limit = keys.at(1, 0x59)
    for _ in range(5):
        case.frag(below_limit, 322, 4)
    case.ticks(2)
    case.frag(keys.at(1, case.upper(0x9A)), 321, 0)
    case.ticks(2)
    case.frag(keys.at(1, 0xDB), 320, 4)
    case.ticks(2)
    case.frag(keys.at(1, case.upper(0x3C)), 322, 4)
    case.ticks(1)
    case.evict_all()
    case.tally()


def pressure_rounds(case, flows):
    """Each round sets the thresholds so that one 20-granule chain lifts the free count above the high
    threshold, with or without the prefetch queue. A second context may go with it, since pressure can
    evict one more than it needs, and the model then releases it."""
    models = case.engines
    for _ in range(len(flows) - 1):
        if not models[0].contexts():
            return
        free = models[0].free_count
        case.config(engine.CFG_HIGH_THRESHOLD, free + 16)
        case.config(engine.CFG_LOW_THRESHOLD, free + 8)
        case.drain(ordered=True)
        case.config(engine.CFG_LOW_THRESHOLD, case.thresholds[0])
        case.config(engine.CFG_HIGH_THRESHOLD, case.thresholds[1])
        case.drain()


def slice_order(case):
    keys = case.keys
    case.label("slice order")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 16)
    case.config(engine.CFG_QUOTA_OFFSET, 0)

    # the oldest contexts lie in the higher slices, so a victim select that keeps the lower slice or the
    # younger key evicts the wrong one in the first round
    flows = [(keys.at(slice_number, case.upper(0x47 + slice_number)), 660 + slice_number)
             for slice_number in (3, 1, 2, 0)]
    for flow in flows:
        for _ in range(20):
            case.frag(*flow)
        case.ticks(2)
    pressure_rounds(case, flows)
    case.evict_all()
    case.tally()


def slice_ties(case):
    keys = case.keys
    case.label("slice ties")
    case.reset()

    # one tick lasts 65,535 cycles, so all four contexts share a key and the lower slice goes first
    case.config(engine.CFG_TICK_PERIOD, 0xFFFF)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    flows = [(keys.at(slice_number, case.upper(0x2B)), 670 + slice_number) for slice_number in (3, 2, 1, 0)]
    for flow in flows:
        for _ in range(20):
            case.frag(*flow)
    case.drain()
    pressure_rounds(case, flows)
    case.evict_all()
    case.tally()


# eviction run

def case_eviction(ceiling=False, deep=False):
    case = Case("eviction", 303, ceiling, deep)
    keys = case.keys

    case.label("pressure")
    case.config(engine.CFG_TICK_PERIOD, 64)
    flows = [keys.fresh() for _ in range(10)]
    for number, key in enumerate(flows):
        for _ in range(200):
            case.frag(key, 60 + number)
        case.ticks(2)
    for number, key in enumerate(flows[1:], start=1):
        case.release(key, 60 + number)
    case.drain()
    case.tally()

    case.label("over quota")
    case.config(engine.CFG_CLASS_LIMIT + 3, over_quota_limit(case))
    case.config(engine.CFG_QUOTA_OFFSET, 500)
    case.config(engine.CFG_AGE_TIMEOUT, 3000)
    heavy = keys.fresh()
    for _ in range(20):
        case.frag(heavy, 300, 3)
    case.ticks(4)
    normal = keys.fresh()
    for _ in range(10):
        case.frag(normal, 301, 0)
    case.ticks(4)
    late = keys.fresh()
    for _ in range(5):
        case.frag(late, 300, 3)
    case.ticks(1)
    case.evict_all()
    case.config(engine.CFG_CLASS_LIMIT + 3, 256)

    case.label("age")
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    case.config(engine.CFG_AGE_TIMEOUT, 40)
    first = keys.fresh()
    for _ in range(3):
        case.frag(first, 70)
    case.ticks(30)
    second = keys.fresh()
    case.frag(second, 71)
    case.ticks(15)
    case.ticks(30)
    case.config(engine.CFG_AGE_TIMEOUT, 4000)
    case.drain()
    case.tally()

    heap_sifts(case, 0)

    case.label("crowd flood")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 1)
    case.config(engine.CFG_CROWD_LEVEL, 16)
    case.auto_tick = True
    case.flood = True
    slots = [(slice_number, index) for slice_number in range(4)
             for index in case.random.sample(range(case.indexes), 30)]
    case.random.shuffle(slots)
    for number, (slice_number, index) in enumerate(slots):
        case.frag(keys.at(slice_number, index), 512 + number)
    case.flood = False
    case.auto_tick = False
    case.drain()
    case.tally()

    case.label("DR1 in flight")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 64)
    target = keys.fresh()
    for _ in range(5):
        case.frag(target, 80)
    case.ticks(2)
    others = [keys.fresh() for _ in range(8)]
    for number, key in enumerate(others):
        for _ in range(200):
            case.frag(key, 81 + number)
        case.ticks(1)
    case.free_running()
    case.config(engine.CFG_HIGH_THRESHOLD, 640)
    case.config(engine.CFG_LOW_THRESHOLD, 600)
    for number in range(30):
        case.frag(target, 80)
        case.frag(others[0], 81)
        if number == 6:
            case.release(target, 80)
        if number == 12:
            case.release(others[0], 81)
    case.drain()
    case.tally()

    # a release must remove exactly its own entry from the flop levels, also beside an index that
    # differs from it in one bit. in the derivative the second half of the pairs differ in bit 8
    for heap_slice in range(4):
        case.label(f"heap deletes {heap_slice}")
        case.reset()
        case.config(engine.CFG_TICK_PERIOD, 16)
        lows = [0x05, 0x12, 0x21, 0x33, 0x44, 0x50, 0x67, 0x71, 0x82, 0x96, 0xA3, 0xB4, 0xC0, 0xD6, 0xE1, 0xF7]
        pairs = []
        for number, low in enumerate(lows):
            bit = 0x100 if case.deep and number >= 8 else 0x08
            pair = [(keys.at(heap_slice, low), 200 + number), (keys.at(heap_slice, low | bit), 240 + number)]
            if number % 2:
                pair.reverse()
            pairs.append((pair, bit))
        for (first, second), _ in pairs:
            case.frag(*first)
            case.ticks(1)
            case.frag(*second)
            case.frag(*second)
            case.ticks(1)
        singles = [(keys.at(heap_slice, index), 300 + index) for index in (0x0E, 0x1F, 0x2A, 0x3C, 0x4B, 0x5D, 0x6E, 0x7F)]
        for key, source in singles:
            case.frag(key, source)
            case.ticks(1)
        for number, (pair, bit) in enumerate(pairs):
            high = [flow for flow in pair if case.hash(flow[0])[1] & bit][0]
            low = [flow for flow in pair if not case.hash(flow[0])[1] & bit][0]
            case.release(*(high if number % 4 != 3 else low))
        for key, source in singles[::2]:
            case.release(key, source)
        case.drain()
        case.evict_all()
        case.tally()

    # every slice is its own instance, so the heap and word-buffer cases run in each
    for heap_slice in range(1, 4):
        heap_sifts(case, heap_slice)
    for heap_slice in range(4):
        flop_release(case, heap_slice)
    for pressure_slice in range(4):
        settle_window(case, pressure_slice)
    limit_order(case)
    quota_boundary(case)
    slice_order(case)
    slice_ties(case)
    return case


# free list run

def case_freelist(ceiling=False, deep=False):
    case = Case("freelist", 404, ceiling, deep)
    keys = case.keys
    models = case.engines

    case.label("drain to zero")
    case.config(engine.CFG_TICK_PERIOD, 64)
    case.config(engine.CFG_LOW_THRESHOLD, 0)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    large = [keys.fresh() for _ in range(8)]
    for number, key in enumerate(large):
        for _ in range(250):
            case.frag(key, 100 + number)
        case.ticks(1)
    small = []
    for number, size in enumerate((1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 4)):
        key = keys.fresh()
        small.append((key, 120 + number, size))
        for _ in range(size):
            case.frag(key, 120 + number)
    case.drain()
    assert models[0].free_count == 0
    case.frag(small[0][0], small[0][1])
    empty_flow = keys.fresh()
    case.frag(empty_flow, 140)
    case.counter(engine.STAT_FREE_EMPTY)
    case.drain()

    sinks = []

    def sink(count):
        for _ in range(count):
            if not sinks or sinks[-1][2] == 255:
                sinks.append([keys.fresh(), 150 + len(sinks), 0])
            if case.frag(sinks[-1][0], sinks[-1][1]).kind == engine.GRANT:
                sinks[-1][2] += 1

    def held_context():
        if small:
            return small.pop(0)[:2]
        key, source, _ = sinks.pop(0)
        return key, source

    case.label("DR3 splice pop")
    for level in (0, 1, 2, 3, 4, 5, 1, 0, 2):
        while models[0].free_count < level:
            case.release(*held_context())
            case.drain()
        sink(models[0].free_count - level)
        case.drain()
        before = min(level, 2)
        sink(before)
        case.release(*held_context())
        sink(level - before)
        case.drain()
        sink(models[0].free_count)
        sink(1)
        case.drain()

    case.label("reopen after pop")
    waiting = keys.fresh()
    case.frag(waiting, 77)
    case.config(engine.CFG_LOW_THRESHOLD, 1)
    case.config(engine.CFG_HIGH_THRESHOLD, 1)
    case.drain()
    for _ in range(4):
        case.frag(waiting, 77)
    case.drain()
    case.evict_all(ordered=False)

    case.label("quota returned")
    case.config(engine.CFG_AGE_TIMEOUT, 3000)
    case.config(engine.CFG_QUOTA_OFFSET, 500)
    heavy = [keys.fresh(), keys.fresh()]
    for key in heavy:
        for _ in range(255):
            case.frag(key, 500)
    for key in heavy:
        case.release(key, 500)
    case.ticks(1)
    earlier = keys.fresh()
    for _ in range(3):
        case.frag(earlier, 600)
    case.ticks(4)
    later = keys.fresh()
    for _ in range(3):
        case.frag(later, 500)
    case.ticks(1)
    case.evict_all()

    case.label("held saturates")
    case.reset()
    case.config(engine.CFG_LOW_THRESHOLD, 0)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    if case.ceiling:
        # the ceiling would stop the source at 512 granules, short of the saturation that this case reads
        case.config(engine.CFG_CLASS_LIMIT + 5, 4095)
    hoard = [keys.fresh() for _ in range(9)]
    for number, key in enumerate(hoard):
        for _ in range(255 if number < 8 else 8):
            case.frag(key, 1000, 5)
    case.drain()
    assert models[0].free_count == 0 and models[0].held[1000] == engine.GRANULES
    case.frag(keys.fresh(), 1000, 5)
    case.frag(hoard[0], 1000, 5)
    case.frag(keys.other_tag(hoard[1]), 1001)
    case.frag(keys.fresh(), 1002)
    case.counter(engine.STAT_FREE_EMPTY)
    case.drain()
    for key in hoard:
        case.release(key, 1000)
    case.drain()
    case.frag(hoard[2], 1000, 5)
    case.drain()

    # links and splices of all four slices meet on the same banks, and the free list is emptied
    # and refilled in every round, so a lost or mixed link shows as a granule granted twice or a
    # free count that differs from the model
    case.label("bank contention")
    case.reset()
    case.config(engine.CFG_LOW_THRESHOLD, 0)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    for round_number in range(3):
        flows = [[(keys.fresh(slice_number), 700 + 40 * round_number + 8 * slice_number + number)
                  for number in range(8)] for slice_number in range(4)]
        for fragment in range(64):
            for number in range(8):
                for slice_number in range(4):
                    case.frag(*flows[slice_number][(number + fragment) % 8])
            if round_number > 0 and fragment == 40:
                for slice_number in range(4):
                    case.release(*flows[slice_number][round_number])
        extra = [(keys.fresh(slice_number), 690 + slice_number) for slice_number in range(4)]
        for flow in extra:
            case.frag(*flow)
        case.drain()
        for number in range(8):
            for slice_number in range(4):
                case.release(*flows[slice_number][number])
        for flow in extra:
            case.release(*flow)
        case.drain()
        assert models[0].free_count == engine.GRANULES
    return case


# back-pressure run

def case_backpressure(ceiling=False, deep=False):
    case = Case("backpressure", 505, ceiling, deep)
    keys = case.keys

    case.label("DR6 status hold")
    case.config(engine.CFG_TICK_PERIOD, 1)
    case.config(engine.CFG_AGE_TIMEOUT, 300)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    case.stat(STAT_LOW)
    for number in range(64):
        case.frag(keys.fresh(), 200 + number, gap=3)
        for model in case.engines:
            model.tick = (model.tick + 4) & engine.KEY_MASK
    case.wait(9000)
    for model in case.engines:
        model.advance(9000)
    case.frag(keys.fresh(), 299)
    case.flood = True
    case.stat(STAT_LOW_FOR, 300)
    case.counter(engine.STAT_GRANTED)
    case.config(engine.CFG_CROWD_LEVEL, case.crowd_reset, blocked=True)
    case.wait(400)
    for model in case.engines:
        model.advance(400)
    case.flood = False
    case.drain(ordered=True)
    case.config(engine.CFG_AGE_TIMEOUT, 4000)
    case.tally()

    case.label("credit stop")
    case.reset()
    case.credit(CREDIT_STOP_FOR, 2000)
    flows = [keys.fresh() for _ in range(25)]
    for _ in range(4):
        for number, key in enumerate(flows):
            case.frag(key, 600 + number)
    case.drain()
    case.tally()

    case.label("credit slow")
    case.credit(CREDIT_SLOW, 17)
    for _ in range(6):
        for number, key in enumerate(flows):
            case.frag(key, 600 + number)
    case.drain()
    case.credit(CREDIT_NORMAL)
    case.drain()

    case.label("credit saturate")
    case.reset(credit_delay=NO_INITIAL_CREDITS)
    case.wait(20)
    case.credit(CREDIT_SATURATE, 3000)
    flows = [keys.fresh() for _ in range(4)]
    for _ in range(150):
        for number, key in enumerate(flows):
            case.frag(key, 700 + number)
    case.drain()
    case.tally()

    case.label("status random")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 1)
    case.config(engine.CFG_CROWD_LEVEL, 16)
    case.stat(STAT_RANDOM, 30)
    case.auto_tick = True
    case.flood = True
    slots = [(slice_number, index) for slice_number in range(4)
             for index in case.random.sample(range(case.indexes), 30)]
    case.random.shuffle(slots)
    for number, (slice_number, index) in enumerate(slots):
        case.frag(keys.at(slice_number, index), 800 + number)
    case.flood = False
    case.auto_tick = False
    case.drain()
    case.stat(STAT_READY)
    case.tally()
    return case


# reset run

def case_reset(ceiling=False, deep=False):
    case = Case("reset", 606, ceiling, deep)
    keys = case.keys

    case.label("reset values")
    for address in range(1, 9):
        case.counter(address)
    case.frag(keys.fresh(), 1)
    case.drain()

    case.label("mid traffic")
    flows = [keys.fresh() for _ in range(8)]
    for _ in range(5):
        for number, key in enumerate(flows):
            case.frag(key, 10 + number)
    case.release(flows[0], 10)
    case.reset(offset=0)
    case.frag(flows[1], 11)
    case.counter(engine.STAT_GRANTED)
    case.drain()

    case.label("handshake cycles")
    flow = keys.fresh()
    for offset in range(13):
        case.frag(flow, 20)
        case.reset(offset=offset, credit_delay=(2, 16, EARLY_CREDITS | 2)[offset % 3])
        case.frag(flow, 20)
        case.drain()
        case.counter(engine.STAT_GRANTED)
        case.drain()

    case.label("reset with offer")
    case.reset(offer=fragment_descriptor(flow, 20, 0, 0x7777))
    case.frag(flow, 20)
    case.counter(engine.STAT_GRANTED)
    case.drain()

    case.label("long reset")
    case.frag(flow, 20)
    case.reset(length=100, offset=3)
    case.frag(flow, 20)
    case.drain()

    case.label("reset in hold")
    case.config(engine.CFG_TICK_PERIOD, 1)
    case.config(engine.CFG_CROWD_LEVEL, 8)
    case.stat(STAT_LOW)
    case.flood = True
    for number in range(60):
        case.frag(keys.fresh(number % 4), 900 + number)
    case.flood = False
    case.free_running()
    case.wait(300)
    case.reset(offset=0)
    case.stat(STAT_READY)
    case.frag(flow, 20)
    case.drain()
    case.tally()

    # a class limit written before a reset must be back at 256 after it, which shows only in the
    # order of eviction: with a limit of 1 the last context would be keyed as the oldest
    case.label("limits at reset")
    case.config(engine.CFG_CLASS_LIMIT + 5, 1)
    case.config(engine.CFG_CLASS_LIMIT + 2, 0)
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 16)
    heavy = [keys.fresh(2) for _ in range(3)]
    for _ in range(3):
        case.frag(heavy[0], 400, 5)
    case.ticks(2)
    plain = keys.fresh(2)
    case.frag(plain, 401, 0)
    case.ticks(2)
    for _ in range(2):
        case.frag(heavy[1], 400, 5)
    case.ticks(2)
    case.frag(heavy[2], 400, 2)
    case.ticks(2)
    case.evict_all()
    case.tally()

    # every class limit is back at 256 after a reset and stays there until it is written. each source
    # holds two granules in slice 1 already, so a limit left at 1 keys its context in slice 2 as over
    # quota and has it evicted early. classes 0 and 1 also open the first two contexts, so that a wrong
    # limit of theirs still moves a context that would be evicted first anyway
    case.label("every limit")
    for traffic_class in range(8):
        case.config(engine.CFG_CLASS_LIMIT + traffic_class, 1)
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 16)
    classes = [0, 1] + list(range(8))
    sources = [420 + number for number in range(len(classes))]
    holders = [keys.fresh(1) for _ in sources]
    for key, source in zip(holders, sources):
        case.frag(key, source)
        case.frag(key, source)
    case.ticks(1)
    for source, traffic_class in zip(sources, classes):
        case.frag(keys.fresh(2), source, traffic_class)
        case.ticks(1)
    for key, source in zip(holders, sources):
        case.release(key, source)
    case.evict_all()
    case.tally()
    return case


# ceiling run, for the ECO design

def case_ceiling(deep=False):
    case = Case("ceiling", 707, ceiling=True, deep=deep)
    keys = case.keys
    refused = 1 << (engine.CAUSE_CEILING + 1)

    # right after reset no chain has been spliced, so the bench also holds every grant to free-list order,
    # which a granule kept by a refused fragment would break
    case.label("below and at")
    case.config(engine.CFG_CLASS_LIMIT + 1, 3)
    flow = keys.fresh(0)
    neighbour = keys.fresh(1)
    for _ in range(6):
        case.frag(flow, 30, 1)
    case.frag(flow, 30, 1)
    case.frag(neighbour, 31, 0)
    case.frag(flow, 30, 1)
    case.frag(neighbour, 31, 0)
    case.frag(neighbour, 31, 0)
    case.frag(flow, 30, 1)
    case.frag(neighbour, 31, 0)

    # fragments of one source in different slices reach the quota read in either order, so the source's
    # flow in another slice waits for a settled count
    case.drain()
    case.frag(keys.fresh(2), 30, 1)
    case.counter(engine.STAT_CEILING)
    case.drain()

    case.label("opening refused")
    late = keys.fresh(3)
    case.frag(late, 30, 1)
    case.frag(late, 30, 1, gap=2)
    case.release(flow, 30)
    case.drain()
    case.frag(late, 30, 1)
    case.frag(late, 30, 1)
    case.counter(engine.STAT_CEILING)
    case.drain()

    # a release and a fragment of its source can meet either way at the quota word, and the
    # fragment's flow is released again so that both outcomes leave the same state
    case.label("release race")
    case.config(engine.CFG_CLASS_LIMIT + 1, 1)
    case.drain()
    first = keys.fresh(0)
    second = keys.fresh(1)
    case.release(late, 30)
    case.frag(first, 32, 1)
    case.frag(first, 32, 1)
    case.drain()
    case.release(first, 32)
    case.frag(second, 32, 1, extra=refused)
    case.release(second, 32)
    case.drain()

    case.label("larger counts")
    case.config(engine.CFG_CLASS_LIMIT + 2, 178)
    wide = [keys.fresh(number) for number in range(2)]
    for _ in range(255):
        case.frag(wide[0], 40, 2)
    for _ in range(100):
        case.frag(wide[1], 40, 2)
    case.drain()
    case.frag(wide[1], 40, 2)
    case.frag(wide[1], 40, 2)
    case.config(engine.CFG_CLASS_LIMIT + 2, 177)
    case.frag(wide[1], 40, 2)
    case.config(engine.CFG_CLASS_LIMIT + 2, 1024)
    case.frag(wide[1], 40, 2)
    case.counter(engine.STAT_CEILING)
    case.drain()

    # twice 2,048 is 4,096, which is 0 on 12 bits, and twice 4,095 is 8,190
    case.label("largest limits")
    for traffic_class, limit in ((4, 4095), (5, 2048), (6, 2047)):
        case.config(engine.CFG_CLASS_LIMIT + traffic_class, limit)
        for _ in range(3):
            case.frag(wide[1], 40, traffic_class)
        case.frag(keys.fresh(), 41, traffic_class)
    case.drain()

    case.label("limit zero")
    case.config(engine.CFG_CLASS_LIMIT + 7, 0)
    zero = keys.fresh(2)
    case.frag(zero, 42, 7)
    case.frag(zero, 42, 0)
    case.frag(zero, 42, 7)
    case.frag(zero, 42, 0)
    case.frag(keys.fresh(3), 43, 7)
    case.counter(engine.STAT_CEILING)
    case.drain()
    for key in wide:
        case.release(key, 40)
    case.release(zero, 42)
    case.drain()

    # every granule is held by sources below their ceiling, whose limit then drops, so that a new flow of
    # theirs meets the ceiling and a flow of a fresh source the empty list, in consecutive cycles
    case.label("ceiling, empty")
    case.reset()
    case.config(engine.CFG_LOW_THRESHOLD, 0)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    hoard = [keys.fresh(number % 4) for number in range(9)]
    for number, key in enumerate(hoard):
        for _ in range(255 if number < 8 else 8):
            case.frag(key, 100 + number, 3)
    case.drain()
    assert case.engines[0].free_count == 0
    case.config(engine.CFG_CLASS_LIMIT + 3, 100)
    for number in range(4):
        case.frag(keys.fresh(number), 100 + number, 3)
        case.frag(keys.fresh((number + 1) % 4), 120 + number, 0)
        case.frag(keys.fresh((number + 2) % 4), 124 + number, 0)
        case.frag(keys.fresh((number + 3) % 4), 104 + number, 3)
    case.frag(keys.fresh(0), 108, 3)
    case.frag(keys.fresh(0), 128, 0)
    case.counter(engine.STAT_CEILING)
    case.counter(engine.STAT_FREE_EMPTY)
    case.drain()
    case.release(hoard[8], 108)
    case.drain()
    case.frag(keys.fresh(1), 108, 3)
    case.frag(keys.fresh(2), 108, 3)
    case.drain()

    case.label("reset clears")
    case.counter(engine.STAT_CEILING)
    case.reset()
    case.counter(engine.STAT_CEILING)
    case.frag(keys.fresh(), 1, 0)
    case.drain()

    # crowding evicts in all four slices while every third opening is of class 7, whose limit is 0
    case.label("ceiling flood")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 1)
    case.config(engine.CFG_CROWD_LEVEL, 16)
    case.config(engine.CFG_CLASS_LIMIT + 7, 0)
    case.auto_tick = True
    case.flood = True
    slots = [(slice_number, index) for slice_number in range(4)
             for index in case.random.sample(range(case.indexes), 30)]
    case.random.shuffle(slots)
    for number, (slice_number, index) in enumerate(slots):
        case.frag(keys.at(slice_number, index), 512 + number, 7 if number % 3 == 2 else number % 7)
    case.flood = False
    case.auto_tick = False
    case.drain()
    case.counter(engine.STAT_CEILING)
    case.drain()
    case.tally()
    return case


# capacity run, for the deep-context derivative

def case_capacity():
    case = Case("capacity", 808, deep=True)
    keys = case.keys
    refused = case.contexts

    # keys rise with every opening at one tick a cycle, so the oldest contexts are the first opened; the
    # age timeout of 8,000 ticks outlasts the fill. a crowd level of 512 turns crowding off
    case.label("slice full")
    case.config(engine.CFG_TICK_PERIOD, 1)
    case.config(engine.CFG_AGE_TIMEOUT, 8000)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    case.config(engine.CFG_CROWD_LEVEL, case.indexes)

    # every index of slice 2 but the last, in random order
    order = list(range(case.contexts))
    case.random.shuffle(order)
    flows = {index: (keys.at(2, index), 100 + index) for index in order}
    case.auto_tick = True
    for index in order:
        case.frag(*flows[index])
    for source in (20, 21, 22):
        case.frag(keys.at(2, refused), source)
    case.frag(*flows[order[0]])
    case.auto_tick = False
    case.counter(engine.STAT_SLICE_FULL)
    case.counter(engine.STAT_GRANTED)
    case.drain()

    # the slice is crowded at once and trimmed to one context below the level, oldest first
    case.label("crowded at 480")
    case.flood = True
    case.config(engine.CFG_CROWD_LEVEL, case.crowd_reset)
    case.flood = False
    case.drain(ordered=True)
    case.auto_tick = True
    case.frag(keys.at(2, refused), 23)
    case.auto_tick = False
    case.counter(engine.STAT_EVICTED)
    case.drain()
    case.tally()

    # from reset the level is 480, so openings past it evict one context each
    case.label("crowd reset")
    case.reset()
    case.config(engine.CFG_TICK_PERIOD, 1)
    case.config(engine.CFG_AGE_TIMEOUT, 8000)
    case.config(engine.CFG_QUOTA_OFFSET, 0)
    order = list(range(case.indexes))
    case.random.shuffle(order)
    order = order[:case.crowd_reset + 10]
    case.auto_tick = True
    case.flood = True
    for index in order:
        case.frag(keys.at(1, index), 100 + index)
    case.flood = False
    case.auto_tick = False
    case.drain(ordered=True)
    case.counter(engine.STAT_EVICTED)
    case.drain()
    case.tally()
    return case


CASES = {
    "basic": case_basic,
    "refusals": case_refusals,
    "eviction": case_eviction,
    "freelist": case_freelist,
    "backpressure": case_backpressure,
    "reset": case_reset,
}


# programs of the ECO design with its per-source ceiling; every other run of the ECO design reads the frozen
# design's program, which the ceiling leaves unchanged
CEILING_CASES = {
    "ceiling": case_ceiling,
    "eviction_ceiling": lambda: case_eviction(True),
    "freelist_ceiling": lambda: case_freelist(True),
}


# programs of the deep-context derivative, one for each program that release 1.2 reads, and its capacity run
DEEP_CASES = {
    "basic": lambda: case_basic(deep=True),
    "refusals": lambda: case_refusals(deep=True),
    "eviction_ceiling": lambda: case_eviction(deep=True),
    "freelist_ceiling": lambda: case_freelist(deep=True),
    "backpressure": lambda: case_backpressure(deep=True),
    "reset": lambda: case_reset(deep=True),
    "ceiling": lambda: case_ceiling(deep=True),
    "capacity": case_capacity,
}


TABLES = {"release": CASES, "ceiling": CEILING_CASES, "deep": DEEP_CASES}


def program(request):
    """Text, warnings and line count of the program that a (table, name, ceiling) request names."""
    table, name, ceiling = request
    build = TABLES[table][name]
    case = build(True) if ceiling else build()
    return case.finish(), case.warnings, len(case.lines)


def programs(requests):
    """Programs are independent and seeded, so they are built in parallel on the cores this process may use."""
    workers = min(len(os.sched_getaffinity(0)), len(requests))
    if workers < 2:
        return [program(request) for request in requests]
    with multiprocessing.Pool(workers) as pool:
        return pool.map(program, requests, chunksize=1)


def main(arguments):
    check_only = "--check" in arguments
    stale = []
    if "--deep" in arguments:
        folder = DEEP_FOLDER
        requests = [("deep", name, False) for name in DEEP_CASES]
        ceiling_checks = []
    else:
        folder = CASE_FOLDER
        requests = [("release", name, False) for name in CASES] + [("ceiling", name, False) for name in CEILING_CASES]
        ceiling_checks = [("release", name, True) for name in CASES if f"{name}_ceiling" not in CEILING_CASES]
    results = dict(zip(requests + ceiling_checks, programs(requests + ceiling_checks)))

    for request in ceiling_checks:
        if results[request][0] != results[(request[0], request[1], False)][0]:
            print(f"{request[1]}: the per-source ceiling changes this program, so the ECO design needs its own")
            stale.append(f"{request[1]}_ceiling.hex")
    for request in requests:
        text, warnings, length = results[request]
        for warning in warnings:
            print("warning:", warning)
        path = folder / f"{request[1]}.hex"
        name = str(path.relative_to(CASE_FOLDER))
        if check_only:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
            continue
        folder.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"{name}: {length} lines")
    if stale:
        print("out of date:", " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
