# =============================================================================
# lunette_dsk_model.py : word-level reference model of the block
# =============================================================================

from bisect import bisect_left
from collections import deque
from dataclasses import dataclass, field

# =============================================================================
# Sizes, limits and register map
# =============================================================================

MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1

LANES             = 8
FIFO_DEPTH        = 128
POINTER_RANGE     = 256
CLUSTER_GAP       = 128
MAX_SKEW_WORDS    = 96
SKEW_CHECK_WORDS  = 100
MIN_MARKER_PERIOD = 256
BURST_ALLOWANCE   = 16

DEFAULT_PATTERN    = 0xD5B3_2F1C_8A6E_4907
LANE_WORD_CONSTANT = 0x45_54_54_45_4E_55_4C
ID_VALUE           = 0x4C44_534B

ADDRESS_ID               = 0x00
ADDRESS_CONTROL          = 0x01
ADDRESS_PATTERN_LO       = 0x02
ADDRESS_PATTERN_HI       = 0x03
ADDRESS_MARKER_PERIOD    = 0x04
ADDRESS_THRESHOLDS       = 0x05
ADDRESS_LANE_MAP         = 0x06
ADDRESS_SNAPSHOT         = 0x07
ADDRESS_STATUS           = 0x08
ADDRESS_SNAP_MAP         = 0x10
ADDRESS_SNAP_OVERFLOW    = 0x11
ADDRESS_SNAP_EVENTS      = 0x12
ADDRESS_SNAP_WORDS       = 0x13
ADDRESS_SNAP_BAD_MARKERS = 0x18

RESET_REGISTERS = {
    ADDRESS_CONTROL:       0x0000_0000,
    ADDRESS_PATTERN_LO:    0x8A6E_4907,
    ADDRESS_PATTERN_HI:    0xD5B3_2F1C,
    ADDRESS_MARKER_PERIOD: 0x0000_0100,
    ADDRESS_THRESHOLDS:    0x0000_5304,
    ADDRESS_LANE_MAP:      0x00FA_C688,
}

WRITE_MASKS = {
    ADDRESS_CONTROL:       0x0000_0003,
    ADDRESS_PATTERN_LO:    0xFFFF_FFFF,
    ADDRESS_PATTERN_HI:    0xFFFF_FFFF,
    ADDRESS_MARKER_PERIOD: 0x0000_FFFF,
    ADDRESS_THRESHOLDS:    0x0000_FF7F,
    ADDRESS_LANE_MAP:      0x00FF_FFFF,
}

LINE_ADDRESSES = {ADDRESS_CONTROL, ADDRESS_PATTERN_LO, ADDRESS_PATTERN_HI,
                  ADDRESS_MARKER_PERIOD, ADDRESS_THRESHOLDS, ADDRESS_LANE_MAP}
HOST_ADDRESSES = {ADDRESS_CONTROL, ADDRESS_LANE_MAP}

# =============================================================================
# Clocks and pipeline depths
# =============================================================================

# One time unit is 1/9 ps, so that both fast periods are whole numbers.
UNITS_PER_PS = 9
UNITS_PER_NS = 9000
LINE_PERIOD  = 8000
HOST_PERIOD  = 9000
RING_PERIOD  = 36000

# The RTL pipeline depths below are estimates, so the cases carry bounds rather than exact cycles.
ALIGN_CYCLES   = 2
VERDICT_CYCLES = 4
CLEAR_NS       = 12.0

# A start that fails the skew check reads three times before its verdict. The clear then reaches the line
# side through the restart and request registers (1 host cycle), the request synchronizer and the busy
# register (3 line cycles).
SKEW_VERDICT_READS = 3
SKEW_STOP_NS       = 1.0 + 3 * 0.8889

RESET_CYCLES = {"line": 16, "host": 16, "ring": 8}

SEARCH, CANDIDATE, LOCK = "search", "candidate", "lock"

# Error counts above this are not kept in the match tables.
ERROR_TABLE_LIMIT = 16
FIRST_WINDOW      = -8

# =============================================================================
# Line format
# =============================================================================


def hash32(seed, lane, index):
    value = (seed ^ (lane * 0x9E37_79B9) ^ (index * 0x85EB_CA6B)) & MASK32
    value ^= (value << 13) & MASK32
    value ^= value >> 17
    value ^= (value << 5) & MASK32
    return value


def lane_word(logical, bad_tag=False):
    word = (LANE_WORD_CONSTANT << 8) | (0b10 << 6) | ((~logical & 7) << 3) | (logical & 7)
    if bad_tag:
        word ^= 1 << 3
    return word


def tag_ok(word):
    return ((word >> 3) & 7) == (~word & 7)


def payload_word(seed, logical, index):
    if index < 1:
        index += 1 << 24
    index &= MASK32
    return ((logical & 7) << 61) | ((index & 0xFF_FFFF) << 32) | hash32(seed, logical, index)


def common_word_errors(count):
    return (1 << count) - 1


@dataclass(frozen=True)
class LaneSetup:
    skew:            int
    offset:          int
    logical:         int
    bad_tag:         bool = False
    bit_errors:      int = 0
    corrupt_markers: frozenset = frozenset()


