"""Reference model of Sabarmati-REE at the transaction level, without cycles."""

from dataclasses import dataclass, field
from functools import lru_cache

SLICES = 4
INDEXES = 256
CONTEXTS = 255
DEEP_INDEXES = 512
DEEP_CONTEXTS = 511
GRANULES = 2048
SOURCES = 1024
MAX_COUNT = 255
KEY_MASK = 0x3FFF
COUNTER_MASK = 0xFFFFFF
HELD_LIMIT = 2047

KIND_FRAGMENT = 0
KIND_RELEASE = 1
KIND_CONFIG = 2
KIND_COUNTER = 3

GRANT = 1
REFUSAL = 2

CAUSE_INDEX_CONFLICT = 1
CAUSE_SLICE_FULL = 2
CAUSE_CONTEXT_FULL = 3
CAUSE_FREE_EMPTY = 4
CAUSE_CEILING = 5

VICTIM_PRESSURE = 0
VICTIM_AGE = 1
VICTIM_CROWDED = 2

CFG_SEED_LOW = 0x00
CFG_SEED_HIGH = 0x01
CFG_LOW_THRESHOLD = 0x02
CFG_HIGH_THRESHOLD = 0x03
CFG_AGE_TIMEOUT = 0x04
CFG_TICK_PERIOD = 0x05
CFG_QUOTA_OFFSET = 0x06
CFG_CROWD_LEVEL = 0x07
CFG_CLASS_LIMIT = 0x10

STAT_FREE_COUNT = 0x00
STAT_GRANTED = 0x01
STAT_INDEX_CONFLICT = 0x02
STAT_SLICE_FULL = 0x03
STAT_CONTEXT_FULL = 0x04
STAT_FREE_EMPTY = 0x05
STAT_RELEASED = 0x06
STAT_EVICTED = 0x07
STAT_CEILING = 0x08


def rotate_left(value, amount):
    value &= 0xFFFFFFFF
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


def mix(value):
    return value ^ (rotate_left(value, 5) & rotate_left(value, 11))


@lru_cache(maxsize=1 << 16)
def flow_hash(key, seed, index_bits=8):
    """Return (slice, index, tag) of a 96-bit key under a 64-bit seed. The 24 bits above the slice are
    split into the index and the tag."""
    seed_low = seed & 0xFFFFFFFF
    seed_high = (seed >> 32) & 0xFFFFFFFF
    first = (key & 0xFFFFFFFF) ^ seed_low
    second = ((key >> 32) & 0xFFFFFFFF) ^ seed_high
    third = ((key >> 64) & 0xFFFFFFFF) ^ seed_low ^ seed_high
    folded = mix(first) ^ rotate_left(mix(second), 8) ^ rotate_left(mix(third), 16)
    hashed = mix(folded) ^ rotate_left(folded, 16)
    tag_bits = 24 - index_bits
    return hashed & 0x3, (hashed >> 2) & ((1 << index_bits) - 1), (hashed >> (2 + index_bits)) & ((1 << tag_bits) - 1)


def older(a, b):
    """Key a is older than key b, compared modulo 2^14."""
    return ((a - b) & KEY_MASK) >> 13 == 1


def limit_reached(held, limit):
    """The granules a source held before this grant reach the limit."""
    return held >= limit


def fragment_descriptor(key, source, traffic_class, fragment_id):
    return (KIND_FRAGMENT << 126) | ((fragment_id & 0xFFFF) << 109) | ((traffic_class & 7) << 106) \
        | ((source & 0x3FF) << 96) | (key & ((1 << 96) - 1))


def release_descriptor(key, source):
    return (KIND_RELEASE << 126) | ((source & 0x3FF) << 96) | (key & ((1 << 96) - 1))


def config_descriptor(address, data):
    return (KIND_CONFIG << 126) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF)


def counter_descriptor(address):
    return (KIND_COUNTER << 126) | ((address & 0xFF) << 32)


# an index below 256 leaves bit 31 clear, so the release and the derivative share the victim record
def victim_record(slice_number, index, source, count, cause):
    return ((index >> 8) << 31) | (slice_number << 28) | ((index & 0xFF) << 20) | (source << 10) | (count << 2) | cause


