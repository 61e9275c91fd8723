#!/usr/bin/env python3
# Writes the lane stimulus and expected results of every case in tests/cases/

import argparse
import copy
import os
from dataclasses import dataclass

import numpy as np

from ppmd_model import CHECK_SYMBOLS, GUARD_WINDOW, START_LEVEL, Demodulator, Registers, window_counts

SAMPLES_PER_WORD = 16
MARKER = 0xA55AC300
MAX_SKEW = 8
LEAD_IN_GAPS = 2
PAD_WORDS = 200
FRAME_ATTEMPTS = 10
SEED_STRIDE = 1000
RELOCK_SYMBOLS = 300
END_LINE = "ffffffffff"
FINAL_ADDRESSES = [0x00, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F] + list(range(0x10, 0x18))
RECOVERED_WITHIN = CHECK_SYMBOLS + 2
RELOCK_MARGIN_WORDS = 16
RESET_LAG_WORDS = 28
CHANGE_LANE = 2
CHANGE_SETUP_MARKERS = 8
CHANGE_RELEASE_AHEAD = 17
CHANGE_CORE_RESET_AHEAD = 8
CHANGE_RESET_AFTER = 740
CHANGE_SWITCH_AFTER = 8
CHANGE_SHORT_MARKERS = 72
CHANGE_LONG_PERIOD = 20
CHANGE_SHORT_PERIOD = 16
CHANGE_BLOCK = 40
CHANGE_WINDOW_WORDS = 1000


@dataclass
class Channel:
    amplitude: float = 150.0
    background: float = 20.0
    noise: float = 2.0
    edge: float = 2.0
    tail: float = 0.12
    tail_slots: float = 2.5
    ppm: float = 0.0
    pair_bias: float = 0.0
    fade_probability: float = 0.0
    fade_low: float = 0.0
    fade_high: float = 0.0
    scintillation: float = 0.0

    @property
    def slot(self):
        return 2.0 / (1.0 + self.ppm * 1e-6)

    def step(self, u):
        # raised-cosine step from 0 to 1 over the edge width, centred on u = 0
        u = np.clip(u / self.edge, -0.5, 0.5)
        return 0.5 * (1.0 + np.sin(np.pi * u))

    def response(self, t):
        half = self.slot / 2
        pulse = self.step(t + half) * (1.0 - self.step(t - half))
        decay = np.exp(-np.maximum(t - self.slot, -self.slot) / (self.tail_slots * self.slot))
        return pulse + self.tail * decay * self.step(t - half)


@dataclass
class Transmission:
    samples: np.ndarray
    slots: np.ndarray
    amplitudes: np.ndarray
    first_centre: float
    slot: float

    def slot_centre(self, symbol, slot=0):
        return self.first_centre + (20 * symbol + slot) * self.slot


def transmit(channel, sample_count, offset, timing, seed):
    """Make the sample stream with slot 0 of the first symbol near strobe label `offset`."""
    rng = np.random.default_rng(seed)
    slot = channel.slot
    period = 20 * slot

    # place the first listed symbol so that its slot 0 starts at or after sample 0
    first_centre = 1.0 + 2 * offset + timing
    while first_centre - slot / 2 < 0:
        first_centre += period
    history = 2
    count = history + int((sample_count - first_centre) / period) + 2

    # draw pulse slots and amplitudes
    slots = np.zeros(count, dtype=int)
    amplitudes = np.full(count, channel.amplitude)
    previous = -1
    for index in range(count):
        after_late = previous >= 13
        if after_late and rng.random() < channel.pair_bias:
            slots[index] = rng.integers(0, 3)
        else:
            slots[index] = rng.integers(0, 16)
        if after_late and rng.random() < channel.fade_probability:
            amplitudes[index] = rng.uniform(channel.fade_low, channel.fade_high)
        elif channel.scintillation > 0:
            amplitudes[index] *= np.exp(rng.normal(0.0, channel.scintillation))
        previous = slots[index]

    # add every pulse response to the background
    centres = first_centre + (20 * (np.arange(count) - history) + slots) * slot
    span = int(np.ceil(slot * (2 + 16 * channel.tail_slots))) + 4
    starts = np.floor(centres - slot).astype(int)
    times = starts[:, None] + np.arange(span)[None, :]
    waves = amplitudes[:, None] * channel.response(times - centres[:, None])
    inside = (times >= 0) & (times < sample_count)
    light = np.full(sample_count, channel.background)
    np.add.at(light, times[inside], waves[inside])

    # sample with noise
    noisy = light + rng.normal(0.0, channel.noise, sample_count)
    samples = np.clip(np.rint(noisy), 0, 255).astype(int)

    # list the symbols whose slot 0 lies inside the stream
    listed = []
    for index in range(history, count):
        start = first_centre + 20 * (index - history) * slot - slot / 2
        if start < sample_count:
            listed.append(index)
    return Transmission(samples, slots[listed], amplitudes[listed], first_centre, slot)


