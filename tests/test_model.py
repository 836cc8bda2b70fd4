# =============================================================================
# test_model.py : checks of the reference model and its case files
# =============================================================================

import copy
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import lunette_dsk_model as model
import make_cases

CASES = ROOT / "tests" / "cases"
RUNS  = ("workload", "line_rate", "overflow", "latency", "groups", "resets", "reset_min",
         "two_words", "swaps", "errors", "ring", "occ",
         "skew_limit", "skew_check", "skew_overflow", "skew_gap", "skew_split")

FULL_SKEWS  = (0, 96, 40, 13, 77, 96, 8, 60)
LOW_OFFSETS = (5, 14, 9, 1, 0, 12, 3, 7)

# =============================================================================
# Offset search (R9)
# =============================================================================


def first_group(offset, search_offsets):
    for group in range(model.group_count(search_offsets)):
        base = model.group_base(group, search_offsets)
        if base <= offset < base + search_offsets:
            return group
    raise AssertionError(f"offset {offset} is in no group of {search_offsets}")


def search_lane(offset, search_offsets, position):
    """Lock one lane whose first marker in its group's dwell sits at word position of that dwell"""
    configuration = model.Configuration()
    period = configuration.period
    start = 8
    group = first_group(offset, search_offsets)
    marker = start + group * (period + 1) + position
    skew = (marker - 1) % period
    instance = (marker - 1 - skew) // period
    corrupt = frozenset({instance - 1}) if position == period else frozenset()
    setup = model.LaneSetup(skew=skew, offset=offset, logical=offset % 8, corrupt_markers=corrupt)
    stream = model.LaneStream(setup, 0x5EED, period, configuration.pattern)
    tracker = model.LockTracker(model.Correlator(stream, configuration.pattern), search_offsets, configuration)
    tracker.start(start)

    candidate = locked = None
    for number in range(start, marker + (configuration.lock_count + 1) * period):
        tracker.at_window(number)
        for kind, _, first in tracker.events:
            if kind == "candidate" and candidate is None:
                candidate = (first, tracker.offset, tracker.candidate_group)
            if kind == "locked":
                locked = (first, tracker.offset, tracker.lane_number)
        tracker.events.clear()
        if locked:
            break
    return marker, group, candidate, locked


def test_every_offset_found_at_the_end_of_a_dwell():
    period = model.Configuration().period
    lock_count = model.Configuration().lock_count
    misses = []
    for search_offsets in (8, 12, 16, 24, 32):
        for offset in range(64):
            for position in (period - 1, period):
                marker, group, candidate, locked = search_lane(offset, search_offsets, position)
                if candidate != (marker, offset, group):
                    misses.append((search_offsets, offset, position, "candidate", candidate))
                elif locked != (marker + (lock_count - 1) * period, offset, offset % 8):
                    misses.append((search_offsets, offset, position, "lock", locked))
    assert not misses, misses[:8]


def test_groups_cover_every_offset_inside_the_window():
    for search_offsets in range(8, 33):
        covered = set()
        for group in range(model.group_count(search_offsets)):
            base = model.group_base(group, search_offsets)
            assert 0 <= base and base + search_offsets <= 64
            covered.update(range(base, base + search_offsets))
        assert covered == set(range(64)), search_offsets

# =============================================================================
# Marker period loads
# =============================================================================


class MarkerStream(model.LaneStream):
    """A lane stream with its common words at the given stream indices"""

    def __init__(self, setup, commons):
        super().__init__(setup, 0x5EED, model.MIN_MARKER_PERIOD, model.DEFAULT_PATTERN)
        self.commons = frozenset(commons)

    def stream_word(self, index):
        if index in self.commons:
            return self.common
        if index - 1 in self.commons:
            return self.marker
        return model.payload_word(self.seed, self.setup.logical, index)


def predictions(first, load, old, new, last):
    """Predicted common words: each prediction runs at the period in force where it starts"""
    words = [first]
    while words[-1] <= last:
        words.append(words[-1] + (old if words[-1] < load else new))
    return words


def period_tracker(offset, skew, windows, configuration):
    setup = model.LaneSetup(skew=skew, offset=offset, logical=offset % 8)
    stream = MarkerStream(setup, [window - skew - 1 for window in windows])
    return model.LockTracker(model.Correlator(stream, configuration.pattern), 16, configuration)


