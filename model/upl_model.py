"""Reference model of one Aspidiske-UPL lane and of its counters.

Bit streams and the capture buffer are held as Python integers, bit 0 being
the earliest bit, so a buffer word w is bits 64w to 64w+63 of the integer.
"""

import math
from dataclasses import dataclass, field

WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
BUFFER_WORDS = 1024
BUFFER_BITS = BUFFER_WORDS * WORD_BITS
COMPARE_SPAN = 32768
COMPARE_MASK = (1 << COMPARE_SPAN) - 1
LAG_LIMIT = 32768

CORRELATORS = 12
GROUP_CYCLES = 514
BLOCK_WORDS = 16
BLOCK_STEP_BITS = 960
RECUR_PERIODS = 8
PREFETCH_WORDS = 8
ERROR_LATENCY = 5

COUNTER_BITS = 48
COUNTER_MASK = (1 << COUNTER_BITS) - 1

IDLE, CAPTURE, SEARCH, LEARNED, CHECK = range(5)
STATE_NAMES = ("IDLE", "CAPTURE", "SEARCH", "LEARNED", "CHECK")

NONE, FOUND, NO_PERIOD, NO_PATTERN, PATTERN_ERRORS, STOPPED = range(6)
CODE_NAMES = ("NONE", "FOUND", "NO_PERIOD", "NO_PATTERN", "PATTERN_ERRORS", "STOPPED")


# bit and word helpers

def low_mask(width):
    return (1 << width) - 1


def words_to_bits(words):
    data = b"".join((word & WORD_MASK).to_bytes(8, "little") for word in words)
    return int.from_bytes(data, "little")


def bits_to_words(value, count):
    data = (value & low_mask(count * WORD_BITS)).to_bytes(8 * count, "little")
    return [int.from_bytes(data[8 * index:8 * index + 8], "little") for index in range(count)]


def repeat_bits(pattern, period, length):
    value = pattern & low_mask(period)
    filled = period
    while filled < length:
        value |= value << filled
        filled *= 2
    return value & low_mask(length)


def stream_words(pattern, period, phase, count):
    """Words of the repeated pattern, the first one starting at bit `phase`."""
    bits = repeat_bits(pattern, period, phase + count * WORD_BITS) >> phase
    return bits_to_words(bits, count)


def smallest_period(pattern, period):
    """Smallest period of the endless repetition of a pattern of `period` bits."""
    for divisor in range(1, period):
        if period % divisor == 0 and repeat_bits(pattern, divisor, period) == pattern & low_mask(period):
            return divisor
    return period


# period search

def mismatch_count(buffer, lag):
    """M(L): pairs (j, j + L) that differ, for j from 0 to 32,767."""
    return ((buffer ^ (buffer >> lag)) & COMPARE_MASK).bit_count()


def lag_range(lag_min, lag_max):
    return max(lag_min, 1), min(lag_max, LAG_LIMIT)


@dataclass
class SearchResult:
    code: int
    period: int
    min_count: int
    groups: int

    @property
    def cycles(self):
        return self.groups * GROUP_CYCLES


def search(buffer, lag_min, lag_max, threshold, correlators=CORRELATORS):
    """Smallest lag in the range whose M(L) is at most the threshold, group by group."""
    low, high = lag_range(lag_min, lag_max)
    groups = 0
    for first in range(low, high + 1, correlators):
        groups += 1
        for lag in range(first, min(first + correlators - 1, high) + 1):
            count = mismatch_count(buffer, lag)
            if count <= threshold:
                return SearchResult(FOUND, lag, count, groups)
    return SearchResult(NO_PERIOD, 0, 0, groups)


# checking

def expected_word(buffer, phase):
    return (buffer >> phase) & WORD_MASK


def next_phase(phase, period):
    return (phase + WORD_BITS) % period


def error_bits(live, expected):
    return ((live ^ expected) & WORD_MASK).bit_count()


# tracking

def word_matches(buffer, word, phase, tolerance):
    return error_bits(word, expected_word(buffer, phase)) <= tolerance