def lane_files(samples, am_period, seed, skews=None, markers=None):
    """Split the samples into four lane word lists with markers, lead-ins, skew and gaps."""
    rng = np.random.default_rng(seed)
    if markers is None:
        markers = lambda position: position % am_period == 0
    words = len(samples) // SAMPLES_PER_WORD
    data = np.asarray(samples[:words * SAMPLES_PER_WORD], dtype=np.int64).reshape(words, 4, 4)
    packed = data[:, :, 0] | (data[:, :, 1] << 8) | (data[:, :, 2] << 16) | (data[:, :, 3] << 24)

    # build the stream with a marker every am_period words
    stream = []
    position = 0
    taken = 0
    while taken < words:
        if markers(position):
            stream.append(None)
        else:
            stream.append(packed[taken])
            taken += 1
        position += 1

    def random_word():
        while True:
            value = int(rng.integers(0, 1 << 32))
            if value & 0xFFFFFFFC != MARKER:
                return value

    # lead-ins of valid random words with a different skew on every lane, unless the case sets them
    if skews is None:
        skews = rng.choice(MAX_SKEW + 1, size=4, replace=False)
    lanes = [[(1 << 32) | random_word() for _ in range(8 + skews[lane])] for lane in range(4)]

    # put the valid-low words of the lead-in at the same count on every lane, so the skew stays
    for lane in range(4):
        for _ in range(LEAD_IN_GAPS):
            lanes[lane].insert(int(rng.integers(0, len(lanes[lane]) + 1)), random_word())
    first_marker = len(lanes[0])

    # stream words, valid on every lane while locked
    for word in stream:
        for lane in range(4):
            if word is None:
                value = MARKER | lane
            else:
                value = int(word[lane])
                assert value != MARKER | lane
            lanes[lane].append((1 << 32) | value)

    # pad with valid-low words to one length
    length = max(len(lane_words) for lane_words in lanes) + PAD_WORDS
    for lane in range(4):
        while len(lanes[lane]) < length:
            lanes[lane].append(random_word())
    return lanes, first_marker, len(stream)


@dataclass
class LaneReset:
    lane: int
    word: int
    cycles: int


@dataclass
class Case:
    name: str
    channel: Channel
    stream_words: int
    offset: int
    timing: float
    seed: int
    writes: tuple = ()
    expect_store_full: bool = False
    faded: bool = False
    timing_limit: float = 0.6
    search_offset: int = None
    relock_markers: int = 0
    lane_reset: LaneReset = None
    search_tie: tuple = None
    kept_checks: int = 0
    skews: tuple = None
    moments: tuple = None