def counter_record(address, value):
    return (1 << 30) | ((address & 0x3F) << 24) | (value & COUNTER_MASK)


def decode_status_record(record, deep=False):
    """Return the fields of a status record as a dict, with kind "victim", "counter" or "unknown"."""
    kind_bits = (record >> 30) & (1 if deep else 3)
    if kind_bits == 1:
        return {"kind": "counter", "address": (record >> 24) & 0x3F, "value": record & COUNTER_MASK}
    if kind_bits != 0:
        return {"kind": "unknown"}
    index = (record >> 20) & 0xFF
    if deep:
        index |= (record >> 31) << 8
    return {"kind": "victim", "slice": (record >> 28) & 3, "index": index, "source": (record >> 10) & 0x3FF,
            "count": (record >> 2) & 0xFF, "cause": record & 3}


def buffer_manager_record(outcome, fragment_id, deep=False):
    granted = outcome.kind == GRANT
    if deep:
        kind = ((outcome.index >> 8) << 1) | (1 if granted else 0)
    else:
        kind = 1 if granted else 2
    held = outcome.held if granted or outcome.cause == CAUSE_FREE_EMPTY else 0
    return (kind << 62) | ((0 if granted else outcome.cause) << 59) | ((fragment_id & 0xFFFF) << 43) \
        | (outcome.slice_number << 41) | ((outcome.index & 0xFF) << 33) | (outcome.source << 23) \
        | ((1 if granted and outcome.opening else 0) << 22) | (min(held, HELD_LIMIT) << 11) \
        | (outcome.granule if granted else 0)


def decode_buffer_manager_record(record, deep=False):
    """Return (outcome, fragment identifier) of a buffer-manager record."""
    index = (record >> 33) & 0xFF
    if deep:
        index |= (record >> 63) << 8
        granted = (record >> 62) & 1 == 1
    else:
        kind = (record >> 62) & 3
        assert kind in (1, 2), "record kind"
        granted = kind == 1
    outcome = Outcome(GRANT if granted else REFUSAL, 0 if granted else (record >> 59) & 7,
                      (record >> 41) & 3, index, (record >> 23) & 0x3FF, (record >> 22) & 1 == 1,
                      record & 0x7FF, (record >> 11) & 0x7FF)
    return outcome, (record >> 43) & 0xFFFF


# choices that the specification leaves open; a case keeps what every variant agrees on
@dataclass(frozen=True)
class Variant:
    free_count_excludes_prefetch: bool = False
    ties_prefer_high_index: bool = False
    eager_eviction: bool = True
    tick_slack: int = 0
    pressure_extra: bool = False


@dataclass
class Outcome:
    kind: int
    cause: int
    slice_number: int
    index: int
    source: int
    opening: bool
    granule: int = 0
    held: int = 0


@dataclass
class Context:
    tag: int
    source: int
    head: int
    tail: int
    count: int
    key: int
    position: int = 0


# table and crowd level of the release and of the deep-context derivative
@dataclass(frozen=True)
class Geometry:
    index_bits: int
    crowd_bits: int
    crowd_reset: int

    @property
    def indexes(self):
        return 1 << self.index_bits

    @property
    def contexts(self):
        return self.indexes - 1


RELEASE_GEOMETRY = Geometry(8, 8, 240)
DEEP_GEOMETRY = Geometry(9, 10, 480)