def fitting_phases(buffer, period, block, tolerance):
    """Phases c at which every word i of the block matches phase c + 64i mod P."""
    fits = []
    for candidate in range(period):
        if not word_matches(buffer, block[0], candidate, tolerance):
            continue
        phases = ((candidate + WORD_BITS * index) % period for index in range(len(block)))
        if all(word_matches(buffer, word, phase, tolerance) for word, phase in zip(block, phases)):
            fits.append(candidate)
    return fits


def block_total(buffer, period, block, candidate):
    phases = ((candidate + WORD_BITS * index) % period for index in range(len(block)))
    return sum(error_bits(word, expected_word(buffer, phase)) for word, phase in zip(block, phases))


def lowest_phases(buffer, period, block, tolerance):
    """Fitting candidates with the lowest block total, in scan order."""
    fits = fitting_phases(buffer, period, block, tolerance)
    if not fits:
        return []
    totals = {candidate: block_total(buffer, period, block, candidate) for candidate in fits}
    lowest = min(totals.values())
    return [candidate for candidate in fits if totals[candidate] == lowest]


def accepted_phase(buffer, period, block, tolerance):
    """The fitting candidate with the lowest block total, if no other fitting candidate ties it."""
    best = lowest_phases(buffer, period, block, tolerance)
    if len(best) != 1:
        return None
    return best[0]


def walk_rounds(period):
    """W: survived tie rounds in a row that accept the hypothesis of the tie walk."""
    return period // 1024 + period // 8192 + period // 16384 + 3


def word_positions(period):
    """Number of distinct word start phases in the repeated pattern."""
    return period // math.gcd(period, WORD_BITS)