CASES = [
    Case("workload", Channel(), 16448, 7, 0.35, 101, expect_store_full=True, relock_markers=3),
    Case("markers", Channel(ppm=200.0), 3840, 11, -0.3, 102, writes=((0x02, 64),)),
    Case("slow", Channel(ppm=-200.0), 4800, 3, 0.25, 103),
    # A transmitter 1,000 ppm fast outruns the marker slack, so the window fills and backs up
    # reassembly and deskew for the second half of the case, short of an elastic buffer overflow.
    Case("fast", Channel(ppm=1000.0), 4600, 9, 0.1, 106),
] + [
    Case("offset_%02d" % offset, Channel(), 1050, offset, 0.0, 200 + offset)
    for offset in (0, 1, 2, 3, 6, 9, 15, 19)
] + [
    # A search of 4 symbols at offset 8 ends with guard window 4 and window 5, whose one data slot
    # is slot 0, both empty, so the first stage of the comparison tree must keep window 4 on the tie.
    Case("short_search", Channel(), 1050, 8, 0.0, 208, writes=((0x05, 2),), search_tie=(4, 5)),
] + [
    # A search of 4 symbols frames at offset 10 on a channel whose slot 0 lies at label 19. The lock
    # check drops that lock after its first 256 symbols and locks again from the interval's hits.
    Case("misframe", Channel(), 1600, 19, 0.0, 401, writes=((0x05, 2),), search_offset=10),
    # On 45 LSB pulses a 4-symbol search at offset 3 finds windows 19 and 0 both empty and locks one
    # label late on the tie. Seed 2014 is one of the few whose late lock collects no hit on label 19
    # over its first interval, so the first check keeps the lock and the second drops it.
    Case("late_lock", Channel(amplitude=45.0), 2000, 3, 0.0, 2014, writes=((0x05, 2),), search_offset=4,
         kept_checks=1),
    # Lane 1 is reset about 100 words before marker 16, with the store full and the step off nominal.
    Case("lane_reset", Channel(ppm=200.0), 5520, 12, -0.2, 501, writes=((0x02, 256),),
         expect_store_full=True, lane_reset=LaneReset(lane=1, word=3996, cycles=20)),
] + [
    # Lanes in phase at the short marker periods, for lane resets and a lane clock that starts late.
    Case("period_%d" % period, Channel(), 2800, period - 12, 0.1, 600 + period, writes=((0x02, period),),
         skews=(0, 0, 0, 0))
    for period in (16, 17, 18, 19)
] + [
    # The testbench delays lane 0 by just under 8 words and resets lane 1 for 150 lane cycles, released
    # 4 words after marker 82, so deskew must lock again on marker 83.
    Case("lagging_lane", Channel(ppm=-100.0), 3400, 6, 0.15, 620, writes=((0x02, 20),), skews=(0, 0, 0, 0),
         lane_reset=LaneReset(lane=1, word=1494, cycles=150)),
] + [
    # In each episode lane 2 is reset in lock at 20 words, the stream changes to 16 words, and lane 2
    # leaves reset while AM_PERIOD = 16 is written. A moment is the 16-word marker after which the
    # write is requested, the request's delay after that marker reaches lane 0, and the release's
    # delay after the request, in ns. In the first three a lane has held its marker for 16 to 18 core
    # cycles when the written value reaches deskew, and lane 2 leaves reset in time for the next marker.
    Case("period_change", Channel(ppm=100.0), 0, 7, 0.2, 640, writes=((0x02, 20),), skews=(1, 0, 0, 0),
         moments=((5, 10, 2), (4, 10, 0), (4, 10, 5), (4, 10, 40), (4, 10, 80), (4, 10, 20))),
] + [
    Case("tail", Channel(tail=0.30, noise=1.0, pair_bias=0.5, fade_probability=0.5, fade_low=4.0, fade_high=8.0),
         8600, 13, 0.2, 104, writes=((0x05, 8),), expect_store_full=True, faded=True),
    # Bright pulses with KP_SHIFT 0 drive the phase correction into its clamp, and the dark
    # background and a gain of 24 take the interpolators and metrics to both ends of their range.
    # The tail of a dim pulse in slots 13 to 15 falls below the averaged taps.
    Case("scintillation", Channel(background=3.0, tail=0.25, scintillation=0.3), 5000, 5, 0.4, 106,
         writes=((0x03, 0x0D00), (0x06, 24)), expect_store_full=True, timing_limit=1.5),
]


