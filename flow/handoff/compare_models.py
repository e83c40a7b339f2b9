"""Table of the worst port-group slacks of a level's timing model against its routed layout."""

import argparse
import csv
import re
import sys
from pathlib import Path


def read_table(path):
    if not Path(path).is_file():
        sys.exit(f"model_against_layout: FAIL: {path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or set(rows[0]) != {"group", "setup_ps", "hold_ps"}:
        sys.exit(f"model_against_layout: FAIL: {path} is not a table of group, setup_ps and hold_ps")
    return {row["group"]: row for row in rows}


def value(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"model_against_layout: FAIL: {path}: slack {text!r} is not a number")


def read_bounds(path):
    if not Path(path).is_file():
        sys.exit(f"model_against_layout: FAIL: {path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    columns = {"port", "endpoint", "endpoints", "delay_ps", "required_ps", "slack_ps"}
    if not rows or set(rows[0]) != columns:
        sys.exit(f"model_against_layout: FAIL: {path} is not a table of the reset ports' bounds")
    for row in rows:
        for column in ("delay_ps", "required_ps", "slack_ps"):
            value(row[column], path)
    return rows


# The body of each named pin in a Liberty file
def pin_bodies(path, pins):
    if not Path(path).is_file():
        sys.exit(f"model_against_layout: FAIL: {path} is missing")
    text = Path(path).read_text()
    bodies = {}
    for pin in pins:
        match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
        if not match:
            sys.exit(f"model_against_layout: FAIL: {path} has no pin {pin}")
        depth = 1
        position = match.end()
        while depth:
            position = re.compile(r"[{}]").search(text, position).end()
            depth += 1 if text[position - 1] == "{" else -1
        bodies[pin] = text[match.end():position]
    return bodies


# Timing groups of each named pin in a Liberty file
def pin_arcs(path, pins):
    return {pin: len(re.findall(r"\btiming\s*\(\s*\)", body)) for pin, body in pin_bodies(path, pins).items()}


# Related pin and timing type of each timing group of one pin
def pin_checks(path, pin):
    body = pin_bodies(path, [pin])[pin]
    checks = set()
    for group in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
        related = re.search(r'\brelated_pin\s*:\s*"?(\w+)"?\s*;', group)
        kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)\"?\s*;", group)
        if related and kind:
            checks.add((related.group(1), kind.group(1)))
    return checks


# A chip times scan_en through the models alone, so each level's model at each corner must carry
# setup and hold on it against every clock that its scan flops and clock gates run on.
def scan_enable_lines(models):
    lines = []
    for level, corner, path, clocks in models:
        checks = pin_checks(path, "scan_en")
        for clock in clocks.split(","):
            kinds = sorted(kind for related, kind in checks if related == clock)
            for check in ("setup", "hold"):
                if not any(kind.startswith(check + "_") for kind in kinds):
                    sys.exit(f"model_against_layout: FAIL: {level} {corner}: {path} has no {check} check on scan_en "
                             f"against {clock}")
            lines.append(f"{level:<14} {corner:<7} scan_en  {clock:<11} {' '.join(kinds)}")
    return lines


