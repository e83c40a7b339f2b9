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


# Timing groups of each named pin in a Liberty file
def pin_arcs(path, pins):
    if not Path(path).is_file():
        sys.exit(f"model_against_layout: FAIL: {path} is missing")
    text = Path(path).read_text()
    arcs = {}
    for pin in pins:
        match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
        if not match:
            sys.exit(f"model_against_layout: FAIL: {path} has no pin {pin}")
        depth = 1
        position = match.end()
        while depth:
            position = re.compile(r"[{}]").search(text, position).end()
            depth += 1 if text[position - 1] == "{" else -1
        arcs[pin] = len(re.findall(r"\btiming\s*\(\s*\)", text[match.end():position]))
    return arcs


# An asynchronous group has no arc in the model's Liberty. Its bound is stated in the corner's
# bounds table, whose worst slack must be the layout's for the group.
def asynchronous_line(corner, group, layout, liberty_path, bounds, layout_path, bounds_path):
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
    return (f"{corner:<7} {group:<7} {routed:>12.1f} {'no arc':>12} {'':>11} {'-':>12} {'no arc':>11} {'':>11}"
            f"  bound in {Path(bounds_path).name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "LAYOUT", "MODEL"), help="corner with the layout's and the model's table")
    parser.add_argument("--asynchronous", nargs=2, action="append", default=[], metavar=("GROUP", "BOUNDS"),
                        help="group whose ports the model must leave without arcs, with the bounds table of its "
                             "ports for each corner; CORNER in BOUNDS stands for the corner's name")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="the model of a corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    asynchronous = dict(args.asynchronous)
    liberty = dict(args.liberty)
    lines = ["corner  group   setup layout  setup model  difference  hold layout  hold model  difference"]
    for corner, layout_path, model_path in args.corner:
        layout = read_table(layout_path)
        model = read_table(model_path)
        if list(layout) != list(model):
            sys.exit(f"model_against_layout: FAIL: {corner}: the groups of {layout_path} and {model_path} differ")
        for group in asynchronous:
            if group not in layout:
                sys.exit(f"model_against_layout: FAIL: {corner}: no group {group} in {layout_path}")
        for group in layout:
            if group in asynchronous:
                bounds_path = asynchronous[group].replace("CORNER", corner.lower())
                if corner not in liberty:
                    sys.exit(f"model_against_layout: FAIL: {corner}: no model given to check {group}")
                lines.append(asynchronous_line(corner, group, layout, liberty[corner], read_bounds(bounds_path),
                                               layout_path, bounds_path))
                continue
            cells = [corner, group]
            for kind in ("setup_ps", "hold_ps"):
                routed = value(layout[group][kind], layout_path)
                modelled = value(model[group][kind], model_path)
                if (routed is None) != (modelled is None):
                    sys.exit(f"model_against_layout: FAIL: {corner} {group}: {kind} is timed on one side only")
                if routed is None:
                    cells += ["-", "-", "-"]
                else:
                    cells += [f"{routed:.1f}", f"{modelled:.1f}", f"{modelled - routed:+.1f}"]
            lines.append("{:<7} {:<7} {:>12} {:>12} {:>11} {:>12} {:>11} {:>11}".format(*cells))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("model_against_layout: PASS")


if __name__ == "__main__":
    main()