class LaneStream:

    def __init__(self, setup, seed, period, pattern):
        self.setup   = setup
        self.seed    = seed
        self.period  = period
        self.pattern = pattern
        self.common  = pattern ^ common_word_errors(setup.bit_errors)
        self.marker  = lane_word(setup.logical, setup.bad_tag)
        self.line_words = {}

    def stream_word(self, index):
        if index >= 1:
            phase = index % self.period
            if phase == 0:
                if index // self.period in self.setup.corrupt_markers:
                    return payload_word(self.seed, self.setup.logical, index)
                return self.common
            if phase == 1:
                return self.marker
        return payload_word(self.seed, self.setup.logical, index)

    def line_word(self, number):
        if number < 0:
            return 0
        word = self.line_words.get(number)
        if word is None:
            index = number - self.setup.skew
            shift = self.setup.offset
            if shift == 0:
                word = self.stream_word(index)
            else:
                word = ((self.stream_word(index) << shift) |
                        (self.stream_word(index - 1) >> (64 - shift))) & MASK64
            self.line_words[number] = word
        return word

    def window(self, number):
        return (self.line_word(number) << 64) | self.line_word(number - 1)

    def aligned_index(self, number):
        return number - self.setup.skew - 1


# =============================================================================
# Configuration
# =============================================================================


@dataclass
class Configuration:
    control:       int = RESET_REGISTERS[ADDRESS_CONTROL]
    pattern:       int = DEFAULT_PATTERN
    marker_period: int = RESET_REGISTERS[ADDRESS_MARKER_PERIOD]
    thresholds:    int = RESET_REGISTERS[ADDRESS_THRESHOLDS]
    lane_map:      int = RESET_REGISTERS[ADDRESS_LANE_MAP]

    @property
    def map_override(self):
        return self.control & 1

    @property
    def xy_swap(self):
        return (self.control >> 1) & 1

    @property
    def period(self):
        return max(self.marker_period & 0xFFFF, MIN_MARKER_PERIOD)

    @property
    def threshold(self):
        return self.thresholds & 0x7F

    @property
    def lock_count(self):
        return max((self.thresholds >> 8) & 0xF, 1)

    @property
    def unlock_count(self):
        return max((self.thresholds >> 12) & 0xF, 1)

    def lane_map_entries(self):
        return [(self.lane_map >> (3 * lane)) & 7 for lane in range(LANES)]

    def registers(self):
        return {
            ADDRESS_CONTROL:       self.control,
            ADDRESS_PATTERN_LO:    self.pattern & MASK32,
            ADDRESS_PATTERN_HI:    self.pattern >> 32,
            ADDRESS_MARKER_PERIOD: self.marker_period,
            ADDRESS_THRESHOLDS:    self.thresholds,
            ADDRESS_LANE_MAP:      self.lane_map,
        }

    @classmethod
    def from_registers(cls, registers):
        return cls(control=registers[ADDRESS_CONTROL],
                   pattern=(registers[ADDRESS_PATTERN_HI] << 32) | registers[ADDRESS_PATTERN_LO],
                   marker_period=registers[ADDRESS_MARKER_PERIOD],
                   thresholds=registers[ADDRESS_THRESHOLDS],
                   lane_map=registers[ADDRESS_LANE_MAP])


def pack_lane_numbers(numbers):
    packed = 0
    for lane, number in enumerate(numbers):
        packed |= (number & 7) << (3 * lane)
    return packed


def is_permutation(numbers):
    return sorted(numbers) == list(range(LANES))


def map_status(numbers):
    lane_swap = numbers != list(range(LANES))
    xy_swap = all(numbers[lane] >= 4 for lane in range(4)) and all(numbers[lane] < 4 for lane in range(4, 8))
    error = not is_permutation(numbers)
    return pack_lane_numbers(numbers) | (lane_swap << 24) | (xy_swap << 25) | (error << 26)


def crossbar_sources(captured, override, xy_swap, lane_map_entries):
    numbers = lane_map_entries if override else captured
    sources = []
    for logical in range(LANES):
        physical = [lane for lane in range(LANES) if numbers[lane] == logical]
        sources.append(physical[0] if physical else None)
    if xy_swap:
        sources = [sources[logical ^ 4] for logical in range(LANES)]
    return sources

# =============================================================================
# Marker correlator
# =============================================================================


def group_base(group, search_offsets):
    return min(group * search_offsets, 64 - search_offsets)


def group_count(search_offsets):
    return (64 + search_offsets - 1) // search_offsets


class Correlator:

    def __init__(self, stream, pattern):
        self.stream  = stream
        self.pattern = pattern
        self.table   = {}
        self.filled  = FIRST_WINDOW
        self.near    = []

    def set_pattern(self, pattern):
        if pattern != self.pattern:
            self.pattern = pattern
            self.table   = {}
            self.filled  = FIRST_WINDOW
            self.near    = []

    def errors(self, number, offset):
        return (((self.stream.window(number) >> offset) ^ self.pattern) & MASK64).bit_count()

    def aligned(self, number, offset):
        return (self.stream.window(number) >> offset) & MASK64

    def fill(self, last):
        pattern = self.pattern
        for number in range(self.filled, last + 1):
            window = self.stream.window(number)
            entry = []
            for offset in range(64):
                errors = (((window >> offset) ^ pattern) & MASK64).bit_count()
                if errors <= ERROR_TABLE_LIMIT:
                    entry.append((offset, errors))
            if entry:
                self.table[number] = entry
                self.near.append(number)
        self.filled = max(self.filled, last + 1)

    def group_match(self, number, base, width, threshold):
        if number < self.filled and threshold <= ERROR_TABLE_LIMIT:
            for offset, errors in self.table.get(number, ()):
                if base <= offset < base + width and errors <= threshold:
                    return offset
            return None
        window = self.stream.window(number)
        pattern = self.pattern
        for offset in range(base, base + width):
            if (((window >> offset) ^ pattern) & MASK64).bit_count() <= threshold:
                return offset
        return None

    def next_near(self, number, limit):
        while True:
            position = bisect_left(self.near, number)
            if position < len(self.near):
                return self.near[position]
            if self.filled > limit:
                return None
            self.fill(min(max(self.filled, number) + 63, limit + 1))

# =============================================================================
# Lock tracker
# =============================================================================


