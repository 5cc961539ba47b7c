"""Reference model of Sabarmati-REE at the transaction level, without cycles."""

from dataclasses import dataclass, field

SLICES = 4
INDEXES = 256
CONTEXTS = 255
GRANULES = 2048
SOURCES = 1024
MAX_COUNT = 255
KEY_MASK = 0x3FFF
COUNTER_MASK = 0xFFFFFF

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


def flow_hash(key, seed):
    """Return (slice, index, tag) of a 96-bit key under a 64-bit seed."""
    seed_low = seed & 0xFFFFFFFF
    seed_high = (seed >> 32) & 0xFFFFFFFF
    first = (key & 0xFFFFFFFF) ^ seed_low
    second = ((key >> 32) & 0xFFFFFFFF) ^ seed_high
    third = ((key >> 64) & 0xFFFFFFFF) ^ seed_low ^ seed_high
    folded = mix(first) ^ rotate_left(mix(second), 8) ^ rotate_left(mix(third), 16)
    hashed = mix(folded) ^ rotate_left(folded, 16)
    return hashed & 0x3, (hashed >> 2) & 0xFF, (hashed >> 10) & 0xFFFF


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


def victim_record(slice_number, index, source, count, cause):
    return (slice_number << 28) | (index << 20) | (source << 10) | (count << 2) | cause


def counter_record(address, value):
    return (1 << 30) | ((address & 0x3F) << 24) | (value & COUNTER_MASK)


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


@dataclass
class Context:
    tag: int
    source: int
    head: int
    tail: int
    count: int
    key: int
    position: int = 0


class ContextSlice:
    def __init__(self, number, variant):
        self.number = number
        self.variant = variant
        self.table = [None] * INDEXES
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
        if self.live == 0:
            return None
        return self.heap[1]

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
    thresholds reset to 96 and 192."""

    def __init__(self, variant=Variant(), ceiling=False, specification_1_2=False):
        self.variant = variant
        self.ceiling = ceiling
        self.specification_1_2 = specification_1_2
        self.reset()

    def reset(self):
        self.config = Config()
        if self.specification_1_2:
            self.config.low_threshold = 96
            self.config.high_threshold = 192
        self.slices = [ContextSlice(number, self.variant) for number in range(SLICES)]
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
        slice_number, index, tag = flow_hash(key, self.config.seed)
        context_slice = self.slices[slice_number]
        context = context_slice.table[index]
        outcome = Outcome(GRANT, 0, slice_number, index, source, False)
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
            if context_slice.live >= CONTEXTS:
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
        slice_number, index, tag = flow_hash(key, self.config.seed)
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
            config.crowd_level = data & 0xFF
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
            index = self.slices[slice_number].oldest()
            if index is None:
                continue
            key = self.slices[slice_number].table[index].key
            if best is None:
                best = (slice_number, key)
                continue
            if older(key, best[1]):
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
        crowded = [number for number in range(SLICES)
                   if self.slices[number].live >= self.config.crowd_level]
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
            for index, context in enumerate(context_slice.table):
                if context is not None:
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
            assert context_slice.live <= CONTEXTS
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