def run_tracker(tracker, first, last, load=None, configuration=None):
    events = []
    for number in range(first, last):
        if number == load:
            tracker.reconfigure(number, configuration)
        tracker.at_window(number)
        events += [(kind, marker) for kind, _, marker in tracker.events]
        tracker.events.clear()
    return events


def lock_on_old_period(windows, configuration):
    """A lane at offset 21 locked on the old period, and its lock's common word"""
    tracker = period_tracker(21, 0, windows, configuration)
    tracker.start(8)
    for number in range(8, 4000):
        tracker.at_window(number)
        locked = [marker for kind, _, marker in tracker.events if kind == "locked"]
        tracker.events.clear()
        if locked:
            return tracker, locked[0]
    raise AssertionError("no lock on the old period")


def test_locked_lane_keeps_the_prediction_under_way_across_a_shorter_period():
    old = model.Configuration(marker_period=512, thresholds=0x3204)
    new = model.Configuration(marker_period=384, thresholds=0x3204)
    line_windows = range(513, 20000, 512)
    keeper, common = lock_on_old_period(line_windows, old)
    followers = {}
    misses = []

    # Loads after more words than the new period, up to the lane word of the old prediction
    for position in range(385, 514):
        load = common + position
        predicted = predictions(common, load, 512, 384, common + 3000)
        lane = copy.copy(keeper)
        lane.events = []
        events = run_tracker(lane, common + 2, common + 3000, load, new)
        bad = [word for word in predicted[1:] if (word - 1) % 512]
        expected = [("bad", word) for word in bad[:3]] + [("lost", bad[2])]
        if events[:4] != expected:
            misses.append((position, "line keeps its period", events[:4], expected))

        line = tuple(word for word in line_windows if word < common) + tuple(predicted)
        if line not in followers:
            followers[line] = lock_on_old_period(line, old)[0]
        lane = copy.copy(followers[line])
        lane.events = []
        events = run_tracker(lane, common + 2, common + 3000, load, new)
        if events or lane.state != model.LOCK:
            misses.append((position, "line follows", events[:4]))
    assert not misses, (len(misses), misses[:4])


def test_searching_lane_takes_a_shorter_period_at_the_next_dwell():
    old = model.Configuration(marker_period=512)
    new = model.Configuration(marker_period=256)
    lock_count = new.lock_count
    groups = model.group_count(16)
    start = 8
    misses = []
    for load in (start + 200, start + 500):
        dwell_end = start + 513
        dwells = [(start, dwell_end, 0)]
        while dwells[-1][1] < 4000:
            begin = dwells[-1][1]
            dwells.append((begin, begin + 257, len(dwells) % groups))
        for offset in (5, 21, 37, 53):
            group = offset // 16
            for skew in range(0, 256, 32):
                line_windows = range(skew + 257, 6000, 256)
                found = next(window for window in line_windows
                             if any(begin <= window < end and dwell_group == group
                                    for begin, end, dwell_group in dwells))
                predicted = predictions(found, load, 512, 256, found + 2000)
                expected = predicted[lock_count - 1]

                tracker = period_tracker(offset, skew, line_windows, old)
                tracker.start(start)
                events = run_tracker(tracker, start, expected + 10, load, new)
                locked = [marker for kind, marker in events if kind == "locked"]
                if locked != [expected]:
                    misses.append((load, offset, skew, locked, expected))
                elif expected + 1 > dwell_end + groups * 257 + (lock_count - 1) * 256 + 2:
                    misses.append((load, offset, skew, "bound", expected))
    assert not misses, (len(misses), misses[:4])

# =============================================================================
# FIFO depth at the skew limit (R11)
# =============================================================================


def rule_limited(prefix, longest, length):
    """Continue prefix with every valid cycle that the burst rule and a run cap allow"""
    bits = list(prefix)
    level = lowest = run = 0
    for bit in bits:
        level += 1 if bit else -8
        lowest = min(lowest, level)
        run = run + 1 if bit else 0
    while len(bits) < length:
        allowed = run < longest and level + 1 - lowest <= 9 * model.BURST_ALLOWANCE
        bits.append(allowed)
        level += 1 if allowed else -8
        lowest = min(lowest, level)
        run = run + 1 if allowed else 0
    return bits


