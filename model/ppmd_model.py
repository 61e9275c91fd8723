# Limpkin-PPMD reference model

from dataclasses import dataclass, field

FRACTION_BITS = 20
ONE = 1 << FRACTION_BITS
SLOTS = 20
DATA_SLOTS = 16
STORE_WINDOWS = 1024
START_LEVEL = 48
PREFERRED_LEVEL = 72
ALIGN_LEVEL = 24
CHECK_SYMBOLS = 256
CHECK_MARGIN = 1
GUARD_WINDOW = 16
FRAME_LOSS_LIMIT = 0xFFFF


@dataclass
class Registers:
    eq_enable: int = 1
    loop_enable: int = 1
    kp_shift: int = 3
    ki_shift: int = 13
    nco_step: int = 0x200000
    frame_log2: int = 8
    metric_gain: int = 16
    am_period: int = 4096

    def write(self, address, value):
        if address == 0x01:
            self.eq_enable = value & 1
            self.loop_enable = (value >> 1) & 1
        elif address == 0x02:
            self.am_period = value & 0x1FFF
        elif address == 0x03:
            self.kp_shift = value & 0x1F
            self.ki_shift = (value >> 8) & 0x1F
        elif address == 0x04:
            self.nco_step = value & 0xFFFFFF
        elif address == 0x05:
            self.frame_log2 = value & 0xF
        elif address == 0x06:
            self.metric_gain = value & 0xFF


@dataclass
class SymbolTrace:
    index: int
    framed: bool
    position: float
    strobes: list
    equalized: list
    decision: int
    error: int
    step: int
    hit: int
    discarded: bool


@dataclass
class Lock:
    first_symbol: int
    offset: int
    first_output: int
    alignment_cycles: int


@dataclass
class RunResult:
    symbols: list = field(default_factory=list)
    frame_offset: int = None
    first_framed: int = None
    alignment_cycles: int = 0
    started: int = 0
    locks: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    trace: list = field(default_factory=list)


def interpolate(window, base, point):
    basepoint = point >> FRACTION_BITS
    assert 1 <= basepoint <= 9, basepoint
    start = base + basepoint - 1
    x_prev, x_0, x_1, x_2 = window[start:start + 4]
    mu = (point >> 12) & 255
    v1 = -x_prev - x_0 + 3 * x_1 - x_2
    v2 = x_prev - x_0 - x_1 + x_2
    p = (v1 * 256 + v2 * mu) * mu
    y = x_0 + ((p + 65536) >> 17)
    return min(max(y, 0), 255)


def clamp(value, low, high):
    return min(max(value, low), high)


def window_counts(hits):
    return [sum(hits[(g + i) % SLOTS] for i in range(4)) for g in range(SLOTS)]


def frame_offset(counts):
    """Offset of slot 0 from the smallest window count, the lowest window on a tie."""
    return (counts.index(min(counts)) + 4) % SLOTS


def alignment_cycles(offset):
    quotient, remainder = divmod(offset, 4)
    return quotient if quotient >= remainder else quotient + 5


