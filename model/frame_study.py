#!/usr/bin/env python3
# Frame search and lock check study

import argparse
import sys
from dataclasses import dataclass, field
from multiprocessing import Pool

import numpy as np

from gen_cases import Channel, transmit
from ppmd_model import CHECK_SYMBOLS, GUARD_WINDOW, SLOTS, Demodulator, Registers, window_counts

RECOVERY_BOUND = CHECK_SYMBOLS + 4
SLIP_BOUND = 2 * CHECK_SYMBOLS + 4
TIMING_RANGE = 1.0
FORCED_SYMBOLS = 800
SHIFT_NAMES = {0: "search", 1: "late", -1: "early"}
SHIFT_TEXT = {0: "first lock from the search", 1: "first lock forced one label late",
              -1: "first lock forced one label early"}


@dataclass
class Study:
    name: str
    channel: Channel
    seed: int
    runs: int
    symbols: int
    frame_log2: int = 8
    registers: dict = field(default_factory=dict)
    shift: int = 0


CHANNELS = [
    ("tail 30%", Channel(tail=0.30), {}),
    ("nominal", Channel(), {}),
    ("slow, -200 ppm", Channel(ppm=-200.0), {}),
    ("fast, +200 ppm", Channel(ppm=200.0), {}),
    ("tail case channel", Channel(tail=0.30, noise=1.0, pair_bias=0.5, fade_probability=0.5,
                                  fade_low=4.0, fade_high=8.0), {}),
    ("scintillation", Channel(background=3.0, tail=0.25, scintillation=0.3), dict(kp_shift=0, metric_gain=24)),
    ("45 LSB pulses", Channel(amplitude=45.0), {}),
    ("220 LSB pulses", Channel(amplitude=220.0, background=15.0), {}),
    ("235 LSB pulses", Channel(amplitude=235.0, background=15.0), {}),
]

SEARCHES = [
    Study("tail 30%", Channel(tail=0.30), 70000, 100, 1300),
    Study("tail 30%, 4-symbol search", Channel(tail=0.30), 71000, 100, 800, frame_log2=2),
    Study("nominal", Channel(), 72000, 100, 1300),
    Study("nominal, 4-symbol search", Channel(), 73000, 100, 800, frame_log2=2),
    Study("slow, -200 ppm", Channel(ppm=-200.0), 74000, 25, 1300),
    Study("fast, +200 ppm", Channel(ppm=200.0), 75000, 25, 1300),
    Study("tail case channel", CHANNELS[4][1], 76000, 25, 1300),
    Study("scintillation", CHANNELS[5][1], 77000, 25, 1300, registers=CHANNELS[5][2]),
    Study("45 LSB pulses", CHANNELS[6][1], 78000, 50, 1300),
    Study("220 LSB pulses", CHANNELS[7][1], 79000, 25, 1300),
    Study("235 LSB pulses", CHANNELS[8][1], 80000, 25, 1300),
]

# Force the first lock one label late and one label early on every channel. The late lock is the
# harder one to catch, so the nominal channel gets more of them.
FORCED = [
    Study(name, channel, 81000 + 1000 * number + (0 if shift > 0 else 500),
          400 if (name == "nominal" and shift > 0) else 100, FORCED_SYMBOLS, registers=registers, shift=shift)
    for number, (name, channel, registers) in enumerate(CHANNELS)
    for shift in (1, -1)
]

STUDIES = SEARCHES + FORCED


def label_error(entry, transmission):
    """Labels by which a framed symbol's strobe 0 misses the nearest transmitted slot 0."""
    slots = (entry.position - transmission.first_centre) / transmission.slot
    return int(round(slots)) % SLOTS