def depth_block(valid):
    lanes = [model.LaneSetup(skew=skew, offset=offset, logical=lane)
             for lane, (skew, offset) in enumerate(zip(FULL_SKEWS, LOW_OFFSETS))]
    configuration = model.Configuration(thresholds=0x5204)
    return model.Block(lanes, valid=valid, search_offsets=16, configuration=configuration,
                       configure_by_ring=False)


def test_fifo_depth_holds_the_burst_rule():
    steady = model.ValidPattern(8, 9)
    probe = depth_block(steady)
    arm = probe.run(2600).arms[0][0]
    assert max(FULL_SKEWS) - min(FULL_SKEWS) == model.MAX_SKEW_WORDS

    patterns = {"144 on 18 off": model.ValidPattern(144, 162).cycles(4200)}
    for longest in (144, 16):
        for shift in (0, 90, 180):
            prefix = steady.cycles(9 * ((arm + shift) // 9))
            patterns[f"runs of {longest} from {shift}"] = rule_limited(prefix, longest, 4200)

    for name, bits in patterns.items():
        assert model.burst_rule_ok(bits), name
        block = depth_block(model.ValidPattern(1, 1, prefix=bits))
        result = block.run(len(bits) - 100)
        assert result.read_starts, name
        assert not result.overflows, (name, result.overflows[:3])
        assert not model.check_outputs(block), name


def test_fifo_overflows_beyond_the_burst_rule():
    prefix = model.ValidPattern(8, 9).cycles(2070) + [True] * 400
    assert not model.burst_rule_ok(prefix)
    block = depth_block(model.ValidPattern(8, 9, prefix=prefix))
    result = block.run(3600)
    assert result.overflows and result.overflows[0][1] == FULL_SKEWS.index(0)
    assert len(result.arms) >= 2
    assert not model.check_outputs(block)


def test_skew_beyond_the_check_restarts():
    skews = (0, 110, 40, 13, 77, 96, 8, 60)
    lanes = [model.LaneSetup(skew=skew, offset=offset, logical=lane)
             for lane, (skew, offset) in enumerate(zip(skews, LOW_OFFSETS))]
    block = model.Block(lanes, valid=model.ValidPattern(8, 9), configuration=model.Configuration(thresholds=0x5204),
                        configure_by_ring=False)
    result = block.run(2600)
    assert result.arms and result.skew_restarts >= 1
    assert not result.read_starts and not result.outputs


# =============================================================================
# Skew beyond the demapper's rule (W1)
# =============================================================================


def skew_block(skews, valid=model.ValidPattern(7, 8), host_phase_ps=0.0):
    lanes = [model.LaneSetup(skew=skew + 3, offset=offset, logical=lane)
             for lane, (skew, offset) in enumerate(zip(skews, LOW_OFFSETS))]
    return model.Block(lanes, valid=valid, configuration=model.Configuration(thresholds=0x5204),
                       configure_by_ring=False, host_phase_ps=host_phase_ps)


def two_groups(skew):
    return (0, skew, 0, skew, skew, 0, skew, 0)


def test_skew_ranges():
    outcomes = {}
    for skew in (100, 101, 118, 127, 128, 129, 155, 156, 255):
        block = skew_block(two_groups(skew))
        result = block.run(3500)
        problems = model.check_outputs(block)
        if result.outputs and not problems:
            outcomes[skew] = "read"
        elif result.outputs and all(problem[1] == "lanes not aligned" for problem in problems):
            outcomes[skew] = "split"
        elif not result.arms:
            outcomes[skew] = "no arm"
        elif result.overflows:
            outcomes[skew] = "overflow"
        elif result.skew_restarts >= len(result.arms) - 1:
            outcomes[skew] = "restart"
    assert outcomes == {100: "read", 101: "restart", 118: "restart", 127: "overflow", 128: "no arm",
                        129: "overflow", 155: "restart", 156: "split", 255: "split"}


def test_skew_overflow_band():
    # Every valid word in the cycles before the clear is the worst traffic for the earliest lane
    for host_phase_ps in (0.0, 250.0, 500.0, 750.0):
        for skew, overflows in ((118, False), (122, True)):
            result = skew_block(two_groups(skew), model.ValidPattern(1, 1), host_phase_ps).run(2600)
            assert result.arms and bool(result.overflows) == overflows, (skew, host_phase_ps)


def test_skew_gap_blocks_the_arm_inside_a_cluster():
    # Lanes spread so that no gap reaches CLUSTER_GAP + 1 words, whatever the skew
    result = skew_block((0, 85, 170, 0, 85, 170, 0, 85)).run(3500)
    assert all(result.lock_cycle) and not result.arms and not result.outputs


def test_snapshot_after_overflow():
    prefix = model.ValidPattern(8, 9).cycles(2070) + [True] * 400
    block = depth_block(model.ValidPattern(8, 9, prefix=prefix))
    block.run(3600)
    flit = model.make_flit
    now = block.next_edge()[0] / model.UNITS_PER_NS
    block.send_flits([flit(0, model.ADDRESS_SNAPSHOT, 1, write=True), flit(0, model.ADDRESS_SNAPSHOT)])
    block.run_ns(now + 100)
    reads = (model.ADDRESS_SNAPSHOT, model.ADDRESS_SNAP_MAP, model.ADDRESS_SNAP_OVERFLOW,
             model.ADDRESS_SNAP_EVENTS, model.ADDRESS_SNAP_WORDS)
    block.send_flits([flit(0, address) for address in reads])
    block.run_ns(now + 140)
    values = [model.flit_fields(data)["data"] for _, valid, data in block.result.ring_outputs if valid][-7:]

    assert values[1] == 1 and values[2] == 0
    assert values[3] == model.map_status(list(range(8)))
    assert values[4] == 1 << FULL_SKEWS.index(0)
    assert values[5] & 0xFFFF == len(block.result.clears) and values[5] >> 16 == 0
    assert 0 < values[6] <= len(block.result.outputs)


def test_burst_rule_limits():
    assert model.burst_rule_ok([True] * 144)
    assert not model.burst_rule_ok([True] * 145)
    assert model.burst_rule_ok(model.ValidPattern(8, 9).cycles(900))
    assert not model.burst_rule_ok(model.ValidPattern(17, 18).cycles(900))

# =============================================================================
# Case files
# =============================================================================


def test_case_files_match_the_generator(tmp_path):
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert committed == sorted(f"{name}.hex" for name in RUNS)
    make_cases.generate(tmp_path, make_cases.package_search_offsets())
    for name in committed:
        text = (CASES / name).read_text()
        assert text.startswith(make_cases.HEADER + "\n"), name
        assert (tmp_path / name).read_text() == text, name

# =============================================================================
# Pattern self-correlation
# =============================================================================


def window_distances(words, pattern):
    stream = 0
    for position, word in enumerate(words):
        stream |= word << (64 * position)
    distances = []
    for shift in range(1, 64 * (len(words) - 1)):
        distances.append((((stream >> shift) ^ pattern) & model.MASK64).bit_count())
    return distances


def test_default_pattern_self_correlation():
    pattern = model.DEFAULT_PATTERN
    threshold = model.Configuration().threshold
    lane_words = [model.lane_word(lane) for lane in range(8)]
    neighbours = [0, model.MASK64] + lane_words
    for seed in (1, 0x1A01, 0xBD0A):
        for lane in range(8):
            for instance in range(1, 17):
                neighbours.append(model.payload_word(seed, lane, instance * 256 - 1))
                neighbours.append(model.payload_word(seed, lane, instance * 256 + 2))

    lowest = 64
    for neighbour in neighbours:
        lowest = min(lowest, *window_distances([neighbour, pattern], pattern))
        for lane in lane_words:
            lowest = min(lowest, *window_distances([lane, neighbour], pattern))
    for lane in lane_words:
        lowest = min(lowest, (lane ^ pattern).bit_count(), *window_distances([pattern, lane], pattern))
    assert lowest >= 4 * threshold, lowest

# =============================================================================
# Ring node and resets
# =============================================================================


def test_ring_flits():
    lanes = [model.LaneSetup(skew=lane, offset=lane, logical=lane) for lane in range(8)]
    block = model.Block(lanes, node_id=5, configure_by_ring=False)
    flit = model.make_flit
    block.send_flits([
        flit(5, model.ADDRESS_ID),
        flit(5, model.ADDRESS_PATTERN_LO, 0x1111_2222, write=True),
        flit(5, model.ADDRESS_PATTERN_HI, 0x3333_4444, write=True),
        flit(5, model.ADDRESS_STATUS),
        flit(5, model.ADDRESS_PATTERN_HI),
        flit(3, model.ADDRESS_ID, 0x55),
        flit(5, model.ADDRESS_ID, 0x66, ack=True),
        flit(5, 0x99, 0x77, write=True),
        flit(5, 0x99),
        None,
        flit(5, model.ADDRESS_CONTROL, 0xFFFF_FFFF, write=True, reserved=2),
        flit(5, model.ADDRESS_CONTROL),
    ])
    block.run_ns(80)
    outputs = [(valid, data) for _, valid, data in block.result.ring_outputs]
    fields = [model.flit_fields(data) for valid, data in outputs if valid]

    assert [valid for valid, _ in outputs].count(True) == 11
    assert all(data == 0 for valid, data in outputs if not valid)
    assert fields[0]["ack"] and fields[0]["data"] == model.ID_VALUE
    assert fields[1]["ack"] and fields[2]["ack"]
    assert (fields[3]["data"] >> 9) & 1
    assert fields[4]["data"] == 0x3333_4444
    assert fields[5] == model.flit_fields(flit(3, model.ADDRESS_ID, 0x55))
    assert fields[6] == model.flit_fields(flit(5, model.ADDRESS_ID, 0x66, ack=True))
    assert fields[7]["ack"] and fields[8]["ack"] and fields[8]["data"] == 0
    assert fields[9]["reserved"] == 2 and fields[10]["data"] == 0x3
    assert block.line_configuration.pattern == 0x3333_4444_1111_2222
    assert block.host_configuration.xy_swap and block.host_configuration.map_override


def reset_block(configuration):
    lanes = [model.LaneSetup(skew=skew, offset=offset, logical=lane)
             for lane, (skew, offset) in enumerate(zip(FULL_SKEWS, LOW_OFFSETS))]
    return model.Block(lanes, configuration=configuration, stream_pattern=configuration.pattern)


def test_line_reset_reloads_the_programmed_pattern():
    configuration = model.Configuration(pattern=0x0F1E_2D3C_4B5A_6978, thresholds=0x5204)
    block = reset_block(configuration)
    block.run(2600)
    assert all(block.lock_flags())
    block.schedule_reset("line", block.next_edge()[0] / model.UNITS_PER_NS)
    block.run(5000)
    assert block.line_configuration.pattern == configuration.pattern
    assert all(block.lock_flags()) and len(block.result.arms) == 2
    assert not model.check_outputs(block)


def test_host_reset_restarts_on_a_marker():
    block = reset_block(model.Configuration(thresholds=0x5204))
    block.run(2600)
    delivered = len(block.result.outputs)
    assert delivered
    block.schedule_reset("host", block.next_edge()[0] / model.UNITS_PER_NS)
    block.run(3400)
    after = block.result.outputs[delivered:]
    assert after and all(block.lock_flags())
    assert not model.check_outputs(block)
    assert block.result.clears[-1][1] == "host reset"


def test_arm_waits_for_the_host_configuration():
    # A host reset inside a ring reset of 800 ring cycles: the host configuration is loaded only after the
    # ring reset, and no lane may be armed before then
    block = reset_block(model.Configuration(thresholds=0x5204))
    block.run(2600)
    arms = len(block.result.arms)
    start_ns = block.next_edge()[0] / model.UNITS_PER_NS
    block.schedule_reset("ring", start_ns, 800)
    block.schedule_reset("host", start_ns + 8)
    block.run_ns(start_ns + 3150)
    assert not block.host_loaded and all(block.lock_flags())
    assert len(block.result.arms) == arms
    block.run_ns(start_ns + 6000)
    assert block.host_loaded and len(block.result.arms) == arms + 1
    assert not block.result.overflows and not model.check_outputs(block)


def test_line_reset_starts_the_window_afresh():
    # The reload arrives before the first valid word after the reset, whose window with the last word
    # before the reset would hold the first common word of every lane
    words_before = 300
    lanes = [model.LaneSetup(skew=words_before - 1 - 256, offset=lane + 1, logical=lane) for lane in range(8)]
    configuration = model.Configuration(thresholds=0x5204)
    block = model.Block(lanes, valid=model.ValidPattern(7, 8, prefix=[True] * words_before + [False] * 200),
                        configuration=configuration, configure_by_ring=False)
    block.schedule_reset("line", (words_before + 10) * model.LINE_PERIOD / model.UNITS_PER_NS)
    result = block.run(2000)
    assert all(correlator.errors(words_before, lane + 1) == 0 for lane, correlator in enumerate(block.correlators))
    assert result.lock_instance == [configuration.lock_count + 1] * 8