# An asynchronous group has no arc in the model's Liberty. Its bound is stated in the corner's
# bounds table, whose worst slack must be the layout's for the group.
def asynchronous_line(corner, mode, group, layout, liberty_path, bounds, layout_path, bounds_path):
    ports = [row["port"] for row in bounds]
    for port, count in pin_arcs(liberty_path, ports).items():
        if count:
            sys.exit(f"model_against_layout: FAIL: {corner} {group}: the model gives {port} {count} timing arcs, "
                     f"which a chip would time against the clock pin, though the port is asynchronous "
                     f"(layout slack of its bound {layout[group]['setup_ps']} ps)")
    routed = value(layout[group]["setup_ps"], layout_path)
    if routed is None:
        sys.exit(f"model_against_layout: FAIL: {corner} {group}: the layout does not time the group's bound")
    worst = min(bounds, key=lambda row: float(row["slack_ps"]))
    if abs(float(worst["slack_ps"]) - routed) > 0.15:
        sys.exit(f"model_against_layout: FAIL: {corner} {group}: {bounds_path} gives slack {worst['slack_ps']} ps, "
                 f"the layout {routed:.1f} ps")
    return (f"{corner:<7} {mode:<6} {group:<8} {routed:>12.1f} {'no arc':>12} {'':>11} {'-':>12} {'no arc':>11} "
            f"{'':>11}  bound in {Path(bounds_path).name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "LAYOUT", "MODEL"),
                        help="mode and corner with the layout's and the model's table")
    parser.add_argument("--asynchronous", nargs=2, action="append", default=[], metavar=("GROUP", "BOUNDS"),
                        help="group whose ports the model must leave without arcs, with the bounds table of its "
                             "ports for each corner; CORNER in BOUNDS stands for the corner's name")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="the model of a corner")
    parser.add_argument("--scan-enable", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "FILE", "CLOCKS"),
                        help="a level's model at a corner, which must check scan_en against each of the clocks")
    parser.add_argument("--bound", type=float, required=True, help="ps by which the model may read better than the layout")
    parser.add_argument("--timed", action="append", default=[], metavar="GROUP",
                        help="group that some mode must time for setup and hold at every corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    asynchronous = dict(args.asynchronous)
    liberty = dict(args.liberty)
    arcs = scan_enable_lines(args.scan_enable)
    timed = set()
    optimistic = []
    lines = ["corner  mode   group    setup layout  setup model  difference  hold layout  hold model  difference"]
    for mode, corner, layout_path, model_path in args.timing:
        layout = read_table(layout_path)
        model = read_table(model_path)
        if list(layout) != list(model):
            sys.exit(f"model_against_layout: FAIL: {corner} {mode}: the groups of {layout_path} and {model_path} differ")
        if mode == "func":
            for group in asynchronous:
                if group not in layout:
                    sys.exit(f"model_against_layout: FAIL: {corner}: no group {group} in {layout_path}")
        for group in layout:
            if group in asynchronous:
                bounds_path = asynchronous[group].replace("CORNER", corner.lower())
                if corner not in liberty:
                    sys.exit(f"model_against_layout: FAIL: {corner}: no model given to check {group}")
                lines.append(asynchronous_line(corner, mode, group, layout, liberty[corner], read_bounds(bounds_path),
                                               layout_path, bounds_path))
                continue
            cells = [corner, mode, group]
            for kind in ("setup_ps", "hold_ps"):
                routed = value(layout[group][kind], layout_path)
                modelled = value(model[group][kind], model_path)
                if (routed is None) != (modelled is None):
                    sys.exit(f"model_against_layout: FAIL: {corner} {mode} {group}: {kind} is timed on one side only")
                if routed is None:
                    cells += ["-", "-", "-"]
                else:
                    cells += [f"{routed:.1f}", f"{modelled:.1f}", f"{modelled - routed:+.1f}"]
                    timed.add((corner, group, kind))
                    if modelled - routed > args.bound:
                        optimistic.append(f"{corner} {mode} {group} {kind.split('_')[0]} {modelled - routed:+.1f} ps")
            lines.append("{:<7} {:<6} {:<8} {:>12} {:>12} {:>11} {:>12} {:>11} {:>11}".format(*cells))
    for corner in dict.fromkeys(corner for _, corner, _, _ in args.timing):
        for group in args.timed:
            for kind in ("setup_ps", "hold_ps"):
                if (corner, group, kind) not in timed:
                    sys.exit(f"model_against_layout: FAIL: {corner}: no mode times {kind.split('_')[0]} on {group}")
    lines += ["", "level          corner  pin      clock       checks"] + arcs
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if optimistic:
        sys.exit(f"model_against_layout: FAIL: the model reads better than the layout by more than {args.bound:.1f} ps: "
                 + ", ".join(optimistic))
    print(f"model_against_layout: PASS: the model at most {args.bound:.1f} ps better than the layout")


if __name__ == "__main__":
    main()