def registers_for(case):
    registers = Registers()
    for address, value in case.writes:
        registers.write(address, value)
    return registers


def data_words(case):
    am_period = registers_for(case).am_period
    markers = (case.stream_words - 1) // am_period + 1
    return case.stream_words - markers


def match_symbols(result, transmission, first_output=0, last_output=None, sample_offset=0):
    """Map the framed symbols of one lock to their transmitted symbols and count the decision errors."""
    framed = [entry for entry in result.trace if entry.framed][first_output:last_output]
    period = 20 * transmission.slot
    first = int(round((framed[0].position + sample_offset - transmission.first_centre) / period))
    worst = 0.0
    errors = 0
    for number, entry in enumerate(framed):
        centre = transmission.slot_centre(first + number)
        worst = max(worst, abs(entry.position + sample_offset - centre))
        if entry.decision != transmission.slots[first + number]:
            errors += 1
    return first, worst, errors


def run_case(case, seed):
    sample_count = data_words(case) * SAMPLES_PER_WORD
    transmission = transmit(case.channel, sample_count, case.offset, case.timing, seed)
    demodulator = Demodulator(registers_for(case))
    result = demodulator.run(transmission.samples, keep_trace=True)
    return transmission, demodulator, result


def framed_run(case):
    """Run the model on the case channel, moving to the next seed while the framer misses the offset."""
    wanted = case.offset if case.search_offset is None else case.search_offset
    for attempt in range(FRAME_ATTEMPTS):
        seed = case.seed + SEED_STRIDE * attempt
        transmission, demodulator, result = run_case(case, seed)
        if result.frame_offset == wanted:
            return seed, transmission, demodulator, result
        # The energy search can pick the wrong guard window when slot 0 held few pulses during it.
        print("case %s: seed %d framed at offset %d, not %d, so the next seed is tried"
              % (case.name, seed, result.frame_offset, wanted), flush=True)
    raise RuntimeError("case %s: no seed framed at offset %d" % (case.name, wanted))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def decisions(result):
    return [entry.decision for entry in result.trace if entry.framed]


def first_marker_line(lane_words, lane):
    return lane_words.index((1 << 32) | MARKER | lane)