class LockTracker:

    def __init__(self, correlator, search_offsets, configuration):
        self.correlator     = correlator
        self.search_offsets = search_offsets
        self.groups         = group_count(search_offsets)
        self.configure(configuration)
        self.clear()

    def configure(self, configuration):
        self.period       = configuration.period
        self.threshold    = configuration.threshold
        self.lock_count   = configuration.lock_count
        self.unlock_count = configuration.unlock_count
        self.correlator.set_pattern(configuration.pattern)

    def clear(self):
        self.state           = SEARCH
        self.searching       = False
        self.group           = 0
        self.dwell_start     = 0
        self.dwell_period    = self.period
        self.offset          = 0
        self.lane_number     = 0
        self.candidate_group = 0
        self.good_count      = 0
        self.bad_count       = 0
        self.expected        = None
        self.following       = None
        self.tag_check       = None
        self.verdict         = None
        self.events          = []

    def start(self, number):
        self.searching    = True
        self.dwell_start  = number
        self.dwell_period = self.period

    # A period load leaves the dwell under way at the period it started with. The dwell is rebased to its
    # own start first, so that the new period applies only from the next dwell.
    def reconfigure(self, number, configuration):
        if self.searching and self.state == SEARCH:
            self.group, self.dwell_start, self.dwell_period = self.dwell_at(number)
            if number <= self.dwell_start:
                self.dwell_period = configuration.period
        self.configure(configuration)

    def dwell_at(self, number):
        following = self.dwell_start + self.dwell_period + 1
        if number < following:
            return self.group, self.dwell_start, self.dwell_period
        dwells, _ = divmod(number - following, self.period + 1)
        return (self.group + 1 + dwells) % self.groups, following + dwells * (self.period + 1), self.period

    def search_group(self, number):
        return self.dwell_at(number)[0]

    def _restart_search(self, number):
        self.state        = SEARCH
        self.group        = self.candidate_group
        self.dwell_start  = number + 1
        self.dwell_period = self.period
        self.expected     = None
        self.following    = None
        self.verdict      = None

    def _candidate(self, first, offset, group, number_word, number):
        self.state           = CANDIDATE
        self.offset          = offset
        self.lane_number     = number_word & 7
        self.candidate_group = group
        self.good_count      = 1
        self.bad_count       = 0
        self.expected        = first + self.period
        self.events.append(("candidate", number, first))
        if self.good_count >= self.lock_count:
            self.state = LOCK
            self.events.append(("locked", number, first))

    def _marker(self, number, good):
        first = self.expected
        self.expected = self.following
        if good:
            if self.state == CANDIDATE:
                self.good_count += 1
                if self.good_count >= self.lock_count:
                    self.state = LOCK
                    self.events.append(("locked", number, first))
            else:
                self.bad_count = 0
            return
        self.events.append(("bad", number, first))
        if self.state == CANDIDATE:
            self._restart_search(number)
            return
        self.bad_count += 1
        if self.bad_count >= self.unlock_count:
            self.events.append(("lost", number, first))
            self._restart_search(number)

    def at_window(self, number):
        if not self.searching:
            return False
        if self.state == SEARCH:
            if self.tag_check is not None:
                first, offset, group = self.tag_check
                self.tag_check = None
                if number == first + 1:
                    word = self.correlator.aligned(number, offset)
                    if tag_ok(word):
                        self._candidate(first, offset, group, word, number)
                        return False
            if number < self.dwell_start:
                return False
            group = self.search_group(number)
            offset = self.correlator.group_match(number, group_base(group, self.search_offsets),
                                                 self.search_offsets, self.threshold)
            if offset is not None:
                self.tag_check = (number, offset, group)
            return False
        # The next prediction takes the period in force as this predicted common word enters
        if number == self.expected:
            self.verdict = self.correlator.errors(number, self.offset) <= self.threshold
            self.following = number + self.period
            return True
        if self.verdict is not None and number == self.expected + 1:
            word = self.correlator.aligned(number, self.offset)
            good = self.verdict and tag_ok(word) and (word & 7) == self.lane_number
            self.verdict = None
            self._marker(number, good)
        return False

    def next_window(self, after, limit):
        if self.tag_check is not None:
            return self.tag_check[0] + 1
        if self.state == SEARCH:
            return self.correlator.next_near(max(after, self.dwell_start), limit)
        if self.verdict is not None:
            return self.expected + 1
        return self.expected


def lock_windows(correlators, search_offsets, configuration, start, limit):
    """Per lane, (verdict window, common word window, offset, lane number) of the lock, or None"""
    results = []
    for correlator in correlators:
        tracker = LockTracker(correlator, search_offsets, configuration)
        tracker.start(start)
        number = start
        locked = None
        while number is not None and number <= limit:
            tracker.at_window(number)
            for kind, window, first in tracker.events:
                if kind == "locked":
                    locked = (window, first, tracker.offset, tracker.lane_number)
            tracker.events.clear()
            if locked:
                break
            upcoming = tracker.next_window(number + 1, limit)
            number = upcoming if upcoming is None or upcoming > number else number + 1
        results.append(locked)
    return results


# =============================================================================
# Valid patterns and the burst rule
# =============================================================================


class ValidPattern:
    """line_valid of every lane: a prefix, then a repeated cycle list (by default on of period cycles)"""

    def __init__(self, on, period, prefix=(), tail=None):
        self.prefix = tuple(bool(bit) for bit in prefix)
        self.tail   = tuple(bool(bit) for bit in tail) if tail else (True,) * on + (False,) * (period - on)
        self.ones   = [position for position, bit in enumerate(self.tail) if bit]

    def __call__(self, cycle):
        if cycle < len(self.prefix):
            return self.prefix[cycle]
        return self.tail[(cycle - len(self.prefix)) % len(self.tail)]

    def cycles(self, count):
        return [self(cycle) for cycle in range(count)]

    def cycle_of_word(self, words):
        """Line cycle of valid word number words (0 is the first valid word)"""
        seen = 0
        for cycle, bit in enumerate(self.prefix):
            if bit:
                if seen == words:
                    return cycle
                seen += 1
        periods, within = divmod(words - seen, len(self.ones))
        return len(self.prefix) + periods * len(self.tail) + self.ones[within]