def acquisition(arguments):
    study, run = arguments
    seed = study.seed + run
    rng = np.random.default_rng(seed)
    offset = int(rng.integers(0, SLOTS))
    timing = float(rng.uniform(-TIMING_RANGE, TIMING_RANGE))
    transmission = transmit(study.channel, study.symbols * 40, offset, timing, seed)
    demodulator = Demodulator(Registers(frame_log2=study.frame_log2, **study.registers))
    first_offset = (offset + study.shift) % SLOTS if study.shift else None
    result = demodulator.run(transmission.samples, keep_trace=True, first_offset=first_offset)
    by_index = {entry.index: entry for entry in result.trace}
    framed = [entry.index for entry in result.trace if entry.framed]
    correct = {index: label_error(by_index[index], transmission) == 0 for index in framed}

    # hit counts of every whole check interval, judged by its symbols
    intervals = []
    for number, lock in enumerate(result.locks):
        end = result.locks[number + 1].first_symbol if number + 1 < len(result.locks) else result.started
        for start in range(lock.first_symbol, end - CHECK_SYMBOLS + 1, CHECK_SYMBOLS):
            hits = [0] * SLOTS
            for index in range(start, start + CHECK_SYMBOLS):
                hits[by_index[index].hit] += 1
            counts = window_counts(hits)
            others = min(count for g, count in enumerate(counts) if g != GUARD_WINDOW)
            symbols = [correct[index] for index in range(start, start + CHECK_SYMBOLS)]
            last = start + CHECK_SYMBOLS - 1
            intervals.append(dict(good=all(symbols), wrong=not any(symbols), guard=counts[GUARD_WINDOW],
                                  others=others, excess=counts[GUARD_WINDOW] - min(counts),
                                  dropped=last in result.drops))

    # time from the first symbol of each misframed stretch to the next correctly framed symbol
    recoveries = []
    stays = 0
    stretch = None
    for index in framed:
        if not correct[index] and stretch is None:
            stretch = index
        elif correct[index] and stretch is not None:
            recoveries.append(index - stretch)
            stretch = None
    if stretch is not None and result.started - stretch > RECOVERY_BOUND:
        stays += 1
    false_drops = sum(all(correct[index] for index in range(drop - CHECK_SYMBOLS + 1, drop + 1))
                      for drop in result.drops)
    first_wrong = bool(result.locks) and not correct[result.locks[0].first_symbol]
    return dict(first_wrong=first_wrong, locked=bool(result.locks), drops=len(result.drops),
                false_drops=false_drops, recoveries=recoveries, stays=stays, intervals=intervals)


def summarize(study, outcomes):
    recoveries = [value for outcome in outcomes for value in outcome["recoveries"]]
    intervals = [interval for outcome in outcomes for interval in outcome["intervals"]]
    correct = [interval for interval in intervals if interval["good"]]
    wrong = [interval for interval in intervals if interval["wrong"]]
    return dict(
        name=study.name, first=SHIFT_NAMES[study.shift], runs=len(outcomes), search=1 << study.frame_log2,
        unlocked=sum(not outcome["locked"] for outcome in outcomes),
        first_wrong=sum(outcome["first_wrong"] for outcome in outcomes),
        drops=sum(outcome["drops"] for outcome in outcomes),
        false_drops=sum(outcome["false_drops"] for outcome in outcomes),
        kept=sum(not interval["dropped"] for interval in wrong),
        longest=max(recoveries) if recoveries else None,
        past_bound=sum(value > RECOVERY_BOUND for value in recoveries) + sum(outcome["stays"] for outcome in outcomes),
        guard_most=max(interval["guard"] for interval in correct) if correct else None,
        others_least=min(interval["others"] for interval in correct) if correct else None,
        excess_least=min(interval["excess"] for interval in wrong) if wrong else None,
        excess_mean=float(np.mean([interval["excess"] for interval in wrong])) if wrong else None)


def text(value, form="%s"):
    return "-" if value is None else form % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    rows = []
    with Pool(arguments.jobs) as pool:
        for study in STUDIES:
            print("study %s, %s: %d acquisitions of %d symbols, %d-symbol search"
                  % (study.name, SHIFT_TEXT[study.shift], study.runs, study.symbols, 1 << study.frame_log2),
                  flush=True)
            outcomes = pool.map(acquisition, [(study, run) for run in range(study.runs)])
            row = summarize(study, outcomes)
            rows.append(row)
            print("  %d wrong first locks, %d drops, %d false drops, %d wrong intervals kept, "
                  "longest recovery %s symbols, %d past the bound"
                  % (row["first_wrong"], row["drops"], row["false_drops"], row["kept"],
                     text(row["longest"]), row["past_bound"]), flush=True)

    print()
    header = "%-26s %6s %5s %6s %6s %5s %6s %5s %8s %6s %6s %7s %7s %7s"
    print(header % ("channel", "first", "runs", "search", "wrong", "drops", "false", "kept", "longest", "past",
                    "guard", "others", "excess", "excess"))
    print(header % ("", "lock", "", "", "first", "", "drops", "wrong", "recovery", "bound",
                    "most", "least", "least", "mean"))
    for row in rows:
        print("%-26s %6s %5d %6d %6d %5d %6d %5d %8s %6d %6s %7s %7s %7s"
              % (row["name"], row["first"], row["runs"], row["search"], row["first_wrong"], row["drops"],
                 row["false_drops"], row["kept"], text(row["longest"]), row["past_bound"],
                 text(row["guard_most"]), text(row["others_least"]), text(row["excess_least"]),
                 text(row["excess_mean"], "%.1f")))

    failed = [row["name"] + " (" + row["first"] + ")" for row in rows
              if row["false_drops"] or row["past_bound"] or row["unlocked"] or row["kept"]]
    if failed:
        print("FAIL: a false drop, no lock, a wrong lock kept by its check or a misframed stretch past %d symbols in: %s"
              % (RECOVERY_BOUND, ", ".join(failed)))
        return 1
    print("PASS: no false drop, every wrong lock dropped at its first check and recovered within %d symbols"
          % RECOVERY_BOUND)
    return 0


if __name__ == "__main__":
    sys.exit(main())
