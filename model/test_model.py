# Reference model tests

from dataclasses import dataclass

import numpy as np
import pytest

from frame_study import RECOVERY_BOUND, SLIP_BOUND, Study, label_error
from frame_study import acquisition as frame_acquisition
from gen_cases import Channel, match_symbols, transmit
from ppmd_model import CHECK_SYMBOLS, START_LEVEL, Demodulator, Registers, interpolate

NOMINAL_STEP = 0x200000


@dataclass
class SymbolPosition:
    position: float


def timing_errors(result, transmission):
    errors = []
    for entry in result.trace:
        slots = (entry.position - transmission.first_centre) / transmission.slot
        errors.append((slots - round(slots)) * transmission.slot)
    return np.array(errors)


def acquisition(errors, tolerance=0.1, tail=300):
    steady = errors[-tail:].mean()
    outside = np.nonzero(np.abs(errors - steady) > tolerance)[0]
    return (outside[-1] + 1 if len(outside) else 0), steady


def mean_offset(result, transmission):
    return float(np.mean(timing_errors(result, transmission)[-1000:]))


def run(channel, symbols, offset, timing, seed, **registers):
    transmission = transmit(channel, symbols * 40, offset, timing, seed)
    demodulator = Demodulator(Registers(**registers))
    result = demodulator.run(transmission.samples, keep_trace=True)
    return transmission, demodulator, result


def test_interpolator_matches_parabola():
    rng = np.random.default_rng(1)
    worst = 0.0
    for _ in range(2000):
        window = [int(value) for value in rng.integers(0, 256, 4)]
        mu = int(rng.integers(0, 256))
        exact_mu = mu / 256
        v1 = -window[0] - window[1] + 3 * window[2] - window[3]
        v2 = window[0] - window[1] - window[2] + window[3]
        exact = window[1] + (v1 * exact_mu + v2 * exact_mu ** 2) / 2
        value = interpolate(window, 0, (1 << 20) + (mu << 12))
        worst = max(worst, abs(value - min(max(exact, 0), 255)))
    print("interpolator: worst difference from the parabola %.3f LSB" % worst)
    assert worst <= 0.5


def test_taps_recover_known_tail():
    channel = Channel(tail=0.30, tail_slots=2.5)
    print("known tail: running 2,600 symbols with a 30% tail")
    transmission, demodulator, result = run(channel, 2600, 9, 0.2, 11, frame_log2=8)
    assert result.frame_offset == 9
    assert demodulator.store_full()

    offset = mean_offset(result, transmission)
    known = [channel.amplitude * float(channel.response(np.array([j * channel.slot + offset]))[0])
             for j in range(8)]
    taps = demodulator.taps()
    print("known tail: strobes %.3f samples after the pulse centre" % offset)
    for j in range(8):
        print("  tap %d  model %3d  channel %6.2f  error %+5.2f" % (j, taps[j], known[j], taps[j] - known[j]))

    # Taps 0 and 1 sit on the pulse and its falling edge, where the parabola itself is off by a few LSB.
    for j in range(2, 8):
        assert abs(taps[j] - round(known[j])) <= 1, j


def test_background_is_not_removed():
    channel = Channel()
    print("background: running 2,000 symbols, background 20 LSB, tail of about 2 LSB at taps 5 to 7")
    transmission, demodulator, result = run(channel, 2000, 4, -0.2, 12)
    assert result.frame_offset == 4
    assert demodulator.store_full()

    offset = mean_offset(result, transmission)
    known = [channel.amplitude * float(channel.response(np.array([j * channel.slot + offset]))[0])
             for j in range(8)]
    taps = demodulator.taps()
    print("background: base %d, taps %s, channel tail %s"
          % (demodulator.base(), taps, " ".join("%.2f" % value for value in known)))
    assert demodulator.base() == 20
    for j in (5, 6, 7):
        assert abs(taps[j] - round(known[j])) <= 1, j

    # equalized empty slots after a late pulse keep the background
    framed = [entry for entry in result.trace if entry.framed]
    empty = []
    for previous, entry in zip(framed, framed[1:]):
        if previous.decision >= 13 and entry.index > 1600:
            empty += [entry.equalized[k] for k in range(3) if k < entry.decision]
    level = float(np.mean(empty))
    print("background: %d equalized empty strobes after slots 13 to 15, mean %.2f LSB" % (len(empty), level))
    assert len(empty) > 50
    assert abs(level - channel.background) <= 1.0


