"""Pins of a block abstract by edge and layer, as a reStructuredText table."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGE_ORDER = ["west", "north", "east", "south", "notch"]


def read_pins(path):
    pins = {}
    size = None
    pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": "", "shapes": []}
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *(float(w) for w in words[1:5])))
    if size is None or not pins:
        sys.exit(f"pin_table: {path} has no SIZE or no pins")
    return size, pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 <= 0.0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y0 <= 0.0:
        return "south", (x0 + x1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    return "notch", (x0 + x1) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (width, height), pins = read_pins(args.lef)
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_table: pin {name} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        edge, position = edge_of(shape, width, height)
        if edge == "notch":
            sys.exit(f"pin_table: pin {name} is not on an outer edge of the box")
        bus = re.sub(r"\[\d+\]$", "", name)
        groups[(edge, shape[0], bus)].append((position, name, pin["direction"]))

    rows = []
    for (edge, layer, bus), members in groups.items():
        positions = [position for position, _, _ in members]
        indices = sorted(int(m.group(1)) for _, name, _ in members if (m := re.search(r"\[(\d+)\]$", name)))
        label = f"``{bus}[{indices[-1]}:{indices[0]}]``" if indices else f"``{bus}``"
        if indices and indices != list(range(indices[0], indices[-1] + 1)):
            label = f"``{bus}`` ({len(indices)} bits)"
        direction = members[0][2].lower()
        rows.append((EDGE_ORDER.index(edge), min(positions), edge, layer, label, direction,
                     len(members), min(positions), max(positions)))
    rows.sort()

    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 10 8 34 8 8 32", "",
             "   * - Edge", "     - Layer", "     - Pins", "     - Dir", "     - Count",
             "     - Span along the edge (um)"]
    for _, _, edge, layer, label, direction, count, low, high in rows:
        span = f"{low:.2f}" if count == 1 else f"{low:.2f} to {high:.2f}"
        lines += [f"   * - {edge}", f"     - {layer}", f"     - {label}", f"     - {direction}",
                  f"     - {count}", f"     - {span}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {sum(row[6] for row in rows)} signal pins in {len(rows)} rows, box {width} by {height} um")


if __name__ == "__main__":
    main()