def burst_rule_ok(valid):
    """In every window of N cycles at most floor(8N/9)+16 valid cycles"""
    # Written as 9*count - 8*N <= 144 over every window, a running minimum of the prefix sums.
    level = 0
    lowest = 0
    for bit in valid:
        level += 1 if bit else -8
        if level - lowest > 9 * BURST_ALLOWANCE:
            return False
        lowest = min(lowest, level)
    return True


def longest_run(valid):
    longest = run = 0
    for bit in valid:
        run = run + 1 if bit else 0
        longest = max(longest, run)
    return longest

# =============================================================================
# Ring flits
# =============================================================================


def make_flit(node, address, data=0, write=False, ack=False, reserved=0):
    return ((int(write) << 47) | (int(ack) << 46) | ((reserved & 3) << 44) |
            ((node & 0xF) << 40) | ((address & 0xFF) << 32) | (data & MASK32))


def flit_fields(flit):
    return {
        "write":    (flit >> 47) & 1,
        "ack":      (flit >> 46) & 1,
        "reserved": (flit >> 44) & 3,
        "node":     (flit >> 40) & 0xF,
        "address":  (flit >> 32) & 0xFF,
        "data":     flit & MASK32,
    }

# =============================================================================
# Two-flop synchronizer
# =============================================================================


class Synchronizer:

    def __init__(self, width=1, reset_value=0):
        self.reset_value = reset_value
        self.stage1 = [reset_value] * width
        self.stage2 = [reset_value] * width

    def clock(self, values):
        self.stage2 = self.stage1
        self.stage1 = list(values)
        return self.stage2

    def reset(self):
        width = len(self.stage1)
        self.stage1 = [self.reset_value] * width
        self.stage2 = [self.reset_value] * width

# =============================================================================
# Ring node
# =============================================================================


class RingNode:

    def __init__(self, node_id):
        self.node_id = node_id
        self.reset()

    def reset(self):
        self.registers        = dict(RESET_REGISTERS)
        self.pending          = {"line": True, "host": True}
        self.held             = {"line": dict(RESET_REGISTERS), "host": dict(RESET_REGISTERS)}
        self.request          = {"line": False, "host": False}
        self.ack_sync         = {"line": Synchronizer(), "host": Synchronizer()}
        self.reload_sync      = {"line": Synchronizer(), "host": Synchronizer()}
        self.reload_seen      = {"line": 0, "host": 0}
        self.snapshot_busy    = False
        self.snapshot_request = False
        self.snapshot_sync    = {"line": Synchronizer(), "host": Synchronizer()}
        self.snapshots        = {}
        self.lock_sync        = Synchronizer(LANES)
        self.reading_sync     = Synchronizer()
        self.output_valid     = False
        self.output_data      = 0

    def transfer_busy(self, domain):
        return self.request[domain] or self.ack_sync[domain].stage2[0]

    def status_pending(self):
        return any(self.pending.values()) or any(self.transfer_busy(domain) for domain in ("line", "host"))

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address in WRITE_MASKS:
            return self.registers[address] & WRITE_MASKS[address]
        if address == ADDRESS_SNAPSHOT:
            return int(self.snapshot_busy)
        if address == ADDRESS_STATUS:
            lock = sum(bit << lane for lane, bit in enumerate(self.lock_sync.stage2))
            return lock | (self.reading_sync.stage2[0] << 8) | (int(self.status_pending()) << 9)
        if address in (ADDRESS_SNAP_MAP, ADDRESS_SNAP_OVERFLOW, ADDRESS_SNAP_EVENTS, ADDRESS_SNAP_WORDS):
            return self.snapshots.get(address, 0)
        if ADDRESS_SNAP_BAD_MARKERS <= address < ADDRESS_SNAP_BAD_MARKERS + LANES:
            return self.snapshots.get(address, 0)
        return 0

    def write(self, address, data):
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
            if address in LINE_ADDRESSES:
                self.pending["line"] = True
            if address in HOST_ADDRESSES:
                self.pending["host"] = True
        elif address == ADDRESS_SNAPSHOT and not self.snapshot_busy:
            self.snapshot_busy = True
            self.snapshot_request = True

    def flit(self, valid, data):
        """One ring cycle of the port: returns the flit leaving on the next cycle"""
        if not valid:
            return False, 0
        fields = flit_fields(data)
        if fields["node"] != self.node_id or fields["ack"]:
            return True, data
        if fields["write"]:
            self.write(fields["address"], fields["data"])
            return True, data | (1 << 46)
        value = self.read(fields["address"])
        return True, (data & ~MASK32) | (1 << 46) | value

# =============================================================================
# Block
# =============================================================================


@dataclass
class Output:
    time:    int
    indices: list
    sources: list


@dataclass
class BlockResult:
    traffic_start:   int = 0
    lock_cycle:      list = field(default_factory=lambda: [None] * LANES)
    lock_instance:   list = field(default_factory=lambda: [None] * LANES)
    arms:            list = field(default_factory=list)
    read_starts:     list = field(default_factory=list)
    outputs:         list = field(default_factory=list)
    overflows:       list = field(default_factory=list)
    clears:          list = field(default_factory=list)
    skew_restarts:   int = 0
    lock_losses:     int = 0
    ring_outputs:    list = field(default_factory=list)
    peak_occupancy:  list = field(default_factory=lambda: [0] * LANES)