@pytest.mark.parametrize("ppm", [-200, 0, 200])
def test_loop_tracks_rate_offset(ppm):
    channel = Channel(ppm=float(ppm))
    print("loop: running 2,500 symbols at %+d ppm from half a sample off" % ppm)
    transmission, demodulator, result = run(channel, 2500, 5, 0.5, 1000 + ppm)
    assert result.frame_offset == 5
    first, worst, errors = match_symbols(result, transmission)
    symbols, steady = acquisition(timing_errors(result, transmission))
    expected_step = round(NOMINAL_STEP / (1 + ppm * 1e-6))
    print("loop: %+d ppm, acquired after %d symbols, steady offset %.3f samples, "
          "%d decision errors in %d framed symbols, step %+d against %+d"
          % (ppm, symbols, steady, errors, len(result.symbols),
             demodulator.step - NOMINAL_STEP, expected_step - NOMINAL_STEP))
    assert errors == 0
    assert symbols <= 200
    assert abs(demodulator.step - expected_step) <= 64


@pytest.mark.parametrize("offset", range(20))
def test_framer_finds_offset(offset):
    # Search 256 symbols, because 64 leave slot 0 or slot 15 without a pulse in about 3% of runs.
    channel = Channel()
    transmission, demodulator, result = run(channel, 320, offset, 0.0, 300 + offset, frame_log2=8)
    first, worst, errors = match_symbols(result, transmission)
    quotient, remainder = divmod(offset, 4)
    print("framer: offset %d found %d, %d alignment cycles, first framed symbol %.3f samples from slot 0, "
          "%d decision errors" % (offset, result.frame_offset, result.alignment_cycles, worst, errors))
    assert result.frame_offset == offset
    assert result.alignment_cycles == (quotient if quotient >= remainder else quotient + 5)
    assert worst < 0.3
    assert errors == 0


@pytest.mark.parametrize("offset", range(20))
def test_framer_finds_offset_with_tail(offset):
    # A 30% tail never holds the largest strobe, so the hit search is not pulled towards slot 16.
    channel = Channel(tail=0.30)
    transmission, demodulator, result = run(channel, 320, offset, 0.2, 500 + offset)
    first, worst, errors = match_symbols(result, transmission)
    print("framer: 30%% tail, offset %d found %d, %d decision errors" % (offset, result.frame_offset, errors))
    assert result.frame_offset == offset
    assert errors == 0


def test_lock_check_keeps_correct_lock():
    channel = Channel(tail=0.30)
    print("lock check: running 1,400 symbols with a 30% tail")
    transmission, demodulator, result = run(channel, 1400, 11, -0.3, 21)
    checks = (result.started - result.first_framed) // CHECK_SYMBOLS
    print("lock check: %d checks, %d drops" % (checks, len(result.drops)))
    assert checks >= 4
    assert result.frame_offset == 11
    assert result.drops == []
    assert demodulator.frame_loss == 0


def test_lock_check_recovers_misframe():
    channel = Channel()
    print("lock check: a 4-symbol search on a channel whose slot 0 lies at label 19")
    transmission, demodulator, result = run(channel, 700, 19, 0.0, 401, frame_log2=2)
    wrong, recovered = result.locks[0], result.locks[1]
    first, worst, errors = match_symbols(result, transmission, recovered.first_output)
    print("lock check: first lock at offset %d, dropped after symbol %d, new lock at offset %d from symbol %d, "
          "%d decision errors after it" % (wrong.offset, result.drops[0], recovered.offset,
                                          recovered.first_symbol, errors))
    assert wrong.offset != 19
    assert result.drops == [wrong.first_symbol + CHECK_SYMBOLS - 1]
    assert recovered.first_symbol - wrong.first_symbol == RECOVERY_BOUND
    assert recovered.first_output == CHECK_SYMBOLS + 2
    assert (wrong.offset + recovered.offset) % 20 == 19
    assert demodulator.frame_loss == 1
    assert errors == 0


def test_short_searches_recover_within_bound():
    study = Study("tail 30%, 4-symbol search", Channel(tail=0.30), 71000, 8, 700, frame_log2=2)
    print("lock check: %d acquisitions with a 30%% tail and a 4-symbol search" % study.runs)
    outcomes = [frame_acquisition((study, number)) for number in range(study.runs)]
    recoveries = [value for outcome in outcomes for value in outcome["recoveries"]]
    print("lock check: %d wrong first locks, recoveries %s" % (sum(o["first_wrong"] for o in outcomes), recoveries))
    assert recoveries
    assert max(recoveries) <= RECOVERY_BOUND
    assert sum(outcome["stays"] + outcome["false_drops"] for outcome in outcomes) == 0


