#!/usr/bin/env python3
"""Writes the cases of the clock-gating bench into tb/power/cases/ from the reference model."""

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from control import ADDR_STATUS  # noqa: E402
from cpr_model import SUBCARRIERS  # noqa: E402
from gen_cases import config_word, new_case, run_case, write_case  # noqa: E402

CASES_DIRECTORY = os.path.join(HERE, "cases")

# Distances between markers, in valid words; each one alone sets bits 7 to 11 of the frame count
EARLY_DISTANCES = (128, 256, 512, 1024, 2048)

# Stream stops, longer than the output latency plus the time the window sum takes to settle
FIRST_STOP = 500
LAST_STOP = 400

# A change of the window sum S of word slot t is registered at edge t + 72 and has left the
# 12-stage estimate line 13 edges later, and the last tags of a stream have left the partition
# after the output latency (95). The rule starts later still, to stay clear of both.
DRAIN_MARGIN = 128
SHORTEST_QUIET = 16


def case_marker_drain():
    first_marker = 8
    markers = [first_marker]
    for distance in EARLY_DISTANCES:
        markers.append(markers[-1] + distance)
    stop = markers[-1] + 400
    resume = stop + FIRST_STOP
    cycles = resume + 1000 + LAST_STOP

    case = new_case("marker_drain", 20, cycles, config_word(), "Early markers 128 to 2048 words after "
                    "the one before, each read back in STATUS and cleared before the next, then a "
                    "stream stop of 500 cycles within the frame and one of 400 at the end, long "
                    "enough for every delay line to drain.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    traffic = case.traffic
    traffic.run(first_marker, stop)
    traffic.run(resume, cycles - LAST_STOP)
    for cycle in markers:
        traffic.start_frame(cycle)

    # The first marker after reset only locks the framer, so STATUS stays clear until the next.
    # Every later marker sets the four marker error bits alone, and the write clears them again.
    control = case.control
    control.read(markers[0] + 100, ADDR_STATUS)
    for cycle in markers[1:]:
        control.read(cycle + 12, ADDR_STATUS)
        control.write(cycle + 40, ADDR_STATUS, 0x0F0)
        control.read(cycle + 80, ADDR_STATUS)
    control.read(resume + 500, ADDR_STATUS)
    control.end(cycles - 1)

    case.notes["markers"] = markers
    case.notes["stops"] = {"first": [stop, resume], "last": [cycles - LAST_STOP, cycles]}
    return case


def quiet_windows(case, result):
    """Case cycles, per subcarrier, in which every delay line of its partition holds still.

    A stretch without valid words qualifies from DRAIN_MARGIN cycles after the later of its
    start and the last change of the window sum, up to the next valid word.
    """
    resets = [(cycle, cycle + length + DRAIN_MARGIN) for cycle, length in case.control.dsp_resets]
    windows = []
    for s in range(SUBCARRIERS):
        valid = result.stimulus.valid[:, s]
        fine = result.partitions[s].fine
        cycle = 0
        while cycle < case.cycles:
            if valid[cycle]:
                cycle += 1
                continue
            stop = cycle
            while cycle < case.cycles and not valid[cycle]:
                cycle += 1
            moved = [t for t in range(max(stop, 1), cycle)
                     if fine.window_sum[t] != fine.window_sum[t - 1] or fine.window[t] != fine.window[t - 1]]
            first = max([stop] + moved) + DRAIN_MARGIN
            last = cycle - 1
            if stop == 0 or last - first + 1 < SHORTEST_QUIET:
                continue
            if any(first <= end and start <= last for start, end in resets):
                continue
            windows.append((s, first, last))
    return windows


def write_quiet(windows, directory):
    with open(os.path.join(directory, "quiet.txt"), "w") as handle:
        handle.write("# subcarrier first last: case cycles in which every delay line of the partition holds still\n")
        for s, first, last in windows:
            handle.write(f"{s} {first} {last}\n")


CASES = {
    "marker_drain": case_marker_drain,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="case to write (default every case)")
    parser.add_argument("--out", default=CASES_DIRECTORY, help="directory of the case folders")
    args = parser.parse_args()

    for name in args.case or list(CASES):
        case = CASES[name]()
        result, _, _ = run_case(case)
        directory = os.path.join(args.out, name)
        write_case(case, result, directory)
        windows = quiet_windows(case, result)
        missing = sorted(set(range(SUBCARRIERS)) - {s for s, _, _ in windows})
        if missing:
            raise SystemExit(f"{name}: no quiet window for subcarriers {missing}")
        write_quiet(windows, directory)

        # the record names this script, not the generator of tests/cases
        path = os.path.join(directory, "case.json")
        with open(path) as handle:
            record = json.load(handle)
        record["generated_by"] = "tb/power/gen_power_cases.py"
        record["command"] = f"python3 tb/power/gen_power_cases.py --case {name}"
        record["quiet_windows"] = len(windows)
        with open(path, "w") as handle:
            json.dump(record, handle, indent=2)
            handle.write("\n")
        print(f"{name}: {case.cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