class Block:

    def __init__(self, lanes, *, seed=1, stream_period=256, stream_pattern=DEFAULT_PATTERN,
                 configuration=None, valid=ValidPattern(7, 8), search_offsets=16,
                 line_phase_ps=0.0, host_phase_ps=0.0, ring_phase_ps=0.0,
                 node_id=0, clear_ns=CLEAR_NS, traffic_delay=0, configure_by_ring=True):
        self.setups         = list(lanes)
        self.search_offsets = search_offsets
        self.valid          = valid
        self.node_id        = node_id
        self.clear_units    = int(clear_ns * UNITS_PER_NS)
        self.traffic_delay  = traffic_delay
        self.configuration  = configuration or Configuration()

        self.streams     = [LaneStream(setup, seed, stream_period, stream_pattern) for setup in self.setups]
        self.correlators = [Correlator(stream, DEFAULT_PATTERN) for stream in self.streams]
        self.trackers    = [LockTracker(correlator, search_offsets, Configuration())
                            for correlator in self.correlators]
        self.latest_skew = max(setup.skew for setup in self.setups)

        self.phase = {
            "line": int(round(line_phase_ps * UNITS_PER_PS)) % LINE_PERIOD,
            "host": int(round(host_phase_ps * UNITS_PER_PS)) % HOST_PERIOD,
            "ring": int(round(ring_phase_ps * UNITS_PER_PS)) % RING_PERIOD,
        }
        self.period = {"line": LINE_PERIOD, "host": HOST_PERIOD, "ring": RING_PERIOD}
        self.edges  = {"line": 0, "host": 0, "ring": 0}

        self.resets = {"line": deque(), "host": deque(), "ring": deque()}
        self.reset_left = {domain: RESET_CYCLES[domain] if configure_by_ring else 0 for domain in self.resets}

        self.ring = RingNode(node_id)
        self.flits = deque()
        if configure_by_ring:
            for address, value in self.configuration.registers().items():
                self.flits.append(make_flit(node_id, address, value, write=True))
            self.traffic_start = None
        else:
            self.traffic_start = 0
        self.flits_pending_start = configure_by_ring

        self.result = BlockResult()
        self.window_count = 0
        self.valid_times = []
        self._line_reset_state()
        self._host_reset_state()
        self.clear_start     = None
        self.line_clear_seen = None
        self.host_clear_seen = None
        self.line_clear_end  = 0
        self.host_clear_end  = 0
        self.line_counters_reset()
        self.host_counters_reset()
        if not configure_by_ring:
            # The first valid window is formed with the second word
            self._load_line(self.configuration, 1)
            self._load_host(self.configuration)
            self.ring.registers.update(self.configuration.registers())
            self.ring.pending = {"line": False, "host": False}
            self.reload_line = self.reload_host = 0

    # -------------------------------------------------------------------------
    # Reset state of each fast domain
    # -------------------------------------------------------------------------

    def _line_reset_state(self):
        self.line_configuration = Configuration()
        self.line_loaded     = False
        self.window_floor    = None
        self.reload_line     = 1
        for tracker in self.trackers:
            tracker.clear()
            tracker.configure(self.line_configuration)
        self.locked          = [False] * LANES
        self.lock_schedule   = []
        self.gap             = 0
        self.armed           = False
        self.writing         = [False] * LANES
        self.captured        = [0] * LANES
        self.align_pipe      = deque([None] * ALIGN_CYCLES)
        self.pending_writes  = []
        self.write_pointer   = [0] * LANES
        self.storage         = [[None] * FIFO_DEPTH for _ in range(LANES)]
        self.read_sync       = Synchronizer(LANES)
        self.line_ack        = 0
        self.line_request_sync  = Synchronizer()
        self.line_snapshot_ack  = 0
        self.line_snapshot_sync = Synchronizer()
        self.host_reload_sync   = Synchronizer(reset_value=1)

    def _host_reset_state(self):
        self.host_configuration = Configuration()
        self.host_loaded     = False
        self.reload_host     = 1
        self.read_pointer    = [0] * LANES
        self.write_sync      = Synchronizer(LANES)
        self.flag_one        = [False] * LANES
        self.flag_two        = [False] * LANES
        self.read_enable     = False
        self.read_address    = [0] * LANES
        self.reading         = False
        self.skew_failing    = False
        self.skew_hold       = False
        self.start_edges     = 0
        self.stage_sram      = None
        self.stage_crossbar  = None
        self.host_map        = [0] * LANES
        self.crossbar_key    = None
        self.crossbar_map    = None
        self.host_lock_sync  = Synchronizer(LANES)
        self.host_valid      = False
        self.host_ack        = 0
        self.host_request_sync  = Synchronizer()
        self.host_snapshot_ack  = 0
        self.host_snapshot_sync = Synchronizer()

    def line_counters_reset(self):
        self.overflow_sticky = 0
        self.lock_losses     = 0
        self.bad_markers     = [0] * LANES
        self.line_held       = {}

    def host_counters_reset(self):
        self.restarts  = 0
        self.words     = 0
        self.host_held = {}

    # -------------------------------------------------------------------------
    # Stimulus
    # -------------------------------------------------------------------------

    def schedule_reset(self, domain, time_ns, cycles=None):
        self.resets[domain].append((int(time_ns * UNITS_PER_NS), cycles or RESET_CYCLES[domain]))

    def send_flits(self, flits):
        self.flits.extend(flits)

    # -------------------------------------------------------------------------
    # Clear handshake
    # -------------------------------------------------------------------------

    def _start_clear(self, time, cause):
        if self.clear_start is not None and time < max(self.line_clear_end, self.host_clear_end):
            self.line_clear_end = max(self.line_clear_end, time + self.clear_units)
            self.host_clear_end = max(self.host_clear_end, time + self.clear_units)
            return
        self.clear_start    = time
        self.line_clear_end = time + self.clear_units
        self.host_clear_end = time + self.clear_units
        self.result.clears.append((time, cause))

    def _line_clear_check(self, time):
        if self.clear_start is not None and self.line_clear_seen != self.clear_start and self.clear_start <= time:
            self.line_clear_seen = self.clear_start
            self._line_clear()
        return time < self.line_clear_end

    def _line_clear(self):
        self.armed          = False
        self.writing        = [False] * LANES
        self.captured       = [0] * LANES
        self.pending_writes = []
        self.write_pointer  = [0] * LANES
        self.read_sync.reset()

    def _host_clear(self):
        self.read_pointer   = [0] * LANES
        self.write_sync.reset()
        self.flag_one       = [False] * LANES
        self.flag_two       = [False] * LANES
        self.read_enable    = False
        self.reading        = False
        self.skew_failing   = False
        self.skew_hold      = False
        self.stage_sram     = None
        self.stage_crossbar = None
        self.host_valid     = False

    # -------------------------------------------------------------------------
    # Configuration loads
    # -------------------------------------------------------------------------

    def _load_line(self, configuration, number):
        self.line_configuration = configuration
        for tracker in self.trackers:
            tracker.reconfigure(number, configuration)
        if not self.line_loaded:
            self.line_loaded = True
            for tracker in self.trackers:
                tracker.start(number)
        self.reload_line = 0

    def _load_host(self, configuration):
        self.host_configuration = configuration
        self.host_loaded = True
        self.reload_host = 0

    # -------------------------------------------------------------------------
    # Line clock edge
    # -------------------------------------------------------------------------

    def _line_edge(self, time):
        edge = self.edges["line"]
        self.edges["line"] += 1
        valid = False
        if self.traffic_start is not None and edge >= self.traffic_start:
            valid = self.valid(edge - self.traffic_start)
        number = None
        if valid:
            number = self.window_count
            self.window_count += 1
            self.valid_times.append(time)

        if self._in_reset("line", time):
            self._line_reset_state()
            self.line_counters_reset()
            self._start_clear(time, "line reset")
            self.line_clear_seen = self.clear_start
            return

        # Front end
        # The first valid word after a reset only becomes the previous word, so the first valid window is
        # the next one and no window joins words from both sides of the reset.
        if number is not None and self.window_floor is None:
            self.window_floor = number + 1
        window = number if number is not None and number >= self.window_floor else None
        upcoming = self.window_count if self.window_floor is not None else self.window_count + 1

        # Crossings from the ring and host
        self._line_clear_check(time)

        read_seen = self.read_sync.stage2
        self.read_sync.clock(self.read_pointer)

        # The arm waits for the host configuration, requested from a host reset until it is loaded
        host_reload = self.host_reload_sync.stage2[0]
        self.host_reload_sync.clock([0 if self.host_loaded else 1])

        request = self.line_request_sync.clock([self.ring.request["line"]])[0]
        if request and not self.line_ack:
            held = self.ring.held["line"]
            self._load_line(Configuration.from_registers(held), window if window is not None else upcoming)
            self.line_ack = 1
        elif not request and self.line_ack:
            self.line_ack = 0

        snapshot = self.line_snapshot_sync.clock([self.ring.snapshot_request])[0]
        if snapshot and not self.line_snapshot_ack:
            self.line_held = {
                "overflow":    self.overflow_sticky,
                "lock_losses": self.lock_losses & 0xFFFF,
                "bad_markers": list(self.bad_markers),
            }
            self.overflow_sticky = 0
            self.line_snapshot_ack = 1
        elif not snapshot and self.line_snapshot_ack:
            self.line_snapshot_ack = 0

        if self.lock_schedule:
            remaining = []
            for due, lane, value in self.lock_schedule:
                if due <= edge:
                    self.locked[lane] = value
                else:
                    remaining.append((due, lane, value))
            self.lock_schedule = remaining

        # FIFO writes
        for lane, index in self.pending_writes:
            occupancy = (self.write_pointer[lane] - read_seen[lane]) % POINTER_RANGE
            if occupancy >= FIFO_DEPTH:
                self.overflow_sticky |= 1 << lane
                self.result.overflows.append((edge - (self.traffic_start or 0), lane))
                self._start_clear(time, "overflow")
                continue
            self.result.peak_occupancy[lane] = max(self.result.peak_occupancy[lane], occupancy + 1)
            self.storage[lane][self.write_pointer[lane] % FIFO_DEPTH] = index
            self.write_pointer[lane] = (self.write_pointer[lane] + 1) % POINTER_RANGE
        self.pending_writes = []
        self._line_clear_check(time)

        # Correlators and lock trackers
        predicted = None
        if window is not None and self.line_loaded:
            predicted = [tracker.at_window(window) for tracker in self.trackers]
            for lane, tracker in enumerate(self.trackers):
                if tracker.events:
                    self._tracker_events(lane, tracker, edge, time)
        clearing = self._line_clear_check(time)
        self.align_pipe.append((window, predicted) if window is not None else None)
        aligned = self.align_pipe.popleft()

        # Arm and write enables
        # The gap counts aligned valid words strictly between two predicted common words, so a common word
        # opens the arm only after CLUSTER_GAP + 1 words without one. It restarts while a lane is unlocked.
        gap = self.gap
        if not all(self.locked):
            self.gap = 0
        elif aligned is not None:
            self.gap = min(gap + 1, CLUSTER_GAP)
        if aligned is None:
            return
        number, predicted = aligned
        if predicted is None:
            return
        if any(predicted):
            self.gap = 0

        if (not self.armed and not host_reload and any(predicted) and gap >= CLUSTER_GAP and not clearing
                and all(self.locked)):
            numbers = [tracker.lane_number for tracker in self.trackers]
            if is_permutation(numbers) or self.line_configuration.map_override:
                self.armed = True
                self.captured = numbers
                self.result.arms.append((edge - self.traffic_start, number, list(numbers)))
        if not self.armed:
            return
        for lane in range(LANES):
            if predicted[lane]:
                self.writing[lane] = True
            if self.writing[lane]:
                stream = self.streams[lane]
                tracker = self.trackers[lane]
                index = stream.aligned_index(number) if tracker.offset == stream.setup.offset else None
                self.pending_writes.append((lane, index))

    def _tracker_events(self, lane, tracker, edge, time):
        for kind, number, first in tracker.events:
            if kind == "locked":
                self.lock_schedule.append((edge + VERDICT_CYCLES, lane, True))
                if self.result.lock_cycle[lane] is None:
                    self.result.lock_cycle[lane] = edge + VERDICT_CYCLES - self.traffic_start
                    index = self.streams[lane].aligned_index(first)
                    self.result.lock_instance[lane] = index // self.streams[lane].period
            elif kind == "lost":
                self.lock_schedule.append((edge + VERDICT_CYCLES, lane, False))
                self.lock_losses += 1
                self.result.lock_losses += 1
                if self.armed:
                    self._start_clear(time, "lock loss")
            elif kind == "bad":
                self.bad_markers[lane] = min(self.bad_markers[lane] + 1, 0xFFFF)
        tracker.events.clear()

    # -------------------------------------------------------------------------
    # Host clock edge
    # -------------------------------------------------------------------------

    def _host_edge(self, time):
        self.edges["host"] += 1
        if self._in_reset("host", time):
            self._host_reset_state()
            self.host_counters_reset()
            self._start_clear(time, "host reset")
            self.host_clear_seen = self.clear_start
            return

        self.host_lock_sync.clock([int(bit) for bit in self.locked])

        request = self.host_request_sync.clock([self.ring.request["host"]])[0]
        if request and not self.host_ack:
            self._load_host(Configuration.from_registers(self.ring.held["host"]))
            self.host_ack = 1
        elif not request and self.host_ack:
            self.host_ack = 0

        snapshot = self.host_snapshot_sync.clock([self.ring.snapshot_request])[0]
        if snapshot and not self.host_snapshot_ack:
            self.host_held = {
                "restarts": self.restarts & 0xFFFF,
                "words":    self.words & MASK32,
                "map":      map_status(self.host_map),
            }
            self.host_snapshot_ack = 1
        elif not snapshot and self.host_snapshot_ack:
            self.host_snapshot_ack = 0

        if self.clear_start is not None and self.host_clear_seen != self.clear_start and self.clear_start <= time:
            self.host_clear_seen = self.clear_start
            self._host_clear()
            self.restarts += 1
        if time < self.host_clear_end:
            self.host_valid = False
            return

        # SRAM read, crossbar and output registers
        output = self.stage_crossbar
        self.stage_crossbar = None
        if self.stage_sram is not None:
            sources = self._crossbar()
            indices = [self.stage_sram[source] if source is not None else None for source in sources]
            self.stage_crossbar = (indices, sources)
        self.stage_sram = None
        if self.read_enable and not self.skew_failing:
            self.stage_sram = [self.storage[lane][self.read_address[lane] % FIFO_DEPTH] for lane in range(LANES)]
        self.host_valid = output is not None
        if output is not None:
            self.words += 1
            self.result.outputs.append(Output(time, output[0], output[1]))

        # Availability flags
        seen = self.write_sync.stage2
        self.write_sync.clock(self.write_pointer)
        flag_one, flag_two = self.flag_one, self.flag_two
        occupancy = [(seen[lane] - self.read_pointer[lane]) % POINTER_RANGE for lane in range(LANES)]
        self.flag_one = [count >= 1 for count in occupancy]
        self.flag_two = [count >= 2 for count in occupancy]

        # Read decision
        # The skew verdict comes after the first three reads of a start, which move the pointers and deliver
        # nothing when it fails. Reading then stops until the clear.
        enable = False
        if self.skew_hold:
            pass
        elif not self.reading:
            if all(flag_one):
                self.reading = True
                self.host_map = list(self.captured)
                self.skew_failing = max(seen) - min(seen) > SKEW_CHECK_WORDS
                self.start_edges = 0
                if not self.skew_failing:
                    self.result.read_starts.append(time)
                enable = True
        elif self.skew_failing and self.start_edges >= SKEW_VERDICT_READS:
            self.result.skew_restarts += 1
            self._start_clear(time + int(SKEW_STOP_NS * UNITS_PER_NS), "skew")
            self.skew_hold = True
            self.reading   = False
        elif self.read_enable:
            enable = all(flag_two)
        else:
            enable = all(flag_one)
        self.read_enable = enable
        self.start_edges += 1
        if enable:
            self.read_address = list(self.read_pointer)
            self.read_pointer = [(pointer + 1) % POINTER_RANGE for pointer in self.read_pointer]

    def _crossbar(self):
        configuration = self.host_configuration
        key = (tuple(self.host_map), configuration.control, configuration.lane_map)
        if self.crossbar_key != key:
            self.crossbar_key = key
            self.crossbar_map = crossbar_sources(self.host_map, configuration.map_override,
                                                 configuration.xy_swap, configuration.lane_map_entries())
        return self.crossbar_map

    # -------------------------------------------------------------------------
    # Ring clock edge
    # -------------------------------------------------------------------------

    def _ring_edge(self, time):
        ring = self.ring
        cycle = self.edges["ring"]
        self.edges["ring"] += 1
        if self._in_reset("ring", time):
            ring.reset()
            self.result.ring_outputs.append((cycle, False, 0))
            return
        flit = self.flits.popleft() if self.flits else None

        ring.lock_sync.clock([int(bit) for bit in self.locked])
        ring.reading_sync.clock([int(self.reading)])

        ring.output_valid, ring.output_data = ring.flit(flit is not None, flit or 0)
        self.result.ring_outputs.append((cycle, ring.output_valid, ring.output_data))

        for domain, reload_value, ack_value in (("line", self.reload_line, self.line_ack),
                                                ("host", self.reload_host, self.host_ack)):
            reload = ring.reload_sync[domain].clock([reload_value])[0]
            if reload and not ring.reload_seen[domain]:
                ring.pending[domain] = True
            ring.reload_seen[domain] = reload
            ack = ring.ack_sync[domain].clock([ack_value])[0]
            if ring.request[domain]:
                if ack:
                    ring.request[domain] = False
            elif not ack and ring.pending[domain]:
                ring.held[domain] = dict(ring.registers)
                ring.pending[domain] = False
                ring.request[domain] = True

        line_ack = ring.snapshot_sync["line"].clock([self.line_snapshot_ack])[0]
        host_ack = ring.snapshot_sync["host"].clock([self.host_snapshot_ack])[0]
        if ring.snapshot_request and line_ack and host_ack:
            ring.snapshot_request = False
            self._copy_snapshot()
        elif ring.snapshot_busy and not ring.snapshot_request and not line_ack and not host_ack:
            ring.snapshot_busy = False

        if self.flits_pending_start and not self.flits and not ring.status_pending() and flit is None:
            self.flits_pending_start = False
            self.traffic_start = self.edges["line"] + self.traffic_delay

    def _copy_snapshot(self):
        line, host = self.line_held, self.host_held
        snapshots = {
            ADDRESS_SNAP_MAP:      host.get("map", 0),
            ADDRESS_SNAP_OVERFLOW: line.get("overflow", 0),
            ADDRESS_SNAP_EVENTS:   host.get("restarts", 0) | (line.get("lock_losses", 0) << 16),
            ADDRESS_SNAP_WORDS:    host.get("words", 0),
        }
        for lane, count in enumerate(line.get("bad_markers", [0] * LANES)):
            snapshots[ADDRESS_SNAP_BAD_MARKERS + lane] = count
        self.ring.snapshots = snapshots

    # -------------------------------------------------------------------------
    # Event loop
    # -------------------------------------------------------------------------

    def _in_reset(self, domain, time):
        queue = self.resets[domain]
        while queue and queue[0][0] <= time:
            _, cycles = queue.popleft()
            self.reset_left[domain] = max(self.reset_left[domain], cycles)
        if self.reset_left[domain]:
            self.reset_left[domain] -= 1
            return True
        return False

    def next_edge(self):
        best = None
        for domain in ("line", "host", "ring"):
            time = self.phase[domain] + self.edges[domain] * self.period[domain]
            if best is None or time < best[0]:
                best = (time, domain)
        return best

    def step(self):
        time, domain = self.next_edge()
        if domain == "line":
            self._line_edge(time)
        elif domain == "host":
            self._host_edge(time)
        else:
            self._ring_edge(time)
        return time, domain

    def run(self, line_cycles, words=None):
        """Run until line_cycles after the traffic start, or until words have left the block"""
        while True:
            self.step()
            if self.traffic_start is None:
                if self.edges["line"] > 200_000:
                    raise RuntimeError("configuration never settled")
                continue
            if self.edges["line"] - self.traffic_start >= line_cycles:
                break
            if words is not None and len(self.result.outputs) >= words:
                break
        self.result.traffic_start = self.traffic_start
        return self.result

    def run_ns(self, duration_ns):
        end = int(duration_ns * UNITS_PER_NS)
        while self.next_edge()[0] < end:
            self.step()
        return self.result

    # -------------------------------------------------------------------------
    # Observations
    # -------------------------------------------------------------------------

    def lock_flags(self):
        return [tracker.state == LOCK for tracker in self.trackers]

    def latency_ns(self, output):
        index = next(value for value in output.indices if value is not None)
        number = index + self.latest_skew + 1
        if number >= len(self.valid_times):
            return None
        return (output.time - self.valid_times[number]) / UNITS_PER_NS


