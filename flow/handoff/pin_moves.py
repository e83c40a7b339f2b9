"""Pins of one grade's top abstract against another's: which moved, and by how much."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from pin_table import edge_of, read_pins


def centres(path):
    (width, height), pins = read_pins(path)
    result = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_moves: FAIL: pin {name} of {path} has {len(pin['shapes'])} shapes, one expected")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        edge, _ = edge_of(pin["shapes"][0], width, height)
        result[name] = (edge, layer, (x0 + x1) / 2, (y0 + y1) / 2)
    return (width, height), result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract of the grade compared against")
    parser.add_argument("grade", help="abstract of this grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reference_size, reference = centres(args.reference)
    size, pins = centres(args.grade)
    if size != reference_size:
        sys.exit(f"pin_moves: FAIL: the box is {size[0]} x {size[1]} um against {reference_size[0]} x {reference_size[1]} um")
    if set(pins) != set(reference):
        sys.exit(f"pin_moves: FAIL: the pins differ: {sorted(set(pins) ^ set(reference))[:8]}")

    groups = defaultdict(list)
    for name, (edge, layer, x, y) in pins.items():
        old_edge, old_layer, old_x, old_y = reference[name]
        if (edge, layer) != (old_edge, old_layer):
            sys.exit(f"pin_moves: FAIL: {name} is on {edge} {layer}, against {old_edge} {old_layer}")
        groups[(edge, re.sub(r"\[\d+\]$", "", name))].append(abs(x - old_x) + abs(y - old_y))

    # Order along each edge is kept when every pin of the edge keeps its rank
    for edge in {edge for edge, _ in groups}:
        along = 3 if edge in ("west", "east") else 2
        names = [name for name, value in pins.items() if value[0] == edge]
        if sorted(names, key=lambda name: pins[name][along]) != sorted(names, key=lambda name: reference[name][along]):
            sys.exit(f"pin_moves: FAIL: the order of the pins on the {edge} edge changed")

    rows = []
    for (edge, bus), moves in sorted(groups.items()):
        moved = [move for move in moves if move > 0.0005]
        if moved:
            rows.append((edge, f"``{bus}``", str(len(moves)), str(len(moved)), f"{max(moved):.3f}"))
    lines = []
    if rows:
        widths = [max(len(row[index]) for row in rows + [("Edge", "Pins", "Count", "Moved", "Largest move (um)")])
                  for index in range(5)]
        rule = "  ".join("=" * width for width in widths)
        header = ("Edge", "Pins", "Count", "Moved", "Largest move (um)")
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
        summary = f"{sum(int(row[3]) for row in rows)} of {len(pins)} pins moved, each on its edge and layer, in order"
    else:
        summary = f"All {len(pins)} pins sit where the reference has them"
    Path(args.out).write_text("\n".join(lines + ([""] if lines else []) + [summary + "."]) + "\n")
    print(f"pin_moves: PASS: {summary}")


if __name__ == "__main__":
    main()
