"""Cut a bloated block abstract down to the block's rectilinear outline."""

import argparse
import re
import sys
from pathlib import Path


def die_polygon(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            elif words[:1] == ["COMPONENTS"]:
                sys.exit(f"{def_path}: no DIEAREA before the components")
    if units is None:
        sys.exit(f"{def_path}: no UNITS DISTANCE MICRONS line")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return [(x / units, y / units) for x, y in points]


# Horizontal slabs between the polygon's vertex heights, each cut into the x spans inside the
# polygon; slabs with the same spans are merged upwards.
def rectangles(polygon):
    edges = list(zip(polygon, polygon[1:] + polygon[:1]))
    for (x0, y0), (x1, y1) in edges:
        if x0 != x1 and y0 != y1:
            sys.exit(f"the outline is not rectilinear at ({x0}, {y0}) to ({x1}, {y1})")
    heights = sorted({y for _, y in polygon})
    slabs = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in edges
                           if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == low:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in slabs for x0, x1 in spans]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract written with bloated obstructions")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the die outline")
    parser.add_argument("--layers", nargs="+", required=True, help="layers obstructed over the outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    polygon = die_polygon(args.def_path)
    outline = rectangles(polygon)
    lines = Path(args.lef).read_text().splitlines()

    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        sys.exit(f"{args.lef}: no SIZE line")
    width, height = float(size[1]), float(size[3])
    box = (0.0, 0.0, width, height)
    if (min(b[0] for b in outline), min(b[1] for b in outline),
            max(b[2] for b in outline), max(b[3] for b in outline)) != box:
        sys.exit(f"the DEF outline does not fill the abstract's SIZE {width} by {height}")

    # The abstract must obstruct the whole box on each layer, or it holds detail we would lose.
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"{args.lef}: no OBS section")
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == "END")
    layer = None
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and tuple(float(w) for w in words[1:5]) != box:
            sys.exit(f"{args.lef}: obstruction on {layer} is not the bloated box: {line.strip()}")

    # No pin shape may lie outside the outline, and no signal pin on an edge of the notch.
    notch_edges = [(a, b) for a, b in zip(polygon, polygon[1:] + polygon[:1])
                   if not (a[0] == b[0] in (0.0, width) or a[1] == b[1] in (0.0, height))]
    pin = None
    use = "SIGNAL"
    for line in lines[:start]:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin, use = words[1], "SIGNAL"
        elif words[:1] == ["USE"] and pin:
            use = words[1]
        elif words[:1] == ["RECT"] and pin:
            x0, y0, x1, y1 = (float(w) for w in words[1:5])
            covered = sum(max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
                          for bx0, by0, bx1, by1 in outline)
            if covered < (x1 - x0) * (y1 - y0) * (1 - 1e-9):
                sys.exit(f"pin {pin} has a shape outside the outline: {line.strip()}")
            for (ax, ay), (bx, by) in notch_edges:
                on_edge = (ax == bx and x0 <= ax <= x1 and max(y0, min(ay, by)) < min(y1, max(ay, by))) or \
                          (ay == by and y0 <= ay <= y1 and max(x0, min(ax, bx)) < min(x1, max(ax, bx)))
                if on_edge and use == "SIGNAL":
                    sys.exit(f"pin {pin} lies on an edge of the notch: {line.strip()}")

    obstructions = ["  OBS", "    LAYER OVERLAP ;"]
    obstructions += [f"      RECT {' '.join(number(v) for v in b)} ;" for b in outline]
    for name in args.layers:
        obstructions.append(f"    LAYER {name} ;")
        obstructions += [f"      RECT {' '.join(number(v) for v in b)} ;" for b in outline]
    obstructions.append("  END")
    Path(args.out).write_text("\n".join(lines[:start] + obstructions + lines[end + 1:]) + "\n")
    print(f"{args.out}: outline of {len(outline)} rectangles on OVERLAP and {', '.join(args.layers)}")


if __name__ == "__main__":
    main()