# =============================================================================
# Output checks
# =============================================================================


def check_outputs(block, outputs=None):
    """Output words aligned across lanes and consecutive, restarting only on a common word after a clear"""
    outputs = block.result.outputs if outputs is None else outputs
    clears = sorted(time for time, _ in block.result.clears)
    period = block.streams[0].period
    errors = []
    previous = None
    for output in outputs:
        indices = output.indices
        if any(index is None for index in indices) or len(set(indices)) != 1:
            errors.append((output.time, "lanes not aligned", indices))
            previous = None
            continue
        index = indices[0]
        restarted = previous is None or bisect_left(clears, output.time) > bisect_left(clears, previous.time)
        if restarted and index % period != 0:
            errors.append((output.time, "first word not a common word", index))
        elif not restarted and index != previous.indices[0] + 1:
            errors.append((output.time, "word lost or repeated", previous.indices[0], index))
        previous = output
    return errors


def throughput_per_window(block, start_time, window_units):
    """Words per window in steady state, averaged over whole windows from start_time"""
    times = [output.time for output in block.result.outputs if output.time >= start_time]
    if not times:
        return 0.0, 0
    windows = (times[-1] - start_time) // window_units
    if windows == 0:
        return 0.0, 0
    end = start_time + windows * window_units
    count = sum(1 for time in times if time < end)
    return count / windows, windows
