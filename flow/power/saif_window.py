#!/usr/bin/env python3
"""Activity of the steady traffic window, from the window trace less the trace closed at its opening."""

import argparse
import re
import sys
from pathlib import Path

COUNTS = re.compile(r"^(\s*\((\S+)) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)(ps|ns|fs)\)$")
FIGURE = re.compile(r"^FIGURE (steady_start_ns|steady_end_ns) ([0-9.]+)$", re.M)
WINDOW = re.compile(r"^WINDOW opened ([0-9.]+) ns closed ([0-9.]+) ns$", re.M)
UNITS_PER_NS = {"fs": 1e6, "ps": 1e3, "ns": 1.0}


def fail(message):
    print(f"saif_window: FAIL: {message}")
    sys.exit(1)


def check_run(log, start, end):
    """The netlist run passed and printed the same window that the trace was opened for."""
    text = Path(log).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{log} has no BENCH PASS")
    figures = dict(FIGURE.findall(text))
    if set(figures) != {"steady_start_ns", "steady_end_ns"}:
        fail(f"{log} does not print both window figures")
    window = WINDOW.search(text)
    if not window:
        fail(f"{log} does not say when the trace was opened and closed")
    printed = (float(figures["steady_start_ns"]), float(figures["steady_end_ns"]))
    traced = (float(window.group(1)), float(window.group(2)))
    for name, pair in (("printed", printed), ("traced", traced)):
        if abs(pair[0] - start) > 1e-3 or abs(pair[1] - end) > 1e-3:
            fail(f"the {name} window {pair[0]:.3f} to {pair[1]:.3f} ns is not the requested "
                 f"{start:.3f} to {end:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", required=True, help="trace opened at the window's start, closed at its end")
    parser.add_argument("--opening", required=True, help="trace opened and closed at the window's start")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--log", required=True, help="log of the netlist run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    check_run(args.log, args.start_ns, args.end_ns)
    for path in (args.window, args.opening):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    units = None
    duration = None
    nets = 0
    toggles = 0
    out = []
    with open(args.window) as window, open(args.opening) as opening:
        for number, (line, base) in enumerate(zip(window, opening), 1):
            line = line.rstrip("\n")
            base = base.rstrip("\n")
            counts = COUNTS.match(line)
            if counts:
                reference = COUNTS.match(base)
                if not reference or reference.group(2) != counts.group(2):
                    fail(f"line {number}: the two traces differ in layout ({line.strip()} against {base.strip()})")
                low, high, floating, unknown, both, changes = (
                    int(counts.group(index)) - int(reference.group(index)) for index in range(3, 9))
                if min(low, high, changes) < 0 or low + high + floating + unknown != duration:
                    fail(f"line {number}: {counts.group(2)} gives {low} low, {high} high in a window of {duration}")
                out.append(f"{counts.group(1)} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB {both}) "
                           f"(TC {changes}))")
                nets += 1
                toggles += changes
                continue
            if line.startswith("(DURATION"):
                whole = DURATION.match(line)
                opened = DURATION.match(base)
                if not whole or not opened:
                    fail(f"line {number}: unreadable duration")
                duration = int(whole.group(1)) - int(opened.group(1))
                expected = round((args.end_ns - args.start_ns) * units)
                if duration != expected:
                    fail(f"the window trace lasts {duration} units, the window {expected}")
                out.append(f"(DURATION {duration})")
                continue
            if line.startswith("(TIMESCALE"):
                scale = TIMESCALE.match(line)
                if not scale:
                    fail(f"line {number}: unreadable time scale {line}")
                units = UNITS_PER_NS[scale.group(2)] / int(scale.group(1))
            if line != base and not line.startswith("//"):
                fail(f"line {number}: the two traces differ in layout ({line.strip()} against {base.strip()})")
            out.append(line)
        if window.readline() or opening.readline():
            fail("the two traces differ in length")
    if duration is None or nets == 0:
        fail(f"{args.window} holds no duration or no net")

    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"saif_window: PASS: {nets} nets over {duration / units:.3f} ns "
          f"({args.start_ns:.3f} to {args.end_ns:.3f} ns), {toggles} toggles")


if __name__ == "__main__":
    main()