class ContextSlice:
    def __init__(self, number, variant, indexes=INDEXES):
        self.number = number
        self.variant = variant
        self.table = [None] * indexes
        self.heap = [None]

    @property
    def live(self):
        return len(self.heap) - 1

    def _before(self, a, b):
        """Heap entry a sorts ahead of heap entry b."""
        key_a = self.table[a].key
        key_b = self.table[b].key
        if key_a != key_b:
            return older(key_a, key_b)
        if self.variant.ties_prefer_high_index:
            return a > b
        return a < b

    def _place(self, position, index):
        self.heap[position] = index
        self.table[index].position = position

    def _sift_up(self, position):
        while position > 1:
            parent = position // 2
            if not self._before(self.heap[position], self.heap[parent]):
                break
            child_index = self.heap[position]
            self._place(position, self.heap[parent])
            self._place(parent, child_index)
            position = parent

    def _sift_down(self, position):
        size = self.live
        while True:
            left = 2 * position
            right = left + 1
            best = position
            if left <= size and self._before(self.heap[left], self.heap[best]):
                best = left
            if right <= size and self._before(self.heap[right], self.heap[best]):
                best = right
            if best == position:
                return
            index = self.heap[position]
            self._place(position, self.heap[best])
            self._place(best, index)
            position = best

    def insert(self, index, context):
        self.table[index] = context
        self.heap.append(index)
        context.position = self.live
        self._sift_up(self.live)

    def remove(self, index):
        context = self.table[index]
        position = context.position
        last = self.heap.pop()
        if last != index:
            self._place(position, last)
            self._sift_up(position)
            self._sift_down(self.table[last].position)
        self.table[index] = None
        return context

    def oldest(self):
        return self.heap[1] if len(self.heap) > 1 else None

    def check_heap(self):
        for position in range(2, self.live + 1):
            assert not self._before(self.heap[position], self.heap[position // 2]), "heap order"
        for position in range(1, self.live + 1):
            assert self.table[self.heap[position]].position == position, "heap position"


@dataclass
class Config:
    seed: int = 0
    low_threshold: int = 64
    high_threshold: int = 128
    age_timeout: int = 4000
    tick_period: int = 256
    quota_offset: int = 1000
    crowd_level: int = 240
    class_limits: list = field(default_factory=lambda: [256] * 8)


class Engine:
    """The frozen design by default; with ceiling set, the ECO design with its per-source ceiling. With
    specification_1_2 set as well, release 1.2: counter 0x00 reads the free count, and the pressure
    thresholds reset to 96 and 192. With deep set as well, the deep-context derivative of release 1.2:
    511 contexts a slice on a 9-bit index, a 15-bit tag, a 10-bit crowd level that resets to 480, and
    index bit 8 in bit 63 of the buffer-manager record and bit 31 of the victim record.

    The model has no cycles, so a counter read counts every event ahead of it, the lower end of the counters'
    bound. Release 1.5's fix of counter 0x07 makes the RTL meet that end, and changes no read of the model."""

    def __init__(self, variant=Variant(), ceiling=False, specification_1_2=False, deep=False):
        self.variant = variant
        self.ceiling = ceiling
        self.specification_1_2 = specification_1_2
        self.deep = deep
        self.geometry = DEEP_GEOMETRY if deep else RELEASE_GEOMETRY
        self.reset()

    def reset(self):
        self.config = Config()
        self.config.crowd_level = self.geometry.crowd_reset
        if self.specification_1_2:
            self.config.low_threshold = 96
            self.config.high_threshold = 192
        self.slices = [ContextSlice(number, self.variant, self.geometry.indexes) for number in range(SLICES)]
        self.next_granule = [(granule + 1) % GRANULES for granule in range(GRANULES)]
        self.free_head = 0
        self.free_tail = GRANULES - 1
        self.free_count = GRANULES
        self.held = [0] * SOURCES
        self.counters = [0] * 9
        self.tick = 0
        self.pressure = False
        self.status_held = False
        self.victims = []
        self.records = []

    def locate(self, key):
        """Return (slice, index, tag) of a key under the current seed."""
        return flow_hash(key, self.config.seed, self.geometry.index_bits)

    def record(self, outcome, fragment_id):
        return buffer_manager_record(outcome, fragment_id, self.deep)

    # granule manager

    def reported_free_count(self):
        if self.variant.free_count_excludes_prefetch:
            return self.free_count - min(self.free_count, 4)
        return self.free_count

    def _update_pressure(self):
        free = self.reported_free_count()
        if free < self.config.low_threshold:
            self.pressure = True
        elif free >= self.config.high_threshold:
            self.pressure = False

    def _pop(self):
        granule = self.free_head
        self.free_count -= 1
        if self.free_count:
            self.free_head = self.next_granule[granule]
        return granule

    def _splice(self, head, tail, count):
        if self.free_count == 0:
            self.free_head = head
        else:
            self.next_granule[self.free_tail] = head
        self.free_tail = tail
        self.free_count += count

    def _count(self, address):
        self.counters[address] = (self.counters[address] + 1) & COUNTER_MASK

    def _over_quota(self, source, traffic_class):
        return limit_reached(self.held[source], self.config.class_limits[traffic_class])

    def _at_ceiling(self, source, traffic_class):
        return self.ceiling and self.held[source] >= 2 * self.config.class_limits[traffic_class]

    # descriptors

    def fragment(self, key, source, traffic_class):
        slice_number, index, tag = self.locate(key)
        context_slice = self.slices[slice_number]
        context = context_slice.table[index]
        outcome = Outcome(GRANT, 0, slice_number, index, source, False, held=self.held[source])
        if context is not None:
            if context.tag != tag or context.source != source:
                return self._refuse(outcome, CAUSE_INDEX_CONFLICT, STAT_INDEX_CONFLICT)
            if context.count >= MAX_COUNT:
                return self._refuse(outcome, CAUSE_CONTEXT_FULL, STAT_CONTEXT_FULL)
            if self._at_ceiling(source, traffic_class):
                return self._refuse(outcome, CAUSE_CEILING, STAT_CEILING)
            if self.free_count == 0:
                return self._refuse(outcome, CAUSE_FREE_EMPTY, STAT_FREE_EMPTY)
            granule = self._pop()
            self.next_granule[context.tail] = granule
            context.tail = granule
            context.count += 1
        else:
            if context_slice.live >= self.geometry.contexts:
                return self._refuse(outcome, CAUSE_SLICE_FULL, STAT_SLICE_FULL)
            if self._at_ceiling(source, traffic_class):
                return self._refuse(outcome, CAUSE_CEILING, STAT_CEILING)
            if self.free_count == 0:
                return self._refuse(outcome, CAUSE_FREE_EMPTY, STAT_FREE_EMPTY)
            key_value = self.tick
            if self._over_quota(source, traffic_class):
                key_value -= self.config.quota_offset
            granule = self._pop()
            context_slice.insert(index, Context(tag, source, granule, granule, 1, key_value & KEY_MASK))
            outcome.opening = True
        self.held[source] += 1
        self._count(STAT_GRANTED)
        outcome.granule = granule
        self.records.append(outcome)
        self._after_change()
        return outcome

    def _refuse(self, outcome, cause, counter):
        outcome.kind = REFUSAL
        outcome.cause = cause
        self._count(counter)
        self.records.append(outcome)
        return outcome

    def release(self, key, source):
        slice_number, index, tag = self.locate(key)
        context_slice = self.slices[slice_number]
        context = context_slice.table[index]
        if context is None or context.tag != tag or context.source != source:
            return False
        self._free_context(slice_number, index)
        self._count(STAT_RELEASED)
        self._after_change()
        return True

    def config_write(self, address, data):
        config = self.config
        if address == CFG_SEED_LOW:
            config.seed = (config.seed & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
        elif address == CFG_SEED_HIGH:
            config.seed = (config.seed & 0xFFFFFFFF) | ((data & 0xFFFFFFFF) << 32)
        elif address == CFG_LOW_THRESHOLD:
            config.low_threshold = data & 0xFFF
        elif address == CFG_HIGH_THRESHOLD:
            config.high_threshold = data & 0xFFF
        elif address == CFG_AGE_TIMEOUT:
            config.age_timeout = data & 0x1FFF
        elif address == CFG_TICK_PERIOD:
            config.tick_period = max(data & 0xFFFF, 1)
        elif address == CFG_QUOTA_OFFSET:
            config.quota_offset = data & 0x1FFF
        elif address == CFG_CROWD_LEVEL:
            config.crowd_level = data & ((1 << self.geometry.crowd_bits) - 1)
        elif CFG_CLASS_LIMIT <= address < CFG_CLASS_LIMIT + 8:
            config.class_limits[address - CFG_CLASS_LIMIT] = data & 0xFFF
        self._after_change()

    def counter_read(self, address):
        last = STAT_CEILING if self.ceiling else STAT_EVICTED
        value = self.counters[address] if 1 <= address <= last else 0
        if address == STAT_FREE_COUNT and self.specification_1_2:
            value = self.reported_free_count()
        return counter_record(address, value)

    # eviction

    def _free_context(self, slice_number, index):
        context = self.slices[slice_number].remove(index)
        self._splice(context.head, context.tail, context.count)
        self.held[context.source] -= context.count
        return context

    def _oldest_of(self, candidates):
        best = None
        for slice_number in candidates:
            heap = self.slices[slice_number].heap
            if len(heap) == 1:
                continue
            key = self.slices[slice_number].table[heap[1]].key
            if best is None or older(key, best[1]):
                best = (slice_number, key)
        return best

    def due(self):
        """Return (slice, cause) of the eviction that is due, or None."""
        self._update_pressure()
        oldest = self._oldest_of(range(SLICES))
        if oldest is None:
            return None
        if self.pressure:
            return oldest[0], VICTIM_PRESSURE
        age = (self.tick - oldest[1]) & KEY_MASK
        if age < 1 << 13 and age >= self.config.age_timeout:
            return oldest[0], VICTIM_AGE
        level = self.config.crowd_level
        crowded = [number for number, context_slice in enumerate(self.slices) if len(context_slice.heap) > level]
        if crowded:
            return self._oldest_of(crowded)[0], VICTIM_CROWDED
        return None

    def evict(self, slice_number, cause):
        index = self.slices[slice_number].oldest()
        context = self._free_context(slice_number, index)
        self._count(STAT_EVICTED)
        record = victim_record(slice_number, index, context.source, context.count, cause)
        self.victims.append(record)
        return record

    def settle(self):
        if self.status_held:
            return
        last_pressure = None
        while True:
            due = self.due()
            if due is None:
                break
            self.evict(*due)
            last_pressure = due[0] if due[1] == VICTIM_PRESSURE else None
        if last_pressure is not None and self.variant.pressure_extra:
            self._evict_extra(last_pressure)

    def _evict_extra(self, busy_slice):
        # the second eviction in flight was chosen before the last needed chain came back
        others = [number for number in range(SLICES) if number != busy_slice]
        oldest = self._oldest_of(others)
        if oldest is not None:
            self.evict(oldest[0], VICTIM_PRESSURE)

    def _after_change(self):
        self._update_pressure()
        if self.variant.eager_eviction:
            self.settle()

    def advance(self, ticks):
        """Let ticks pass; evictions fall due on the way."""
        for _ in range(ticks + self.variant.tick_slack):
            if self.status_held and self.due() is not None:
                return
            self.tick = (self.tick + 1) & KEY_MASK
            if self.variant.eager_eviction:
                self.settle()

    # inspection

    def contexts(self):
        found = set()
        for slice_number, context_slice in enumerate(self.slices):
            for index in context_slice.heap[1:]:
                context = context_slice.table[index]
                found.add((slice_number, index, context.tag, context.source, context.count))
        return found

    def summary(self):
        """State that later outcomes depend on, without keys and counters."""
        return (tuple(sorted(self.contexts())), self.free_count, self.pressure)

    def check(self):
        """Every granule has exactly one owner, and held counts add up."""
        owner = [None] * GRANULES
        granule = self.free_head
        for _ in range(self.free_count):
            assert owner[granule] is None, "granule on the free list twice"
            owner[granule] = "free"
            granule = self.next_granule[granule]
        held = [0] * SOURCES
        for slice_number, context_slice in enumerate(self.slices):
            context_slice.check_heap()
            assert context_slice.live <= self.geometry.contexts
            assert sum(context is not None for context in context_slice.table) == context_slice.live, "table and heap"
            for index, context in enumerate(context_slice.table):
                if context is None:
                    continue
                granule = context.head
                for step in range(context.count):
                    assert owner[granule] is None, "granule in two chains"
                    owner[granule] = (slice_number, index)
                    if step < context.count - 1:
                        granule = self.next_granule[granule]
                assert granule == context.tail, "chain tail"
                held[context.source] += context.count
        assert all(entry is not None for entry in owner), "granule lost"
        assert held == self.held, "held counts"
