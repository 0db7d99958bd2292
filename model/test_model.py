import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import upl_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"


def random_stream(seed, period):
    rng = random.Random(seed)
    pattern = gen_cases.random_pattern(rng, period)
    return pattern, model.repeat_bits(pattern, period, model.BUFFER_BITS)


def bit(value, index):
    return (value >> index) & 1


def run_lane(lane, words, **command):
    results = [lane.step(True, words[0], **command)] if command else []
    start = 1 if command else 0
    results.extend(lane.step(True, word) for word in words[start:])
    return results


# mismatch count and search

@pytest.mark.parametrize("lag", [1, 2, 63, 64, 65, 1000, 32767, 32768])
def test_mismatch_count_matches_bitwise_sum(lag):
    buffer = random.Random(lag).getrandbits(model.BUFFER_BITS)
    expected = sum(bit(buffer, j) != bit(buffer, j + lag) for j in range(model.COMPARE_SPAN))
    assert model.mismatch_count(buffer, lag) == expected


@pytest.mark.parametrize("period", [1, 2, 3, 20, 129, 4099, 32768])
def test_search_finds_smallest_period(period):
    _, buffer = random_stream(period, period) if period > 2 else (1, model.repeat_bits(1, period, model.BUFFER_BITS))
    found = model.search(buffer, 1, model.LAG_LIMIT, 0)
    assert (found.code, found.period, found.min_count) == (model.FOUND, period, 0)
    assert found.groups == -(-period // model.CORRELATORS)


def test_search_lag_settings_are_clamped():
    _, buffer = random_stream(3, 32768)
    assert model.search(buffer, 32760, 0xFFFF, 0).period == 32768
    _, short = random_stream(4, 20)
    assert model.search(short, 0, 100, 0).period == 20
    assert model.search(short, 25, 100, 0).period == 40
    empty = model.search(short, 30, 29, 0)
    assert (empty.code, empty.period, empty.min_count, empty.groups) == (model.NO_PERIOD, 0, 0, 0)
    assert model.search(short, 40000, 50000, 0).code == model.NO_PERIOD


def test_search_counts_groups_without_period():
    _, buffer = random_stream(5, 32768)
    assert model.search(buffer, 1, 12, 0).groups == 1
    assert model.search(buffer, 1, 13, 0).groups == 2
    assert model.search(buffer, 1, 13, 0).code == model.NO_PERIOD


def test_capture_error_and_threshold():
    _, clean = random_stream(6, 1000)
    early = clean ^ (1 << 100)
    assert model.mismatch_count(early, 1000) == 1
    assert model.mismatch_count(early, 2000) == 1
    assert model.search(early, 950, 1050, 0).code == model.NO_PERIOD
    found = model.search(early, 1, 2000, 4)
    assert (found.code, found.period, found.min_count) == (model.FOUND, 1000, 1)

    late = clean ^ (1 << 34000)
    assert model.mismatch_count(late, 1000) == 0
    assert model.search(late, 950, 1050, 0).period == 1000


# checking and tracking

def test_expected_words_follow_the_stream():
    period = 1000
    pattern, buffer = random_stream(7, period)
    phase = 937
    for word in model.stream_words(pattern, period, phase, 40):
        assert model.expected_word(buffer, phase) == word
        phase = model.next_phase(phase, period)


def test_error_bits():
    assert model.error_bits(0, model.WORD_MASK) == 64
    assert model.error_bits(0x5, 0x4) == 1


def test_unique_fit_on_preamble_pattern():
    cases = gen_cases.build_cases()
    case = cases[5]
    buffer = model.repeat_bits(case["pattern"], 1000, model.BUFFER_BITS)
    for phase in (0, 8, 500, 990):
        block = model.stream_words(case["pattern"], 1000, phase, model.BLOCK_WORDS)
        assert model.fitting_phases(buffer, 1000, block, 2) == [phase]


def test_preamble_word_alone_fits_many_phases():
    case = gen_cases.build_cases()[5]
    buffer = model.repeat_bits(case["pattern"], 1000, model.BUFFER_BITS)
    word = model.stream_words(case["pattern"], 1000, 64, 1)
    assert len(model.fitting_phases(buffer, 1000, word, 2)) > 100


def test_square_wave_fits_neighbours_above_zero_tolerance():
    pattern = model.low_mask(128)
    buffer = model.repeat_bits(pattern, 256, model.BUFFER_BITS)
    block = model.stream_words(pattern, 256, 10, model.BLOCK_WORDS)
    assert model.fitting_phases(buffer, 256, block, 0) == [10]
    assert model.fitting_phases(buffer, 256, block, 2) == [8, 9, 10, 11, 12]
    assert model.accepted_phase(buffer, 256, block, 2) == 10


def test_tie_for_lowest_total_accepts_nothing():
    rng = random.Random(8)
    stretch = rng.getrandbits(1200)
    period = 3000
    pattern = stretch | (rng.getrandbits(300) << 1200) | (stretch << 1500) | (rng.getrandbits(300) << 2700)
    buffer = model.repeat_bits(pattern, period, model.BUFFER_BITS)
    block = model.stream_words(pattern, period, 0, model.BLOCK_WORDS)
    assert model.accepted_phase(buffer, period, block, 0) is None


def test_square_wave_tracker_locks_with_tolerance():
    pattern = model.low_mask(128)
    buffer = model.repeat_bits(pattern, 256, model.BUFFER_BITS)
    words = model.stream_words(pattern, 256, 64, 400)
    tracker = model.Tracker(buffer, 256, 2)
    tracker.restart()
    handovers = [item for item in map(tracker.push, words) if item is not None]
    first, handed = handovers[0]
    assert handed == (64 + 64 * first) % 256


def test_repeated_stretch_gives_several_fits():
    rng = random.Random(8)
    stretch = rng.getrandbits(1200)
    period = 3000
    pattern = stretch | (rng.getrandbits(300) << 1200) | (stretch << 1500) | (rng.getrandbits(300) << 2700)
    assert model.smallest_period(pattern, period) == period
    buffer = model.repeat_bits(pattern, period, model.BUFFER_BITS)
    block = model.stream_words(pattern, period, 0, model.BLOCK_WORDS)
    assert model.fitting_phases(buffer, period, block, 0) == [0, 1500]


def block_starts(period, rounds):
    """Word indices of the blocks of successive failed rounds, each waiting for its window."""
    starts = [0]
    for _ in range(rounds - 1):
        index = starts[-1] + model.BLOCK_WORDS + period // model.BLOCK_WORDS
        while (model.BLOCK_STEP_BITS - model.WORD_BITS * (index - starts[-1])) % period >= model.WORD_BITS:
            index += 1
        assert index - starts[-1] <= model.BLOCK_WORDS + period // model.BLOCK_WORDS + period // 64 + 1
        starts.append(index)
    return starts


@pytest.mark.parametrize("period", [1025, 1088, 2048, 2176, 3000, 3840, 4096, 4099, 32767, 32768])
def test_blocks_hold_every_bit_boundary(period):
    # a boundary between bits x - 1 and x lies inside a block within P / 897 + 3 rounds
    held = set()
    for start in block_starts(period, period // 897 + 3):
        first = model.WORD_BITS * start
        held.update((first + offset) % period for offset in range(1, model.BLOCK_WORDS * model.WORD_BITS))
    assert held == set(range(period))


def test_run_pattern_locks_from_every_start():
    # 32 copies of one word, then 32 of another: blocks inside one run tie
    rng = random.Random(11)
    first, second = rng.getrandbits(64), rng.getrandbits(64)
    period = 4096
    pattern = sum(first << (64 * index) for index in range(32)) | sum(second << (64 * index) for index in range(32, 64))
    buffer = model.repeat_bits(pattern, period, model.BUFFER_BITS)
    for start in range(0, 64, 3):
        words = model.stream_words(pattern, period, 64 * start, 3000)
        tracker = model.Tracker(buffer, period, 2)
        tracker.restart()
        handovers = [item for item in map(tracker.push, words) if item is not None]
        assert handovers, f"start {start}: no phase after {tracker.rounds} rounds"
        first_index, handed = handovers[0]
        assert handed == (64 * (start + first_index)) % period


def test_tracker_hands_over_true_phase():
    period = 4099
    pattern, buffer = random_stream(9, period)
    phase = 1234
    words = model.stream_words(pattern, period, phase, 600)
    tracker = model.Tracker(buffer, period, 2)
    tracker.restart()
    handovers = [tracker.push(word) for word in words]
    handovers = [item for item in handovers if item is not None]
    assert len(handovers) == 1
    first, handed = handovers[0]
    assert handed == (phase + 64 * first) % period


def test_tracker_retries_after_several_fits():
    rng = random.Random(8)
    stretch = rng.getrandbits(1200)
    period = 3000
    pattern = stretch | (rng.getrandbits(300) << 1200) | (stretch << 1500) | (rng.getrandbits(300) << 2700)
    buffer = model.repeat_bits(pattern, period, model.BUFFER_BITS)
    words = model.stream_words(pattern, period, 0, 2000)
    tracker = model.Tracker(buffer, period, 0)
    tracker.restart()
    handovers = [item for item in map(tracker.push, words) if item is not None]
    assert tracker.rounds >= 2
    first, handed = handovers[0]
    assert handed == (64 * first) % period


def two_word_pattern(seed):
    """A 20 times, B, A 21 times, B, with A and B at least 16 bits apart."""
    rng = random.Random(seed)
    first, second = 0, 0
    while (first ^ second).bit_count() < 16:
        first, second = rng.getrandbits(64), rng.getrandbits(64)
    return model.words_to_bits([first] * 20 + [second] + [first] * 21 + [second])


def other_phases(pattern, period, span=model.BLOCK_WORDS * model.WORD_BITS):
    """m: shifts d other than 0 at which some stretch of `span` bits occurs again."""
    mask = model.low_mask(period)
    doubled = pattern | (pattern << period)
    count = 0
    for shift in range(1, period):
        same = ~(pattern ^ (doubled >> shift)) & mask
        run = same | (same << period)
        length = 1
        while length < span:
            step = min(length, span - length)
            run &= run >> step
            length += step
        count += run != 0
    return count


@pytest.mark.parametrize("tolerance", [0, 2])
@pytest.mark.parametrize("phase", [0, random.Random(13).randrange(2752)])
def test_tie_walk_locks_two_word_pattern(tolerance, phase):
    # every block of this pattern fits at least two phases
    period = 2752
    pattern = two_word_pattern(12)
    lane = model.Lane(model.Settings(lag_min=period - 4, lag_max=period + 4, tolerance=tolerance))
    lane.step(learn=True)
    run_lane(lane, model.stream_words(pattern, period, 0, model.BUFFER_WORDS))
    while lane.state == model.SEARCH:
        lane.step()
    assert lane.period == period
    lane.step(check=True)

    words = model.stream_words(pattern, period, phase, 10000)
    results = run_lane(lane, words)
    checked = [result for result in results if result.valid]
    assert checked and all(result.err_bits == 0 for result in checked)
    assert any(result.lock for result in results)
    assert lane.checker_phase == (phase + model.WORD_BITS * len(words)) % period

    walk = model.walk_rounds(period)
    assert walk == 5
    assert lane.tracker.rounds <= (other_phases(pattern, period) + 1) * walk


def test_tie_walk_steps_up_to_true_offset():
    # the search starts at word 23, so the first tied candidate lies above the true offset
    period = 2752
    pattern = two_word_pattern(12)
    buffer = model.repeat_bits(pattern, period, model.BUFFER_BITS)
    phase = 5
    words = model.stream_words(pattern, period, phase, 3000)
    tracker = model.Tracker(buffer, period, 0)
    for word in words[:23]:
        tracker.push(word)
    tracker.restart()
    hypotheses = []
    for word in words[23:]:
        handover = tracker.push(word)
        if tracker.hypothesis is not None and tracker.hypothesis not in hypotheses[-1:]:
            hypotheses.append(tracker.hypothesis)
        if handover is not None:
            break

    first, handed = handover
    assert handed == (phase + 64 * first) % period
    steps = [(hypothesis - hypotheses[0]) % period for hypothesis in hypotheses]
    assert len(steps) > 2 and steps == sorted(set(steps))
    assert hypotheses[-1] == phase and hypotheses[0] > phase
    assert tracker.rounds <= len(hypotheses) * model.walk_rounds(period)


# lock and slip

def bits(count, offset=0):
    return ((1 << count) - 1) << offset


def test_lock_after_clean_words():
    monitor = model.LockMonitor(16, 4, 8)
    for _ in range(15):
        monitor.push(0, False)
    assert not monitor.locked
    monitor.push(0, False)
    assert monitor.locked


def test_zero_settings_read_as_one():
    monitor = model.LockMonitor(0, 0, 8)
    monitor.push(0, False)
    assert monitor.locked
    assert monitor.push(bits(9), False)
    assert not monitor.locked


def test_slip_needs_consecutive_words_above_slip_bits():
    monitor = model.LockMonitor(1, 4, 8, span=1000)
    monitor.push(0, False)
    assert not any(monitor.push(bits(errors, shift), False) for shift, errors in enumerate((9, 9, 9, 8, 9, 9, 9)))
    assert monitor.locked
    assert monitor.push(bits(9, 20), False)
    assert not monitor.locked


def test_no_slip_while_tracking():
    monitor = model.LockMonitor(16, 4, 8)
    assert not any(monitor.push(bits(32), True) for _ in range(10))


@pytest.mark.parametrize("span", [1, 4, 125])
def test_slip_on_eighth_recurrence(span):
    # one wrong bit at one phase, the other words right
    monitor = model.LockMonitor(1, 4, 8, span=span)
    monitor.push(0, False)
    declared = []
    for index in range(span * (model.RECUR_PERIODS + 2)):
        difference = 1 << 5 if index % span == 0 else 0
        declared.append(monitor.push(difference, False))
    assert declared.index(model.RECUR) == span * model.RECUR_PERIODS


def test_changed_bits_restart_the_watch():
    monitor = model.LockMonitor(1, 4, 8, span=3)
    monitor.push(0, False)
    words = [1, 0, 0] * 5 + [2, 0, 0] * 9
    declared = [monitor.push(word, False) for word in words]
    # the watch on bit 1 starts again at word 15 and sees its eighth recurrence at word 39
    assert declared.index(model.RECUR) == 15 + 3 * model.RECUR_PERIODS


def test_random_errors_declare_no_slip():
    rng = random.Random(5)
    monitor = model.LockMonitor(16, 4, 8, span=1)
    declared = 0
    for _ in range(200000):
        difference = 0
        for bit in range(64):
            if rng.random() < 1 / 64:
                difference |= 1 << bit
        declared += monitor.push(difference, False) is not None
    assert declared == 0


# counters

def test_counter_wrap_flag_is_sticky():
    counters = model.LaneCounters()
    counters.step(False, 0, clear=True, preload=model.COUNTER_MASK - 63)
    counters.step(True, 3)
    assert (counters.bits.value, counters.bits.wrap) == (0, True)
    counters.step(True, 0)
    assert counters.bits.wrap and not counters.errors.wrap


def test_clear_wins_over_increment():
    counters = model.LaneCounters()
    counters.step(True, 5)
    counters.step(True, 7, clear=True, preload=1000)
    assert (counters.bits.value, counters.errors.value) == (1000, 1000)


def test_snapshot_holds_count_before_cycle():
    counters = model.LaneCounters()
    counters.step(True, 5)
    counters.step(True, 7, snap=True)
    assert counters.snapshot == (64, False, 5, False)
    counters.step(True, 0, clear=True, snap=True, preload=9)
    assert counters.snapshot == (128, False, 12, False)
    assert counters.bits.value == 9


def test_snapshot_takes_wrap_flag_before_carry():
    counters = model.LaneCounters()
    counters.step(False, 0, clear=True, preload=model.COUNTER_MASK - 10)
    counters.step(True, 11, snap=True)
    assert counters.snapshot == (model.COUNTER_MASK - 10, False, model.COUNTER_MASK - 10, False)
    assert counters.bits.wrap and counters.errors.wrap


# lane commands

def lane_in_state(state, period=20):
    pattern, _ = random_stream(10, period)
    words = model.stream_words(pattern, period, 0, model.BUFFER_WORDS)
    lane = model.Lane(model.Settings(lag_min=period - 4, lag_max=period + 4))
    if state == model.IDLE:
        return lane, pattern
    lane.step(learn=True)
    if state == model.CAPTURE:
        return lane, pattern
    run_lane(lane, words)
    if state == model.SEARCH:
        return lane, pattern
    while lane.state == model.SEARCH:
        lane.step()
    if state == model.CHECK:
        lane.step(check=True)
    return lane, pattern


COMMAND_TABLE = [
    (model.IDLE, "learn", model.CAPTURE, model.NONE),
    (model.IDLE, "check", model.IDLE, model.NO_PATTERN),
    (model.IDLE, "stop", model.IDLE, model.NONE),
    (model.CAPTURE, "learn", model.CAPTURE, model.NONE),
    (model.CAPTURE, "check", model.CAPTURE, model.NO_PATTERN),
    (model.CAPTURE, "stop", model.IDLE, model.STOPPED),
    (model.SEARCH, "learn", model.CAPTURE, model.NONE),
    (model.SEARCH, "check", model.SEARCH, model.NO_PATTERN),
    (model.SEARCH, "stop", model.IDLE, model.STOPPED),
    (model.LEARNED, "learn", model.CAPTURE, model.NONE),
    (model.LEARNED, "check", model.CHECK, model.FOUND),
    (model.LEARNED, "stop", model.LEARNED, model.FOUND),
    (model.CHECK, "learn", model.CAPTURE, model.NONE),
    (model.CHECK, "check", model.CHECK, model.FOUND),
    (model.CHECK, "stop", model.LEARNED, model.STOPPED),
]


@pytest.mark.parametrize("state, command, next_state, code", COMMAND_TABLE)
def test_command_table(state, command, next_state, code):
    lane, _ = lane_in_state(state)
    assert lane.state == state
    lane.step(**{command: True})
    assert (lane.state, lane.code) == (next_state, code)
    if command == "learn":
        assert (lane.period, lane.min_count) == (0, 0)


@pytest.mark.parametrize("state, commands, next_state", [
    (model.LEARNED, ("learn", "check", "stop"), model.CAPTURE),
    (model.LEARNED, ("check", "stop"), model.CHECK),
    (model.CHECK, ("check", "stop"), model.CHECK),
    (model.CAPTURE, ("check", "stop"), model.CAPTURE),
])
def test_one_command_per_cycle(state, commands, next_state):
    lane, _ = lane_in_state(state)
    lane.step(**{command: True for command in commands})
    assert lane.state == next_state


def test_check_refused_on_pattern_errors():
    period = 1000
    pattern, _ = random_stream(11, period)
    words = model.stream_words(pattern, period, 0, model.BUFFER_WORDS)
    words[1] ^= 1 << 36
    lane = model.Lane(model.Settings(lag_min=990, lag_max=1010, threshold=4))
    lane.step(learn=True)
    run_lane(lane, words)
    while lane.state == model.SEARCH:
        lane.step()
    assert (lane.state, lane.code, lane.period, lane.min_count) == (model.LEARNED, model.FOUND, 1000, 1)
    lane.step(check=True)
    assert (lane.state, lane.code) == (model.LEARNED, model.PATTERN_ERRORS)


def test_lane_relocks_after_slip_and_counts_every_word():
    period = 100
    lane, pattern = lane_in_state(model.CHECK, period)
    phase = (model.BUFFER_WORDS * 64) % period
    stream = []
    for index in range(400):
        if index == 200:
            phase = (phase + 1) % period
        stream.append((phase, model.stream_words(pattern, period, phase, 1)[0]))
        phase = model.next_phase(phase, period)
    results = [lane.step(True, word) for _, word in stream]

    first = next(index for index, result in enumerate(results) if result.valid)
    assert all(result.valid for result in results[first:])
    assert all(result.err_bits == 0 for result in results[first:200])
    assert results[199].lock
    assert results[203].err_bits > 8 and not results[204].lock
    assert all(result.err_bits == 0 for result in results[300:])
    assert results[-1].lock


def square_lane(period, tolerance=0, round_words=None):
    pattern = sum(1 << index for index in range(period // 2))
    lane = model.Lane(model.Settings(lag_min=period - 4, lag_max=period + 4, tolerance=tolerance), round_words)
    lane.step(learn=True)
    run_lane(lane, model.stream_words(pattern, period, 0, model.BUFFER_WORDS))
    while lane.state == model.SEARCH:
        lane.step()
    assert lane.period == period
    lane.step(check=True)
    return lane, pattern


def check_stream(lane, pattern, period, phase, count, slip_at=None, slip_bits=0, flip=None):
    results = []
    for index in range(count):
        if index == slip_at:
            phase = (phase + slip_bits) % period
        word = model.stream_words(pattern, period, phase, 1)[0]
        if flip is not None and phase == flip[0]:
            word ^= flip[1]
        results.append(lane.step(True, word))
        phase = model.next_phase(phase, period)
    return results


@pytest.mark.parametrize("period, slip_bits", [(256, 64), (512, 3), (512, 1), (2048, -1)])
def test_slip_of_slow_square_wave_relocks(period, slip_bits):
    lane, pattern = square_lane(period)
    phase = (model.BUFFER_WORDS * 64) % period
    results = check_stream(lane, pattern, period, phase, 6000, slip_at=1000, slip_bits=slip_bits)
    assert results[999].lock
    fell = next(index for index in range(1000, 6000) if not results[index].lock)
    assert all(result.err_bits == 0 for result in results[fell + 100:])
    assert results[-1].lock


def run_weighed(lane, words):
    """Results of the words, and each weighing with the index of the word that ended it."""
    results, weighings = [], []
    for index, word in enumerate(words):
        weighing = lane.weighing
        results.append(lane.step(True, word))
        if weighing is not None and lane.weighing is not weighing:
            weighings.append((weighing, index))
    return results, weighings


@pytest.mark.parametrize("period, slip_bits", [(512, 3), (2048, -1), (2048, 1)])
def test_recurring_slip_is_weighed_before_hand_over(period, slip_bits):
    lane, pattern = square_lane(period)
    phase = (model.BUFFER_WORDS * 64) % period
    assert check_stream(lane, pattern, period, phase, 1000)[-1].lock
    phase = (phase + 1000 * 64 + slip_bits) % period
    results, weighings = run_weighed(lane, model.stream_words(pattern, period, phase, 3000))

    assert len(weighings) == 1
    weighing, end = weighings[0]
    assert (weighing.counted, weighing.new_errors, weighing.old_errors) == (period, 0, 2 * abs(slip_bits))
    assert all(result.lock for result in results[:end]) and not results[end].lock
    assert all(result.err_bits == 0 for result in results[end + model.PREFETCH_WORDS + 1:])
    assert results[-1].lock


@pytest.mark.parametrize("tolerance, round_words", [(0, 100), (2, None)])
@pytest.mark.parametrize("phase", [0, 1, 700, 2047])
def test_moved_edge_keeps_learned_phase(tolerance, round_words, phase):
    # with 1,025 ones the learned phase and the one after it each have one wrong bit a period
    period = 2048
    lane, pattern = square_lane(period, tolerance, round_words)
    assert check_stream(lane, pattern, period, phase, 600)[-1].lock
    phase = (phase + 600 * 64) % period
    periods, words = 100, period // 64
    stream = model.stream_words(model.low_mask(period // 2 + 1), period, phase, periods * words)
    results, weighings = run_weighed(lane, stream)

    assert all(result.lock for result in results)
    counts = [sum(result.err_bits for result in results[index:index + words]) for index in range(0, len(results), words)]
    assert counts == [1] * periods
    assert lane.checker_phase == (phase + 64 * len(stream)) % period
    assert weighings and all(weighing.new_errors == weighing.old_errors == 1 for weighing, _ in weighings)


def test_slip_during_weighing_ends_it():
    period = 2048
    lane, pattern = square_lane(period)
    assert check_stream(lane, pattern, period, 0, 1000)[-1].lock
    phase = (1000 * 64 + 1) % period
    for _ in range(3000):
        lane.step(True, model.stream_words(pattern, period, phase, 1)[0])
        phase = model.next_phase(phase, period)
        if lane.weighing is not None and lane.weighing.index == 4:
            break
    weighing = lane.weighing
    assert weighing is not None

    # half a period on inverts every word
    phase = (phase + period // 2) % period
    results = check_stream(lane, pattern, period, phase, 2000)
    assert weighing.counted < period and lane.weighing is None
    fell = lane.settings.slip_words - 1
    assert all(result.lock for result in results[:fell]) and not results[fell].lock
    assert all(result.err_bits == 0 for result in results[-1000:])
    assert results[-1].lock


@pytest.mark.parametrize("period", [3, 20, 64, 100, 1000, 1023, 1025, 2752, 4099, 32767])
@pytest.mark.parametrize("compare_words", [0, 16, 173])
def test_weighing_counts_one_period(period, compare_words):
    rng = random.Random(period * 1000 + compare_words)
    _, buffer = random_stream(period, period)
    start, old = rng.randrange(period), rng.randrange(period)
    weighing = model.Weighing(buffer, period, start, compare_words)
    words, counts = [], None
    while counts is None:
        words.append(rng.getrandbits(64))
        counts = weighing.push(words[-1], (old + 64 * (len(words) - 1)) % period)

    # each block counts the pattern bits after those of the one before
    blocks = weighing.blocks
    stream_bits = [64 * index + first + offset for index, first, count in blocks for offset in range(count)]
    assert [(start + position) % period for position in stream_bits] == [(start + offset) % period for offset in range(period)]
    assert blocks[0][:2] == [0, 0] and all(count <= 1024 for _, _, count in blocks)
    assert all(count >= 961 for _, _, count in blocks[:-1])

    # and starts at the first word after the comparison that holds the next bit
    counted = 0
    for before, (index, first, _) in zip(blocks, blocks[1:]):
        counted += before[2]
        earliest = before[0] + model.BLOCK_WORDS + compare_words
        holds = [(counted - 64 * word) % period < 64 for word in range(earliest, index + 1)]
        assert holds == [False] * (index - earliest) + [True]
        assert first == (counted - 64 * index) % period
        assert index - earliest <= period // 64 + 1

    new = sum(bit(words[position // 64], position % 64) != bit(buffer, (start + position) % period) for position in stream_bits)
    old_errors = sum(bit(words[position // 64], position % 64) != bit(buffer, (old + position) % period) for position in stream_bits)
    assert counts == (new, old_errors)


def test_error_at_one_place_declares_no_slip():
    # one bit wrong at one phase in every period: the search confirms the learned phase
    period = 2048
    lane, pattern = lane_in_state(model.LEARNED, period)
    lane.settings.tolerance = 2
    lane.step(check=True)
    phase = (model.BUFFER_WORDS * 64) % period
    results = check_stream(lane, pattern, period, phase, 3000, flip=(phase, 1 << 7))
    first = next(index for index, result in enumerate(results) if result.lock)
    assert all(result.lock for result in results[first:])
    assert lane.tracker.rounds >= 2


# case files

def read_hex(name):
    lines = (CASE_DIR / name).read_text().splitlines()
    values = [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]
    return lines[0], values


@pytest.fixture(scope="module")
def case_files():
    pattern_head, pattern_words = read_hex("patterns.hex")
    summary_head, summaries = read_hex("cases.hex")
    return pattern_head, pattern_words, summary_head, summaries


def case_stream(pattern_words, index):
    words = pattern_words[gen_cases.CASE_WORDS * index:gen_cases.CASE_WORDS * (index + 1)]
    return model.words_to_bits(words)


def test_case_files_name_their_generator(case_files):
    pattern_head, pattern_words, summary_head, summaries = case_files
    for head in (pattern_head, summary_head):
        assert head.startswith("//") and "model/gen_cases.py" in head
    assert len(pattern_words) == 16 * gen_cases.CASE_WORDS
    assert len(summaries) == 16


def test_case_files_are_current():
    cases = gen_cases.build_cases()
    assert (CASE_DIR / "patterns.hex").read_text() == gen_cases.pattern_text(cases)
    assert (CASE_DIR / "cases.hex").read_text() == gen_cases.summary_text(cases)


@pytest.mark.parametrize("index", range(16))
def test_case_stream_repeats_its_pattern(case_files, index):
    _, pattern_words, _, summaries = case_files
    period = summaries[index] & 0xFFFF
    assert period == gen_cases.CASES[index][1]
    stream = case_stream(pattern_words, index)
    pattern = stream & model.low_mask(period)
    assert stream == model.repeat_bits(pattern, period, model.COMPARE_SPAN)
    assert model.smallest_period(pattern, period) == period


@pytest.mark.parametrize("index", range(16))
def test_case_expected_period(case_files, index):
    _, pattern_words, _, summaries = case_files
    period = summaries[index] & 0xFFFF
    expected = (summaries[index] >> 16) & 0xFFFF
    count = (summaries[index] >> 32) & 0xFFFF
    assert summaries[index] >> 48 == 0
    pattern = case_stream(pattern_words, index) & model.low_mask(period)
    capture = model.words_to_bits(model.stream_words(pattern, period, 0, model.BUFFER_WORDS))
    found = model.search(capture, 1, model.LAG_LIMIT, 0)
    assert (found.code, found.period, found.min_count) == (model.FOUND, expected, count)
    assert (expected, count) == (period, 0)


def test_fixed_cases(case_files):
    _, pattern_words, _, _ = case_files
    square = case_stream(pattern_words, 4)
    assert square & model.low_mask(256) == model.low_mask(128)
    preamble = case_stream(pattern_words, 5)
    assert all(bit(preamble, index) == (index + 1) % 2 for index in range(512))
    assert case_stream(pattern_words, 9) & 1 == 1
    assert case_stream(pattern_words, 14) & 3 == 1