def data_words_before(word, am_period):
    """Data words ahead of stream word `word`, which is not a marker."""
    return word - ((word - 1) // am_period + 1)


def final_reads(demodulator, case):
    reads = demodulator.registers_read()
    reads.update(dict(case.writes))
    addresses = FINAL_ADDRESSES + sorted(address for address, _ in case.writes)
    return [(address, reads[address]) for address in addresses]


def register_lines(reads):
    return ["%02x%08x" % (address, value) for address, value in reads] + [END_LINE]


def write_flush_files(case, directory, transmission, lanes, full):
    """Write the output and registers expected after a lane reset, for every flush point it can give."""
    registers = registers_for(case)
    am_period = registers.am_period
    reset = case.lane_reset
    reset_line = first_marker_line(lanes[reset.lane], reset.lane) + reset.word
    marker = -(-(reset.word + reset.cycles + RELOCK_MARGIN_WORDS) // am_period)
    marker_line = first_marker_line(lanes[0], 0) + marker * am_period
    restart = marker * (am_period - 1) * SAMPLES_PER_WORD
    delivered = data_words_before(reset.word, am_period) * SAMPLES_PER_WORD

    # The core lags the lanes by the elastic buffers, reassembly and the window, so the last symbol
    # that starts before the loss lies somewhere in this range of the uninterrupted run.
    candidates = [entry.index + 1 for entry in full.trace
                  if delivered - SAMPLES_PER_WORD * RESET_LAG_WORDS <= entry.position <= delivered - START_LEVEL]
    assert all(full.trace[started - 1].framed and not full.trace[started - 1].discarded
               for started in candidates), case.name

    reset_state = Demodulator(registers).run(transmission.samples[restart:]).symbols
    written = []
    continuations = set()
    shared = None
    for started in candidates:
        demodulator = Demodulator(registers_for(case))
        before = demodulator.run(transmission.samples, limit=started)
        count = demodulator.symbol_count
        assert before.symbols == full.symbols[:count], (case.name, count)
        demodulator.flush()
        after = demodulator.run(transmission.samples[restart:], keep_trace=True)

        # check that the new lock decides right and depends on the state the flush kept
        first, worst, errors = match_symbols(after, transmission, sample_offset=restart)
        assert worst < case.timing_limit and errors == 0, (case.name, count, worst, errors)
        assert not after.drops and (demodulator.store_full() or not case.expect_store_full), (case.name, count)
        assert after.symbols != reset_state, (case.name, count)
        continuations.add(tuple(after.symbols))
        reads = final_reads(demodulator, case)
        if shared is None:
            shared = (first, after.frame_offset, reads)
        assert shared[:2] == (first, after.frame_offset), (case.name, count)
        shared = (first, after.frame_offset, [read for read in shared[2] if read in reads])

        write_lines(os.path.join(directory, "flush_%d.hex" % count), ["%032x" % word for word in after.symbols])
        write_lines(os.path.join(directory, "final_%d.hex" % count), register_lines(reads))
        written.append(count)
        print("case %s: flush after %d written symbols, %d symbols after the relock on marker %d, step 0x%06x"
              % (case.name, count, len(after.symbols), marker, demodulator.step), flush=True)
    assert written == list(range(written[0], written[-1] + 1)), written
    assert len(continuations) > 1, case.name

    # registers that read the same after every flush point
    write_lines(os.path.join(directory, "final.hex"), register_lines(shared[2]))
    extra = [reset.lane, reset_line, reset.cycles, marker_line, written[0], written[-1], shared[0]]
    return extra, written[-1], shared[1]


@dataclass
class Episode:
    start: int
    core_reset: int
    release: int
    lock: int
    reset: int
    change: int
    request: int
    end: int


def change_episodes(case):
    """Stream positions of each episode: a lock at 20 words, a lane reset, and the change to 16 words."""
    episodes = []
    start = 0
    for marker, _, _ in case.moments:
        lock = start if start == 0 else start + CHANGE_SETUP_MARKERS * CHANGE_LONG_PERIOD
        reset = lock + CHANGE_RESET_AFTER
        if (reset - start) % CHANGE_LONG_PERIOD == 0:
            reset += 1
        change = start + -(-(reset + CHANGE_SWITCH_AFTER - start) // CHANGE_LONG_PERIOD) * CHANGE_LONG_PERIOD
        end = change + CHANGE_SHORT_MARKERS * CHANGE_SHORT_PERIOD
        episodes.append(Episode(start, start - CHANGE_CORE_RESET_AHEAD, lock - CHANGE_RELEASE_AHEAD, lock, reset,
                                change, change + marker * CHANGE_SHORT_PERIOD, end))
        start = end
    return episodes


def change_markers(episodes):
    """Marker rule of the stream: every 20 words up to each change, every 16 words after it."""
    def is_marker(position):
        for episode in episodes:
            if episode.start <= position < episode.change:
                return (position - episode.start) % CHANGE_LONG_PERIOD == 0
            if episode.change <= position < episode.end:
                return (position - episode.change) % CHANGE_SHORT_PERIOD == 0
        return (position - episodes[-1].end) % CHANGE_SHORT_PERIOD == 0
    return is_marker


def write_change_case(case, root):
    """Write a stream whose marker period changes from 20 to 16 words once in every episode.

    The testbench resets the core between episodes, so each episode starts from the reset state and
    its expected output follows from its own first lock, its flush point W and its relock marker.
    """
    print("case %s: running the model" % case.name, flush=True)
    registers = registers_for(case)
    episodes = change_episodes(case)
    is_marker = change_markers(episodes)
    stream_words = episodes[-1].end
    markers = sum(1 for position in range(stream_words) if is_marker(position))
    sample_count = (stream_words - markers) * SAMPLES_PER_WORD
    transmission = transmit(case.channel, sample_count, case.offset, case.timing, case.seed)
    data_before = np.cumsum([0] + [0 if is_marker(position) else 1 for position in range(stream_words)])
    window = CHANGE_WINDOW_WORDS * SAMPLES_PER_WORD

    def samples_after(marker):
        first = data_before[marker + 1] * SAMPLES_PER_WORD
        return first, transmission.samples[first:first + window]

    print("case %s: writing the lanes" % case.name, flush=True)
    lanes, first_marker, stream_length = lane_files(transmission.samples, CHANGE_LONG_PERIOD, case.seed + 1,
                                                    case.skews, is_marker)
    assert stream_length == stream_words, (stream_length, stream_words)
    lead = [first_marker_line(lanes[lane], lane) for lane in range(4)]
    directory = os.path.join(root, case.name)
    os.makedirs(directory, exist_ok=True)
    for lane in range(4):
        write_lines(os.path.join(directory, "lane%d.hex" % lane), ["%09x" % word for word in lanes[lane]])

    expected = []
    table = []
    first_symbol = None
    for number, (episode, (marker, request_ns, release_ns)) in enumerate(zip(episodes, case.moments)):
        # run the first lock from the reset state, and find every symbol that can be the last to start
        start, samples = samples_after(episode.lock)
        full = Demodulator(registers_for(case)).run(samples, keep_trace=True)
        first, worst, errors = match_symbols(full, transmission, sample_offset=start)
        assert worst < case.timing_limit and errors == 0, (case.name, number, worst, errors)
        if first_symbol is None:
            first_symbol = first
            first_offset = full.frame_offset
        delivered = (data_before[episode.reset] - data_before[episode.lock + 1]) * SAMPLES_PER_WORD
        candidates = [entry.index + 1 for entry in full.trace
                      if delivered - SAMPLES_PER_WORD * RESET_LAG_WORDS <= entry.position <= delivered - START_LEVEL]
        assert all(full.trace[started - 1].framed and not full.trace[started - 1].discarded
                   for started in candidates), (case.name, number)

        # The request and the release each wait for a clock edge, so lane 2 leaves reset up to 12 ns
        # after the listed delays, and deskew can lock on the first marker that lane 2 presents after
        # the release or, when its buffer restarts late, on the next one.
        earliest = episode.request + int((request_ns + release_ns) // 2) - 1
        latest = episode.request + int(-(-(request_ns + release_ns + 14) // 2)) + 1
        first_relock = episode.change + -(-(earliest + 1 - episode.change) // CHANGE_SHORT_PERIOD) * CHANGE_SHORT_PERIOD
        last_relock = (episode.change + -(-(latest + 1 - episode.change) // CHANGE_SHORT_PERIOD) * CHANGE_SHORT_PERIOD
                       + CHANGE_SHORT_PERIOD)
        relocks = list(range(first_relock, last_relock + 1, CHANGE_SHORT_PERIOD))

        # write the output of every flush point and relock marker
        blocks = []
        written = []
        for started in candidates:
            demodulator = Demodulator(registers_for(case))
            before = demodulator.run(samples, limit=started)
            count = demodulator.symbol_count
            assert before.symbols == full.symbols[:count], (case.name, number, count)
            demodulator.flush()
            written.append(count)
            for relock in relocks:
                kept = copy.deepcopy(demodulator)
                relock_start, relock_samples = samples_after(relock)
                after = kept.run(relock_samples, keep_trace=True)
                _, worst, errors = match_symbols(after, transmission, sample_offset=relock_start)
                assert worst < case.timing_limit and errors == 0, (case.name, number, count, relock, worst, errors)
                assert len(after.symbols) >= CHANGE_BLOCK, (case.name, number, count, relock)
                blocks += ["%032x" % word for word in after.symbols[:CHANGE_BLOCK]]
        assert written == list(range(written[0], written[-1] + 1)), written
        write_lines(os.path.join(directory, "relock_%d.hex" % number), blocks)

        table += [lead[0] + episode.core_reset if number > 0 else 0,
                  lead[CHANGE_LANE] + episode.release if number > 0 else 0,
                  lead[0] + episode.lock, lead[CHANGE_LANE] + episode.reset, lead[0] + episode.change,
                  lead[0] + episode.request, int(round(request_ns * 1000)), int(round(release_ns * 1000)),
                  written[0], written[-1],
                  len(expected), lead[CHANGE_LANE] + relocks[0], len(relocks), lead[0] + episode.end - CHANGE_CORE_RESET_AHEAD]
        expected += ["%032x" % word for word in full.symbols[:written[-1]]]
        print("case %s: episode %d locks on the marker in lane 0 line %d, lane %d reset in line %d, 16-word markers "
              "from line %d, write after line %d, W %d to %d, %d relock markers from lane %d line %d"
              % (case.name, number, lead[0] + episode.lock, CHANGE_LANE, lead[CHANGE_LANE] + episode.reset,
                 lead[0] + episode.change, lead[0] + episode.request, written[0], written[-1], len(relocks),
                 CHANGE_LANE, lead[CHANGE_LANE] + relocks[0]), flush=True)

    write_lines(os.path.join(directory, "episodes.hex"), ["%08x" % value for value in table])
    write_lines(os.path.join(directory, "expected.hex"), expected)
    write_lines(os.path.join(directory, "symbols.hex"), ["%x" % slot for slot in transmission.slots])
    write_lines(os.path.join(directory, "setup.hex"),
                ["%02x%08x" % (address, value) for address, value in case.writes] + [END_LINE])
    write_lines(os.path.join(directory, "final.hex"), [END_LINE])
    ppm = int(round(case.channel.ppm)) & 0xFFFFFFFF
    info = [len(lanes[0]), len(expected), registers.am_period, first_symbol, first_marker, first_offset, ppm,
            int(round(case.channel.amplitude)), len(episodes), CHANGE_BLOCK]
    write_lines(os.path.join(directory, "info.hex"), ["%08x" % value for value in info])
    print("case %s: seed %d, %d lane words, %d stream words, %d episodes, %d first-lock symbols"
          % (case.name, case.seed, len(lanes[0]), stream_length, len(episodes), len(expected)), flush=True)


def print_checks(case, result):
    """Print the guard window and the smallest window at every check of the first lock."""
    trace = {entry.index: entry for entry in result.trace}
    start = result.locks[0].first_symbol
    for check in range(case.kept_checks + 1):
        hits = [0] * 20
        for index in range(start + check * CHECK_SYMBOLS, start + (check + 1) * CHECK_SYMBOLS):
            hits[trace[index].hit] += 1
        counts = window_counts(hits)
        print("case %s: check %d of the first lock finds %d hits in the guard window and %d in window %d, so it %s"
              % (case.name, check + 1, counts[GUARD_WINDOW], min(counts), counts.index(min(counts)),
                 "drops the lock" if check == case.kept_checks else "keeps the lock"), flush=True)
        assert (counts[GUARD_WINDOW] > min(counts)) == (check == case.kept_checks), (case.name, check, counts)


def write_case(case, root):
    if case.moments is not None:
        write_change_case(case, root)
        return
    print("case %s: running the model" % case.name, flush=True)
    seed, transmission, demodulator, result = framed_run(case)
    registers = registers_for(case)

    # check that the case does what it is for
    extra = []
    if case.search_offset is None:
        first, worst, errors = match_symbols(result, transmission)
        assert worst < case.timing_limit, (case.name, worst)
        assert not result.drops, (case.name, result.drops)
    else:
        checks = case.kept_checks + 1
        assert result.drops == [result.locks[0].first_symbol + checks * CHECK_SYMBOLS - 1], (case.name, result.drops)
        recovered = result.locks[1].first_output
        assert recovered <= RECOVERED_WITHIN + case.kept_checks * CHECK_SYMBOLS, (case.name, recovered)
        print_checks(case, result)
        first, _, errors = match_symbols(result, transmission, last_output=recovered)
        assert errors > recovered // 2, (case.name, errors)
        recovered_first, worst, recovered_errors = match_symbols(result, transmission, recovered)
        assert worst < case.timing_limit and recovered_errors == 0, (case.name, worst, recovered_errors)
        extra = [recovered, recovered_first]
        print("case %s: lock dropped after symbol %d, new lock at offset %d from expected symbol %d on"
              % (case.name, result.drops[0], result.locks[1].offset, recovered), flush=True)
    assert demodulator.store_full() or not case.expect_store_full, case.name
    if case.search_tie is not None:
        hits = [0] * 20
        for entry in result.trace[:1 << registers.frame_log2]:
            hits[entry.hit] += 1
        counts = window_counts(hits)
        assert all(counts[window] == min(counts) for window in case.search_tie), (case.name, counts)
        print("case %s: search window counts %s" % (case.name, counts), flush=True)
    changed = 0
    if case.faded:
        plain = registers_for(case)
        plain.eq_enable = 0
        unequalized = Demodulator(plain).run(transmission.samples, keep_trace=True)
        changed = sum(a != b for a, b in zip(decisions(result), decisions(unequalized)))
        assert changed >= 20, (case.name, changed)
    elif case.search_offset is None:
        assert errors == 0, (case.name, errors)

    print("case %s: writing the lanes" % case.name, flush=True)
    lanes, first_marker, stream_length = lane_files(transmission.samples, registers.am_period, seed + 1, case.skews)
    directory = os.path.join(root, case.name)
    os.makedirs(directory, exist_ok=True)
    for lane in range(4):
        write_lines(os.path.join(directory, "lane%d.hex" % lane), ["%09x" % word for word in lanes[lane]])

    # expected output and register files
    expected = len(result.symbols)
    offset = demodulator.frame_offset
    if case.lane_reset is not None:
        extra, expected, offset = write_flush_files(case, directory, transmission, lanes, result)
    else:
        write_lines(os.path.join(directory, "final.hex"), register_lines(final_reads(demodulator, case)))
    write_lines(os.path.join(directory, "expected.hex"), ["%032x" % word for word in result.symbols[:expected]])
    write_lines(os.path.join(directory, "symbols.hex"), ["%x" % slot for slot in transmission.slots])
    write_lines(os.path.join(directory, "setup.hex"),
                ["%02x%08x" % (address, value) for address, value in case.writes] + [END_LINE])

    # symbols after a core reset that relocks on marker k, which start from reset state
    for marker in range(1, case.relock_markers + 1):
        start = marker * (registers.am_period - 1) * SAMPLES_PER_WORD
        relocked = Demodulator(registers_for(case)).run(transmission.samples[start:])
        write_lines(os.path.join(directory, "relock_%d.hex" % marker),
                    ["%032x" % word for word in relocked.symbols[:RELOCK_SYMBOLS]])

    ppm = int(round(case.channel.ppm)) & 0xFFFFFFFF
    info = [len(lanes[0]), expected, registers.am_period, first, first_marker,
            offset, ppm, int(round(case.channel.amplitude))] + extra
    write_lines(os.path.join(directory, "info.hex"), ["%08x" % value for value in info])

    print("case %s: seed %d, %d lane words, %d stream words, %d expected symbols from symbol %d, "
          "offset %d, %d decision errors, %d changed by the equalizer, %d frame lock drops, store %s, step 0x%06x"
          % (case.name, seed, len(lanes[0]), stream_length, expected, first, offset, errors, changed,
             demodulator.frame_loss, "full" if demodulator.store_full() else "filling", demodulator.step), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="case names (all when none)")
    arguments = parser.parse_args()
    chosen = [case for case in CASES if not arguments.cases or case.name in arguments.cases]
    for case in chosen:
        write_case(case, os.path.normpath(arguments.out))
    print("wrote %d cases" % len(chosen))


if __name__ == "__main__":
    main()