class Tracker:
    """Phase acquisition, fed with every valid live word while the lane checks.

    A round over all candidates lasts `round_words` live words (by default one
    word per step of 16 candidates). push() returns (index, phase) when a phase
    is handed over: live word `index` is the first one checked at `phase`.

    The tie walk names its hypothesis by the phase that it gives live word 0,
    which stays the same along the stream. Another reference would shift every
    offset by one constant and give the same walk, since the walk moves to the
    next offset modulo P.
    """

    def __init__(self, buffer, period, tolerance, round_words=None, handover_words=PREFETCH_WORDS):
        self.buffer = buffer
        self.period = period
        self.tolerance = tolerance
        self.round_words = round_words if round_words is not None else -(-period // BLOCK_WORDS)
        self.handover_words = handover_words
        self.index = -1
        self.mode = "idle"
        self.block = []
        self.block_start = None
        self.aligned = False
        self.accepted = None
        self.wait = 0
        self.predicted = None
        self.confirmed = 0
        self.rounds = 0
        self.walk_rounds = walk_rounds(period)
        self.hypothesis = None
        self.survived = 0

    def restart(self):
        self.mode = "collect"
        self.block = []
        self.block_start = None
        self.aligned = False
        self.hypothesis = None

    def _new_block(self):
        self.mode = "collect"
        self.block = []
        self.aligned = True

    def _in_window(self):
        # the phase lies 897 to 960 bits after the previous block's first word
        relative = (WORD_BITS * (self.index - self.block_start)) % self.period
        return (BLOCK_STEP_BITS - relative) % self.period < WORD_BITS

    def _decide(self):
        """Phase accepted by the round just stored, by its lowest total or by the tie walk."""
        best = lowest_phases(self.buffer, self.period, self.block, self.tolerance)
        if len(best) == 1:
            self.hypothesis = None
            return best[0]
        if not best:
            self.survived = 0
            return None

        shift = WORD_BITS * self.block_start
        offsets = sorted((candidate - shift) % self.period for candidate in best)
        if self.hypothesis is None:
            self.hypothesis = (best[0] - shift) % self.period
            self.survived = 1
        elif self.hypothesis in offsets:
            self.survived += 1
        else:
            later = [offset for offset in offsets if offset > self.hypothesis]
            self.hypothesis = later[0] if later else offsets[0]
            self.survived = 1
        if self.survived < self.walk_rounds:
            return None
        phase = (self.hypothesis + shift) % self.period
        self.hypothesis = None
        return phase

    def push(self, word):
        self.index += 1
        if self.mode == "collect":
            if not self.block:
                if self.aligned and not self._in_window():
                    return None
                self.block_start = self.index
            self.block.append(word)
            if len(self.block) == BLOCK_WORDS:
                self.accepted = self._decide()
                self.rounds += 1
                self.wait = self.round_words
                self.mode = "round"
            return None

        if self.mode == "round":
            self.wait -= 1
            if self.wait > 0:
                return None
            if self.accepted is None:
                self._new_block()
                return None
            offset = (self.index + 1 - self.block_start) * WORD_BITS
            self.predicted = (self.accepted + offset) % self.period
            self.confirmed = 0
            self.mode = "confirm"
            return None

        if self.mode == "confirm":
            if not word_matches(self.buffer, word, self.predicted, self.tolerance):
                # a failed confirmation starts a new block at the next valid word
                self.restart()
                return None
            self.predicted = next_phase(self.predicted, self.period)
            self.confirmed += 1
            if self.confirmed < BLOCK_WORDS:
                return None
            self.mode = "idle"
            first = self.index + 1 + self.handover_words
            phase = (self.predicted + self.handover_words * WORD_BITS) % self.period
            return first, phase

        return None


class Weighing:
    """Wrong bits over one whole pattern period at a new phase and at the checker's.

    Fed with every valid live word and the checker's phase of that word, from
    the word after the confirmation. `phase` is the new phase of the first one.
    A block is 16 consecutive live words, counted from its first bit, and its
    comparison lasts `compare_words` live words after its last word. The next
    block starts at the first word after that which holds the pattern bit after
    the last one counted. push() returns (new, old), the two counts, at the word
    that brings the count to P bits. `blocks` holds the word index, first bit
    and bits counted of each block.
    """

    def __init__(self, buffer, period, phase, compare_words=BLOCK_WORDS):
        self.buffer = buffer
        self.period = period
        self.phase = phase
        self.start = phase
        self.compare_words = compare_words
        self.index = -1
        self.counted = 0
        self.new_errors = 0
        self.old_errors = 0
        self.block_words = 0
        self.wait = 0
        self.blocks = []

    def push(self, word, checker_phase):
        self.index += 1
        phase = self.phase
        self.phase = next_phase(phase, self.period)
        if self.wait > 0:
            self.wait -= 1
            return None

        first = 0
        if self.block_words == 0:
            first = (self.start + self.counted - phase) % self.period
            if first >= WORD_BITS:
                return None
            self.blocks.append([self.index, first, 0])

        # count the bits of the word from `first`, up to the P-th
        last = min(WORD_BITS, first + self.period - self.counted)
        mask = low_mask(last) ^ low_mask(first)
        self.new_errors += ((word ^ expected_word(self.buffer, phase)) & mask).bit_count()
        self.old_errors += ((word ^ expected_word(self.buffer, checker_phase)) & mask).bit_count()
        self.counted += last - first
        self.blocks[-1][2] += last - first
        self.block_words += 1

        if self.counted == self.period:
            return self.new_errors, self.old_errors
        if self.block_words == BLOCK_WORDS:
            self.block_words = 0
            self.wait = self.compare_words
        return None


# lock and slip

SLIP, RECUR = "slip", "recur"


class LockMonitor:
    def __init__(self, lock_words, slip_words, slip_bits, span=1):
        self.lock_words = max(lock_words, 1)
        self.slip_words = max(slip_words, 1)
        self.slip_bits = slip_bits
        self.span = span
        self.clean_run = 0
        self.bad_run = 0
        self.locked = False
        self.watch = None
        self.watch_left = 0
        self.recurrences = 0

    def end_watch(self):
        self.watch = None

    def _recurs(self, difference):
        """Keeps the recurrence watch; returns True at its eighth recurrence."""
        if self.watch is not None and self.watch_left > 0:
            self.watch_left -= 1
            return False
        if self.watch is not None and difference == self.watch:
            self.recurrences += 1
            self.watch_left = self.span - 1
            if self.recurrences < RECUR_PERIODS:
                return False
            self.watch = None
            return True
        self.watch = difference if difference else None
        self.watch_left = self.span - 1
        self.recurrences = 0
        return False

    def declare_slip(self):
        self.locked = False
        self.clean_run = 0
        self.bad_run = 0
        self.end_watch()

    def push(self, difference, tracking):
        """Takes the error bits of one checked word; returns SLIP when it declares a
        slip, RECUR when its errors have recurred for RECUR_PERIODS periods, else None.

        While the tracker is searching after a slip (`tracking`) no new slip is declared
        and the lock cannot rise, because the checker still runs at the old phase.
        """
        errors = difference.bit_count()
        recurred = self._recurs(difference)
        self.clean_run = self.clean_run + 1 if errors == 0 else 0
        self.bad_run = self.bad_run + 1 if errors > self.slip_bits else 0
        if tracking:
            return None
        if self.bad_run >= self.slip_words:
            self.declare_slip()
            return SLIP
        if self.clean_run >= self.lock_words:
            self.locked = True
        return RECUR if recurred else None


# counters

@dataclass
class Counter:
    value: int = 0
    wrap: bool = False

    def add(self, amount):
        total = self.value + amount
        self.value = total & COUNTER_MASK
        self.wrap = self.wrap or total > COUNTER_MASK


@dataclass
class LaneCounters:
    bits: Counter = field(default_factory=Counter)
    errors: Counter = field(default_factory=Counter)
    snapshot: tuple = (0, False, 0, False)

    def step(self, valid, errors, clear=False, snap=False, preload=0):
        """One clk_core cycle; the snapshot always holds the state before the cycle."""
        if snap:
            self.snapshot = (self.bits.value, self.bits.wrap, self.errors.value, self.errors.wrap)
        if clear:
            self.bits = Counter(preload & COUNTER_MASK)
            self.errors = Counter(preload & COUNTER_MASK)
        elif valid:
            self.bits.add(WORD_BITS)
            self.errors.add(errors)


# lane

@dataclass
class Settings:
    lag_min: int = 1
    lag_max: int = 32768
    threshold: int = 0
    tolerance: int = 0
    lock_words: int = 16
    slip_words: int = 4
    slip_bits: int = 8


@dataclass
class Result:
    valid: bool = False
    err: bool = False
    err_bits: int = 0
    lock: bool = False


class Lane:
    """Lane behaviour in the cycle after its input registers, without output latency.

    A word in the same cycle as a command belongs to the state before it. The
    search takes GROUP_CYCLES per group and no drain.
    """

    def __init__(self, settings=None, round_words=None, compare_words=BLOCK_WORDS):
        self.settings = settings or Settings()
        self.round_words = round_words
        self.compare_words = compare_words
        self.reset()

    def reset(self):
        self.state = IDLE
        self.code = NONE
        self.period = 0
        self.min_count = 0
        self.search_cycles = 0
        self.captured = []
        self.buffer = 0
        self.pattern_period = 0
        self.pending = None
        self.remaining = 0
        self.tracker = None
        self.monitor = None
        self.checker_phase = None
        self.switch = None
        self.verifying = False
        self.weighing = None
        self.word_index = -1

    def command(self, learn=False, check=False, stop=False):
        if learn:
            self.state = CAPTURE
            self.code = NONE
            self.period = 0
            self.min_count = 0
            self.captured = []
        elif check:
            if self.state in (IDLE, CAPTURE, SEARCH):
                self.code = NO_PATTERN
            elif self.state == LEARNED:
                if self.min_count == 0:
                    self._start_check()
                else:
                    self.code = PATTERN_ERRORS
        elif stop:
            if self.state in (CAPTURE, SEARCH):
                self.state = IDLE
                self.code = STOPPED
            elif self.state == CHECK:
                self.state = LEARNED
                self.code = STOPPED

    def _start_check(self):
        settings = self.settings
        self.state = CHECK
        self.tracker = Tracker(self.buffer, self.pattern_period, settings.tolerance, self.round_words)
        self.tracker.restart()
        self.monitor = LockMonitor(settings.lock_words, settings.slip_words, settings.slip_bits,
                                   word_positions(self.pattern_period))
        self.checker_phase = None
        self.switch = None
        self.verifying = False
        self.weighing = None
        self.word_index = -1

    def step(self, valid=False, word=0, learn=False, check=False, stop=False):
        state_before = self.state
        self.command(learn, check, stop)
        result = Result()
        if self.state != state_before or learn:
            return result

        if self.state == CAPTURE and valid:
            self.captured.append(word & WORD_MASK)
            if len(self.captured) == BUFFER_WORDS:
                self._start_search()
        elif self.state == SEARCH:
            self.search_cycles += 1
            self.remaining -= 1
            if self.remaining == 0:
                self._end_search()
        elif self.state == CHECK and valid:
            result = self._check_word(word & WORD_MASK)
        if self.state == CHECK and self.monitor is not None:
            result.lock = self.monitor.locked
        return result

    def _start_search(self):
        settings = self.settings
        self.buffer = words_to_bits(self.captured)
        self.pending = search(self.buffer, settings.lag_min, settings.lag_max, settings.threshold)
        self.remaining = max(self.pending.cycles, 1)
        self.search_cycles = 0
        self.state = SEARCH

    def _end_search(self):
        outcome = self.pending
        if outcome.code == FOUND:
            self.state = LEARNED
            self.code = FOUND
            self.period = outcome.period
            self.min_count = outcome.min_count
            self.pattern_period = outcome.period
        else:
            self.state = IDLE
            self.code = NO_PERIOD

    def _check_word(self, word):
        self.word_index += 1
        if self.switch is not None and self.word_index == self.switch[0]:
            self.checker_phase = self.switch[1]
            self.switch = None
            self.monitor.end_watch()

        result = Result()
        tracking = self.switch is not None or (self.tracker.mode != "idle" and not self.verifying)
        checked_phase = self.checker_phase
        if self.checker_phase is not None:
            expected = expected_word(self.buffer, self.checker_phase)
            result.valid = True
            result.err_bits = error_bits(word, expected)
            result.err = result.err_bits > 0
            outcome = self.monitor.push((word ^ expected) & WORD_MASK, tracking)
            if outcome == SLIP:
                self.verifying = False
                self.weighing = None
                self.tracker.restart()
            elif outcome == RECUR and not self.verifying:
                # a search with the lock held; only a new phase is a slip
                self.verifying = True
                self.tracker.restart()
            self.checker_phase = next_phase(self.checker_phase, self.pattern_period)

        handover = self.tracker.push(word)
        if self.weighing is not None:
            counts = self.weighing.push(word, checked_phase)
            if counts is not None:
                handover = self._weighed(*counts)
        elif handover is not None and self.verifying:
            handover = self._verify(handover)
        if handover is not None:
            self.switch = handover
        return result

    def _verify(self, handover):
        """A phase confirmed by a search with the lock held is weighed unless it is the checker's."""
        first, phase = handover
        ahead = (first - self.word_index - 1) * WORD_BITS
        if phase == (self.checker_phase + ahead) % self.pattern_period:
            self.verifying = False
            return None
        start = (phase - ahead) % self.pattern_period
        self.weighing = Weighing(self.buffer, self.pattern_period, start, self.compare_words)
        return None

    def _weighed(self, new_errors, old_errors):
        """Hands the weighed phase over, with a slip, only if it has fewer wrong bits."""
        phase = self.weighing.phase
        self.weighing = None
        self.verifying = False
        if new_errors >= old_errors:
            return None
        self.monitor.declare_slip()
        ahead = self.tracker.handover_words
        return self.word_index + 1 + ahead, (phase + ahead * WORD_BITS) % self.pattern_period