@pytest.mark.parametrize("moved", [2, -2])
def test_slip_in_lock_recovers_within_bound(moved):
    transmission = transmit(Channel(), 1600 * 40, 8, 0.1, 80001)
    plain = Demodulator(Registers()).run(transmission.samples, keep_trace=True)
    first = plain.locks[0].first_symbol
    print("slip: %d samples %s at points of the second check interval"
          % (abs(moved), "removed" if moved > 0 else "repeated"))
    for where in (1, 64, 128, 250):
        cut = int(plain.trace[first + CHECK_SYMBOLS + where].position)
        samples = list(transmission.samples)
        if moved > 0:
            samples = samples[:cut] + samples[cut + moved:]
        else:
            samples = samples[:cut] + samples[cut:cut - moved] + samples[cut:]
        result = Demodulator(Registers()).run(samples, keep_trace=True)

        # judge each framed symbol with the moved samples put back after the cut
        def misframed(entry):
            position = entry.position + (moved if entry.position >= cut else 0)
            return label_error(SymbolPosition(position), transmission) != 0

        stretch = None
        wrong = None
        for entry in result.trace:
            if not entry.framed or entry.index <= first:
                continue
            if wrong is None and misframed(entry):
                wrong = entry.index
            elif wrong is not None and not misframed(entry):
                stretch = entry.index - wrong
                break
        print("slip: %3d symbols into the interval, misframed from symbol %s for %s symbols, drops %s"
              % (where, wrong, stretch, result.drops))
        assert wrong is not None
        assert stretch is not None and stretch <= SLIP_BOUND


def test_flush_around_drop():
    # The misframe channel: a 4-symbol search locks at offset 10 and the first check drops it.
    transmission = transmit(Channel(), 700 * 40, 19, 0.0, 401)
    full = Demodulator(Registers(frame_log2=2)).run(transmission.samples)
    drop = full.drops[0]
    old, new = full.locks[0].offset, full.locks[1].offset
    through_drop = drop - full.locks[0].first_symbol + 1
    print("flush at a drop: lock at offset %d dropped after symbol %d, new offset %d" % (old, drop, new))
    for after in range(6):
        demodulator = Demodulator(Registers(frame_log2=2))
        demodulator.run(transmission.samples, limit=drop + after + 1)
        locked = demodulator.registers_read()[0x08] >> 1 & 1
        demodulator.flush()
        reads = demodulator.registers_read()
        written = through_drop + min(after, 2) + (after == 5)
        offset = new if after >= 5 else old
        print("flush at a drop: last symbol e + %d, frame locked %d before the flush, SYMBOL_COUNT %d, "
              "FRAME_LOSS %d, FRAME_OFFSET %d, STEP_NOW 0x%06x"
              % (after, locked, reads[0x09], reads[0x0F], reads[0x0D], reads[0x0C]))
        assert reads[0x0F] == 1
        assert reads[0x09] == written
        assert reads[0x0D] == offset
        assert locked == (after >= 5)


def test_background_after_late_lock():
    transmission = transmit(Channel(), 1000 * 40, 15, 0.1, 60001)
    correct = Demodulator(Registers())
    correct.run(transmission.samples)
    forced = Demodulator(Registers()).run(transmission.samples, first_offset=16)
    drop = forced.drops[0]
    new_lock = forced.locks[1].first_symbol
    print("late lock: forced at offset 16, dropped after symbol %d, new lock from symbol %d" % (drop, new_lock))
    excess = {}
    for symbol in (drop, new_lock + 100, new_lock + 200):
        late = Demodulator(Registers())
        late.run(transmission.samples, limit=symbol + 1, first_offset=16)
        right = Demodulator(Registers())
        right.run(transmission.samples, limit=symbol + 1)
        excess[symbol] = late.base() - right.base()
        print("late lock: base %d against %d after symbol %d" % (late.base(), right.base(), symbol))
    assert excess[drop] >= 5
    assert abs(excess[new_lock + 200]) <= 1


def test_flush_keeps_state_of_truncated_stream():
    # A flush after symbol S leaves the state that the model has when the stream ends after S.
    channel = Channel(ppm=200.0)
    transmission, full_model, full = run(channel, 2400, 6, 0.1, 31)
    started = full.first_framed + 1300
    truncated = int(full.trace[started].position) - 1 + START_LEVEL - 1
    limited = Demodulator(Registers())
    by_limit = limited.run(transmission.samples, limit=started)
    ended = Demodulator(Registers())
    by_end = ended.run(transmission.samples[:truncated])
    print("flush: stopped after symbol %d, stream cut at sample %d, %d and %d symbols written"
          % (started, truncated, len(by_limit.symbols), len(by_end.symbols)))
    assert by_limit.started == by_end.started == started
    assert by_limit.symbols == by_end.symbols == full.symbols[:len(by_limit.symbols)]
    for name in ("step", "sums", "windows_written", "baseline", "symbol_count"):
        assert getattr(limited, name) == getattr(ended, name), name
    assert limited.store_full()

    # the next lock starts from the kept state, not from reset
    limited.flush()
    restart = truncated + 64 * 16
    after = limited.run(transmission.samples[restart:])
    fresh = Demodulator(Registers()).run(transmission.samples[restart:])
    print("flush: %d symbols after the relock, %d differ from a run from reset"
          % (len(after.symbols), sum(a != b for a, b in zip(after.symbols, fresh.symbols))))
    assert limited.registers_read()[0x0B] == 1
    assert after.symbols != fresh.symbols