class Demodulator:

    def __init__(self, registers=None):
        self.registers = registers or Registers()
        self.step = 0x200000
        self.store = [[0] * 8 for _ in range(STORE_WINDOWS)]
        self.sums = [0] * 8
        self.windows_written = 0
        self.baseline = 0
        self.symbol_count = 0
        self.frame_offset = 0
        self.frame_locked = False
        self.frame_loss = 0
        self.lock_loss = 0

    # estimator state as read at the register port

    def store_full(self):
        return self.windows_written >= STORE_WINDOWS

    def base(self):
        return (self.baseline + 128) >> 8

    def taps(self):
        if not self.store_full():
            return [0] * 8
        base = self.base()
        return [max(0, (total >> 10) - base) for total in self.sums]

    def take_record(self, record):
        decision, equalized, last_strobe = record

        # store the pulse window
        if decision <= 12:
            window = equalized[decision:decision + 8]
            address = self.windows_written % STORE_WINDOWS
            if self.store_full():
                oldest = self.store[address]
                self.sums = [total - old for total, old in zip(self.sums, oldest)]
            self.sums = [total + new for total, new in zip(self.sums, window)]
            self.store[address] = list(window)
            self.windows_written += 1

        # update the background level
        if decision <= 11:
            self.baseline += ((last_strobe << 8) - self.baseline) >> 6

    def registers_read(self):
        status = 0x1 | (0x2 if self.frame_locked else 0)
        status |= 0x4 if self.store_full() else 0
        status |= 0x8
        values = {
            0x00: 0x50504D44,
            0x08: status,
            0x09: self.symbol_count & 0xFFFFFFFF,
            0x0A: 0,
            0x0B: self.lock_loss,
            0x0C: self.step,
            0x0D: self.frame_offset,
            0x0E: self.baseline,
            0x0F: self.frame_loss,
        }
        for index, tap in enumerate(self.taps()):
            values[0x10 + index] = tap
        return values

    def flush(self):
        """Drop frame lock after a loss of deskew lock, keeping the step and the estimators."""
        self.frame_locked = False
        self.lock_loss += 1

    def run(self, samples, keep_trace=False, limit=None, first_offset=None):
        """Run one deskew lock on its sample stream, starting at most `limit` symbols.

        A `first_offset` replaces the result of the search, so that a study can force a wrong lock.
        """
        regs = self.registers
        self.frame_locked = False
        window = [int(value) for value in samples]
        total = len(window)
        base = 0
        phase = ONE
        result = RunResult()

        # the search counts the first symbols of the run, the lock check every interval after a lock
        count_start = 0
        count_length = 1 << regs.frame_log2
        searching = True
        hits = [0] * SLOTS
        framed = False
        unframe_at = None
        align_after = None
        align_offset = 0
        discarded = set()
        corrections = {}
        records = {}
        previous_decision = None
        pending_offset = None
        symbol = 0

        # the first symbol of a run and after the alignment waits for the preferred level
        needed = PREFERRED_LEVEL
        while total - base >= needed and (limit is None or symbol < limit):
            needed = START_LEVEL
            if symbol == unframe_at:
                framed = False
            if pending_offset is not None:
                self.frame_locked = True
                self.frame_offset = pending_offset
                pending_offset = None

            # take the estimator state for this symbol, then the record of symbol - 2
            taps = self.taps()
            base_level = self.base()
            if symbol - 2 in records:
                self.take_record(records.pop(symbol - 2))
            correction = corrections.pop(symbol - 2, None)

            # run five cycles of four strobes and four midpoints
            position = base + phase / ONE
            strobes = []
            midpoints = []
            for cycle in range(5):
                step = self.step
                for k in range(4):
                    point = phase + k * step
                    strobes.append(interpolate(window, base, point))
                    midpoints.append(interpolate(window, base, point + (step >> 1)))
                advance = phase + 4 * step
                if cycle == 0 and correction is not None:
                    advance += correction[0]
                pop = (advance >> FRACTION_BITS) - 1
                phase = advance - (pop << FRACTION_BITS)
                base += pop
                if cycle == 0 and correction is not None:
                    self.step = clamp(self.step + correction[1],
                                      regs.nco_step - 4096, regs.nco_step + 4095)
            result.started = symbol + 1

            # count the hit, the label of the largest raw strobe
            hit = strobes.index(max(strobes))
            if symbol == count_start:
                hits = [0] * SLOTS
            hits[hit] += 1

            # subtract the previous pulse tail
            equalized = list(strobes)
            if regs.eq_enable and previous_decision is not None:
                for k in range(3):
                    tap_index = SLOTS - previous_decision + k
                    if tap_index <= 7:
                        equalized[k] = max(0, strobes[k] - taps[tap_index])

            # decide
            peak = max(equalized[:DATA_SLOTS])
            decision = equalized.index(peak)

            # detect the timing error at both pulse edges
            d = decision
            if d == 0:
                lead = 0
            else:
                lead = (2 * midpoints[d - 1] - strobes[d - 1] - strobes[d]) * (strobes[d] - strobes[d - 1])
            trail = (2 * midpoints[d] - strobes[d] - strobes[d + 1]) * (strobes[d + 1] - strobes[d])
            error = lead + trail
            assert -(1 << 19) <= error < (1 << 19)

            # filter the error into a phase and a step correction
            if regs.loop_enable and symbol not in discarded:
                phase_correction = clamp(-((error * 16) >> regs.kp_shift), -524288, 524287)
                step_correction = -((error * 16) >> regs.ki_shift)
            else:
                phase_correction = 0
                step_correction = 0
            corrections[symbol] = (phase_correction, step_correction)

            # write framed symbols and keep their records
            if framed:
                gain = regs.metric_gain
                metrics = [clamp(((y - base_level) * gain) >> 4, 0, 255) for y in equalized[:DATA_SLOTS]]
                word = 0
                for k, metric in enumerate(metrics):
                    word |= metric << (8 * k)
                result.symbols.append(word)
                self.symbol_count += 1
                records[symbol] = (decision, equalized, strobes[19])
            if keep_trace:
                result.trace.append(SymbolTrace(symbol, framed, position, strobes, equalized,
                                                decision, error, self.step, hit, symbol in discarded))
            previous_decision = decision

            # end the search or the check interval
            if count_start is not None and symbol == count_start + count_length - 1:
                counts = window_counts(hits)
                if searching:
                    align_offset = frame_offset(counts) if first_offset is None else first_offset
                    align_after = symbol + 2
                    discarded = {symbol + 1, symbol + 2}
                    if result.frame_offset is None:
                        result.frame_offset = align_offset
                    count_start = None
                elif counts[GUARD_WINDOW] >= min(counts) + CHECK_MARGIN:
                    # Symbols e + 1 and e + 2 stay framed, because they start before the result is known.
                    self.frame_loss = min(self.frame_loss + 1, FRAME_LOSS_LIMIT)
                    self.frame_locked = False
                    result.drops.append(symbol)
                    align_offset = frame_offset(counts)
                    align_after = symbol + 4
                    unframe_at = symbol + 3
                    discarded = {symbol + 3, symbol + 4}
                    count_start = None
                else:
                    count_start = symbol + 1

            # align to slot 0 and lock
            if symbol == align_after:
                cycles = alignment_cycles(align_offset)
                remainder = align_offset % 4
                for cycle in range(cycles):
                    if total - base < ALIGN_LEVEL:
                        return result
                    advance = phase + (5 if cycle < remainder else 4) * self.step
                    pop = (advance >> FRACTION_BITS) - 1
                    phase = advance - (pop << FRACTION_BITS)
                    base += pop
                framed = True
                pending_offset = align_offset
                searching = False
                count_start = symbol + 1
                count_length = CHECK_SYMBOLS
                align_after = None
                result.locks.append(Lock(symbol + 1, align_offset, len(result.symbols), cycles))

                # alignment cycles break the tail and restart the window's levels
                if cycles > 0:
                    previous_decision = None
                    needed = PREFERRED_LEVEL
                if result.first_framed is None:
                    result.alignment_cycles = cycles
                    result.first_framed = symbol + 1

            symbol += 1

        return result
