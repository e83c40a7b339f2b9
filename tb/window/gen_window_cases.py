#!/usr/bin/env python3
"""Writes the cases of the window bench into tb/window/cases/ from the reference model."""

import argparse
import json
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from control import ADDR_COMMIT, ADDR_CONFIG, ADDR_EPOCH  # noqa: E402
from cpr_model import SUBCARRIERS  # noqa: E402
from gen_cases import (DRAIN, config_word, new_case, reset_edge, run_case, word_cycle,  # noqa: E402
                       write_case)

CASES_DIRECTORY = os.path.join(HERE, "cases")

# A word slot's tags are in the coarse symbol register, the final corrector's input, in the
# cycle that ends with edge slot + 68, and the partition takes the top's synchronized dsp reset
# one register later.
STAGE_CORRECTOR_INPUT = 68
PARTITION_RESET_DELAY = 1

# The estimate line's gate stays open this many edges after the last short-window tag
SHORT_HOLD = 22

# Frames restart on the pilot grid, so every window step is taken at a marker that the
# transmitter gives early. The commit comes between two markers, GUARD cycles from both.
SEGMENT_WORDS = 512
LAST_SEGMENT_WORDS = 400
COMMIT_AFTER_MARKER = 250
RESET_AFTER_MARKER = 200
COMMIT_AFTER_RESET = 300
QAM64_MASK = 0b1010


def case_window_steps():
    # W of each frame. A dsp reset cuts frames 4 and 6, after which the fabric sends its
    # committed copy again and the next marker takes it, so frame 7 needs no commit.
    windows = [8, 16, 32, 8, 32, 16, 8, 8, 16, 32]
    reset_frames = (4, 6)
    # the first marker, the frames, room for the idle stretches and the drain
    cycles = 8 + SEGMENT_WORDS * (len(windows) - 1) + LAST_SEGMENT_WORDS + 60 + DRAIN

    first = config_word(qam64=QAM64_MASK, window=windows[0])
    case = new_case("window_steps", 30, cycles, first, "W steps on every subcarrier at early "
                    "markers, 8 to 16 to 32 to 8 to 32 to 16 to 8 to 8 to 16 to 32. A dsp reset of "
                    "the minimum length cuts the second W = 32 frame and the third W = 8 frame, "
                    "and the resent copy comes in at the next marker. Idle stretches of 30 and 3 "
                    "cycles sit in a W = 16 and a W = 8 frame.",
                    snr_db=24, linewidth_symbol=1e-4, frequency_offset=2e-4)
    for s in range(SUBCARRIERS):
        if QAM64_MASK >> s & 1:
            case.traffic.modulation[(s, None)] = "64qam"

    traffic = case.traffic
    traffic.run(8, cycles - DRAIN)

    # idle words keep their frame's window tag, so the gate must stay open across them
    markers = [8]
    for _ in windows[1:]:
        markers.append(word_cycle(traffic, 0, markers[-1], SEGMENT_WORDS))
    stop_16 = markers[5] + 100
    traffic.valid[stop_16:, :] = np.roll(traffic.valid[stop_16:, :], 30, axis=0)
    traffic.valid[stop_16:stop_16 + 30, :] = 0
    stop_8 = markers[3] + 300
    traffic.valid[stop_8:, :] = np.roll(traffic.valid[stop_8:, :], 3, axis=0)
    traffic.valid[stop_8:stop_8 + 3, :] = 0
    traffic.valid[cycles - DRAIN:, :] = 0

    # markers again, counted in valid words past the idle stretches
    markers = [8]
    for _ in windows[1:]:
        markers.append(word_cycle(traffic, 0, markers[-1], SEGMENT_WORDS))
    for cycle in markers:
        traffic.start_frame(cycle)

    control = case.control
    control.read(markers[0] + 100, ADDR_EPOCH)
    committed = windows[0]
    for index, window in enumerate(windows[1:], start=1):
        commit = markers[index - 1] + COMMIT_AFTER_MARKER
        if index - 1 in reset_frames:
            reset_edge(control, markers[index - 1] + RESET_AFTER_MARKER, 16)
            commit = markers[index - 1] + COMMIT_AFTER_RESET
        if window == committed:
            continue
        control.write(commit - 20, ADDR_CONFIG, config_word(qam64=QAM64_MASK, window=window))
        control.write(commit, ADDR_COMMIT, 1)
        committed = window
    control.end(cycles - 1)

    case.notes["windows"] = windows
    case.notes["dsp_resets"] = [[markers[f] + RESET_AFTER_MARKER, 16] for f in reset_frames]
    case.notes["markers"] = markers
    case.notes["stops"] = {"16": [stop_16, 30], "8": [stop_8, 3]}
    return case


def gate_enables(case, result):
    """Expected enable of each partition's estimate gate at every rising edge of the case.

    The gate is open at an edge where the partition is in reset, or where a tag with W = 8
    or 16 sat at the corrector's input at that edge or at one of the SHORT_HOLD edges before
    it, with no reset edge from then on. This follows the specification's rule and reads the
    window of every word from the model's framer, not from the RTL.
    """
    edges = case.cycles
    resets = np.zeros(edges, dtype=bool)
    for first, last in result.timeline.resets:
        first += PARTITION_RESET_DELAY
        last += PARTITION_RESET_DELAY
        resets[max(first, 0):min(last, edges - 1) + 1] = True

    enables = np.zeros((edges, SUBCARRIERS), dtype=np.int64)
    for s in range(SUBCARRIERS):
        framer = result.framers[s]
        short = np.zeros(edges, dtype=bool)
        for edge in range(edges):
            slot = edge - STAGE_CORRECTOR_INPUT
            if slot < 0:
                continue
            # a reset edge between the framer and the corrector input leaves the reset tag
            if resets[slot:edge].any():
                continue
            short[edge] = framer.config[slot].window < 32
        hold = 0
        for edge in range(edges):
            if resets[edge]:
                enables[edge, s] = 1
                hold = 0
                continue
            enables[edge, s] = int(short[edge] or hold > 0)
            hold = SHORT_HOLD if short[edge] else max(hold - 1, 0)
    return enables


def write_gate(enables, directory):
    with open(os.path.join(directory, "gate.hex"), "w") as handle:
        for row in enables:
            handle.write(f"{sum(int(row[s]) << s for s in range(SUBCARRIERS)):x}\n")


CASES = {
    "window_steps": case_window_steps,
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
        enables = gate_enables(case, result)
        write_gate(enables, directory)

        path = os.path.join(directory, "case.json")
        with open(path) as handle:
            record = json.load(handle)
        record["generated_by"] = "tb/window/gen_window_cases.py"
        record["command"] = f"python3 tb/window/gen_window_cases.py --case {name}"
        record["gate_open_edges"] = [int(enables[:, s].sum()) for s in range(SUBCARRIERS)]
        with open(path, "w") as handle:
            json.dump(record, handle, indent=2)
            handle.write("\n")
        print(f"{name}: {case.cycles} cycles, gate open {record['gate_open_edges']} edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
