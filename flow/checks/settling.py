#!/usr/bin/env python3
"""Settling time of every two-flop synchronizer, from the sign-off runs' timing results."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

FIRST = "first_stage"
SECOND = "second_stage"
INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_timing(path):
    """Clock periods, the clock of each register pin and the worst setup slack of each endpoint."""
    periods = {}
    clocks = {}
    setup = {}
    complete = False
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            periods[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "sink":
            clocks[fields[2]] = fields[1]
        elif fields[0] == "slack" and fields[1:3] == ["max", "setup"]:
            setup[fields[5]] = (float(fields[4]) * 1000, fields[6])
        elif fields[0] == "end":
            complete = True
    if not complete:
        raise ValueError(f"{path} has no end line")
    return periods, clocks, setup


def synchronizers(netlist):
    """Pairs of first and second stages, by cell name with the synthesis suffix dropped."""
    names = [name.lstrip("\\") for name in INSTANCE.findall(Path(netlist).read_text())]
    firsts = {name.split("$")[0]: name for name in names if fnmatch.fnmatchcase(name, f"*{FIRST}*")}
    seconds = {name.split("$")[0]: name for name in names if fnmatch.fnmatchcase(name, f"*{SECOND}*")}
    pairs = {}
    unpaired = []
    for base, name in firsts.items():
        partner = seconds.pop(base.replace(FIRST, SECOND), None)
        if partner is None:
            unpaired.append(name)
        else:
            pairs[base.replace(f".{FIRST}", "")] = (name, partner)
    unpaired.extend(seconds.values())
    return pairs, unpaired


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LEVEL", "FOLDER", "EXPECTED"),
                        help="sign-off run of a level and the number of synchronizers it must hold")
    parser.add_argument("--share", type=float, default=0.5, help="minimum slack, as a share of the receiving clock's period")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    rows = []
    problems = []
    counts = []
    for level, folder, expected in args.run:
        netlist = Path(folder) / "layout" / "final.v"
        timing = Path(folder) / "timing" / args.mode / args.corner / "sta.tsv"
        try:
            periods, clocks, setup = read_timing(timing)
            pairs, unpaired = synchronizers(netlist)
        except (OSError, ValueError, IndexError) as error:
            problems.append(f"{level}: cannot read its results: {error}")
            continue
        counts.append(f"{level} {len(pairs)}")
        if len(pairs) != int(expected):
            problems.append(f"{level}: {len(pairs)} synchronizers in {netlist}, {expected} expected")
        problems.extend(f"{level}: {name} has no partner stage" for name in unpaired)

        for instance, (first, second) in sorted(pairs.items()):
            clock = clocks.get(f"{second}/CLK")
            found = setup.get(f"{second}/D")
            if clock not in periods:
                problems.append(f"{level}: {second}/CLK has no clock in {timing}")
            elif found is None:
                problems.append(f"{level}: no setup path to {second}/D in {timing}")
            elif not found[1].startswith(f"{first}/"):
                problems.append(f"{level}: the path to {second}/D starts at {found[1]}, not at {first}")
            else:
                rows.append((level, instance, clock, found[0], found[0] / periods[clock], periods[clock]))

    rows.sort(key=lambda row: row[4])
    width = max([len(row[1]) for row in rows] + [8]) + 2
    print(f"{'level':<15}{'instance':<{width}}{'clock':<12}{'slack ps':>9}{'share':>8}")
    for level, instance, clock, slack, share, period in rows:
        print(f"{level:<15}{instance:<{width}}{clock:<12}{slack:>9.1f}{share:>8.3f}")
    low = [row for row in rows if row[4] < args.share]
    for level, instance, clock, slack, share, period in low:
        problems.append(f"{level}: {instance} {slack:.0f} ps, below {args.share:g} of {clock}'s {period:.0f} ps")
    if not rows and not problems:
        problems.append("no synchronizer found")
    for problem in problems:
        print(problem)

    limit = f"minimum {args.share:g} of the receiving clock's period, {args.mode} {args.corner}"
    if rows:
        level, instance, clock, slack, share, period = rows[0]
        worst = f"worst {instance} {slack:.0f} ps = {share:.3f} of {clock}'s {period:.0f} ps"
    else:
        worst = "no path timed"
    found = ", ".join(counts)
    if problems:
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        print(f"settling: FAIL: {count}, {len(low)} below the limit, {worst}, {limit} ({found})")
        return 1
    print(f"settling: PASS: {len(rows)} synchronizers, {worst}, {limit} ({found})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
