#!/usr/bin/env python3
"""Placement map of a level, each cell coloured by the unit it belongs to."""

import argparse
import sys
from pathlib import Path

from congestion_map import write_png

UNITS = {
    "u_joint_estimator": (230, 60, 50),
    "u_pilot_demod": (240, 170, 30),
    "u_phase_broadcast": (60, 180, 75),
    "u_control": (160, 90, 200),
    "u_stream_input": (70, 130, 230),
    "u_stream_output": (60, 200, 200),
    "u_offset_x_ram": (250, 120, 180),
    "u_offset_y_ram": (250, 120, 180),
    "u_pilot_ram": (250, 120, 180),
}
BACKGROUND = (25, 25, 30)
BLOCK = (80, 80, 90)
OTHER = (150, 150, 150)
HIGHLIGHT = (255, 255, 255)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell list written by flow/net_groups.tcl")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--highlight", action="append", default=[],
                        help="name prefix of cells drawn large in white, such as rebuffer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.cells).read_text().splitlines()
    if not lines or not lines[0].startswith("die "):
        sys.exit(f"placement_map: {args.cells} has no die line")
    die_width, die_height = (float(value) for value in lines[0].split()[1:3])
    width = int(die_width * args.scale) + 1
    height = int(die_height * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(x1, y1, x2, y2, colour):
        left = max(0, int(x1 * args.scale))
        right = min(width - 1, max(left, int(x2 * args.scale)))
        top = max(0, int((die_height - y2) * args.scale))
        bottom = min(height - 1, max(top, int((die_height - y1) * args.scale)))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    cells = [line.split() for line in lines[1:]]
    highlighted = []
    for name, unit, kind, *box in cells:
        x1, y1, x2, y2 = (float(value) for value in box)
        if kind == "block":
            paint(x1, y1, x2, y2, BLOCK)
        elif kind.startswith("TAPCELL"):
            continue
        elif any(name.startswith(prefix) for prefix in args.highlight):
            highlighted.append((x1, y1, x2, y2))
        else:
            paint(x1, y1, x2, y2, UNITS.get(unit, OTHER))
    for x1, y1, x2, y2 in highlighted:
        middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
        half = 1.0 / args.scale
        paint(middle_x - half, middle_y - half, middle_x + half, middle_y + half, HIGHLIGHT)
    write_png(args.out, pixels, width, height)
    print(f"placement_map: {len(cells)} cells, {len(highlighted)} highlighted, {width} x {height} pixels")


if __name__ == "__main__":
    main()
