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


@dataclass
class Study:
    name: str
    channel: Channel
    seed: int
    runs: int
    symbols: int
    frame_log2: int = 8
    registers: dict = field(default_factory=dict)


STUDIES = [
    Study("tail 30%", Channel(tail=0.30), 70000, 100, 1300),
    Study("tail 30%, 4-symbol search", Channel(tail=0.30), 71000, 100, 800, frame_log2=2),
    Study("nominal", Channel(), 72000, 100, 1300),
    Study("nominal, 4-symbol search", Channel(), 73000, 100, 800, frame_log2=2),
    Study("slow, -200 ppm", Channel(ppm=-200.0), 74000, 25, 1300),
    Study("fast, +200 ppm", Channel(ppm=200.0), 75000, 25, 1300),
    Study("tail case channel", Channel(tail=0.30, noise=1.0, pair_bias=0.5, fade_probability=0.5,
                                       fade_low=4.0, fade_high=8.0), 76000, 25, 1300),
    Study("scintillation", Channel(background=3.0, tail=0.25, scintillation=0.3), 77000, 25, 1300,
          registers=dict(kp_shift=0, metric_gain=24)),
]


def label_error(entry, transmission):
    """Labels by which a framed symbol's strobe 0 misses the nearest transmitted slot 0."""
    slots = (entry.position - transmission.first_centre) / transmission.slot
    return int(round(slots)) % SLOTS


def acquisition(arguments):
    study, run = arguments
    seed = study.seed + run
    rng = np.random.default_rng(seed)
    offset = int(rng.integers(0, SLOTS))
    timing = float(rng.uniform(-0.5, 0.5))
    transmission = transmit(study.channel, study.symbols * 40, offset, timing, seed)
    demodulator = Demodulator(Registers(frame_log2=study.frame_log2, **study.registers))
    result = demodulator.run(transmission.samples, keep_trace=True)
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
            good = all(correct[index] for index in range(start, start + CHECK_SYMBOLS))
            intervals.append((good, counts[GUARD_WINDOW], others))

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
    correct = [(guard, others) for outcome in outcomes for good, guard, others in outcome["intervals"] if good]
    wrong = [guard - others for outcome in outcomes for good, guard, others in outcome["intervals"] if not good]
    return dict(
        name=study.name, runs=len(outcomes), search=1 << study.frame_log2,
        unlocked=sum(not outcome["locked"] for outcome in outcomes),
        first_wrong=sum(outcome["first_wrong"] for outcome in outcomes),
        drops=sum(outcome["drops"] for outcome in outcomes),
        false_drops=sum(outcome["false_drops"] for outcome in outcomes),
        longest=max(recoveries) if recoveries else None,
        past_bound=sum(value > RECOVERY_BOUND for value in recoveries) + sum(outcome["stays"] for outcome in outcomes),
        guard_most=max(guard for guard, _ in correct) if correct else None,
        others_least=min(others for _, others in correct) if correct else None,
        wrong_least=min(wrong) if wrong else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    rows = []
    with Pool(arguments.jobs) as pool:
        for study in STUDIES:
            print("study %s: %d acquisitions of %d symbols, %d-symbol search"
                  % (study.name, study.runs, study.symbols, 1 << study.frame_log2), flush=True)
            outcomes = pool.map(acquisition, [(study, run) for run in range(study.runs)])
            row = summarize(study, outcomes)
            rows.append(row)
            print("study %s: %d wrong first locks, %d drops, %d false drops, longest recovery %s symbols, "
                  "%d past the bound" % (row["name"], row["first_wrong"], row["drops"], row["false_drops"],
                                         row["longest"], row["past_bound"]), flush=True)

    print()
    print("%-28s %5s %6s %6s %5s %6s %8s %6s %6s %7s %7s"
          % ("channel", "runs", "search", "wrong", "drops", "false", "longest", "past", "guard", "others", "wrong"))
    print("%-28s %5s %6s %6s %5s %6s %8s %6s %6s %7s %7s"
          % ("", "", "", "first", "", "drops", "recovery", "bound", "most", "least", "excess"))
    for row in rows:
        print("%-28s %5d %6d %6d %5d %6d %8s %6d %6s %7s %7s"
              % (row["name"], row["runs"], row["search"], row["first_wrong"], row["drops"], row["false_drops"],
                 row["longest"] if row["longest"] is not None else "-", row["past_bound"],
                 row["guard_most"], row["others_least"],
                 row["wrong_least"] if row["wrong_least"] is not None else "-"))

    failed = [row["name"] for row in rows
              if row["false_drops"] or row["past_bound"] or row["unlocked"]]
    if failed:
        print("FAIL: false drops, no lock or misframed past %d symbols in: %s" % (RECOVERY_BOUND, ", ".join(failed)))
        return 1
    print("PASS: no false drop, and every wrong lock recovered within %d symbols" % RECOVERY_BOUND)
    return 0


if __name__ == "__main__":
    sys.exit(main())
