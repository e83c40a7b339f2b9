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

from cpr_model import SUBCARRIERS  # noqa: E402
from gen_cases import case_window_steps, run_case, write_case  # noqa: E402

CASES_DIRECTORY = os.path.join(HERE, "cases")

# A word slot's tags are in the coarse symbol register, the final corrector's input, in the
# cycle that ends with edge slot + 68, and the partition takes the top's synchronized dsp reset
# one register later.
STAGE_CORRECTOR_INPUT = 68
PARTITION_RESET_DELAY = 1

# The estimate line's gate stays open this many edges after the last short-window tag
SHORT_HOLD = 22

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
