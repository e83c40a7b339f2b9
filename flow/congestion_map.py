#!/usr/bin/env python3
"""Routing demand map of a level from its global-route guides."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

# Preferred direction and pitch (um) of the signal layers
LAYERS = {
    "M2": ("h", 0.036), "M3": ("v", 0.036), "M4": ("h", 0.048),
    "M5": ("v", 0.048), "M6": ("h", 0.064), "M7": ("v", 0.064),
}


def read_guides(path):
    """Guide boxes as (layer, x1, y1, x2, y2) in database units."""
    boxes = []
    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    for line in Path(path).read_text().splitlines():
        found = box.match(line)
        if found:
            x1, y1, x2, y2 = (int(value) for value in found.groups()[:4])
            boxes.append((found.group(5), x1, y1, x2, y2))
    if not boxes:
        sys.exit(f"congestion_map: no guide boxes in {path}")
    return boxes


def die_box(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    xs, ys = points[0::2], points[1::2]
    return units, max(xs), max(ys)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def colour(ratio):
    """Blue for an idle tile, through green and yellow to red at full use."""
    ratio = max(0.0, min(ratio, 1.0))
    if ratio < 0.5:
        return (0, int(510 * ratio), int(255 * (1 - 2 * ratio)))
    return (int(510 * (ratio - 0.5)), int(255 * (1 - (ratio - 0.5) * 1.2)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--adjustment", type=float, required=True, help="share of each layer held back")
    parser.add_argument("--tile", type=float, default=5.0, help="tile edge in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    args = parser.parse_args()

    units, die_x, die_y = die_box(args.def_file)
    boxes = read_guides(args.guide)
    tile = args.tile * units
    columns, rows = int(die_x // tile) + 1, int(die_y // tile) + 1

    # A guide box along its layer's direction is one track from the centre of its first global
    # cell to the centre of its last. A box of one cell is a via stack and takes no track.
    cell = min(min(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in boxes)
    demand = defaultdict(float)
    for layer, x1, y1, x2, y2 in boxes:
        if layer not in LAYERS:
            continue
        direction, _ = LAYERS[layer]
        if direction == "h":
            x1, x2 = x1 + cell / 2, x2 - cell / 2
            if x2 <= x1:
                continue
            row = int(((y1 + y2) / 2) // tile)
            for column in range(int(x1 // tile), int((x2 - 1) // tile) + 1):
                demand[(layer, column, row)] += min(x2, (column + 1) * tile) - max(x1, column * tile)
        else:
            y1, y2 = y1 + cell / 2, y2 - cell / 2
            if y2 <= y1:
                continue
            column = int(((x1 + x2) / 2) // tile)
            for row in range(int(y1 // tile), int((y2 - 1) // tile) + 1):
                demand[(layer, column, row)] += min(y2, (row + 1) * tile) - max(y1, row * tile)

    # A tile's use is that of its busiest layer, against the tracks left after the adjustment

    pixels = bytearray(columns * rows * args.scale * args.scale * 3)
    width = columns * args.scale
    ratios = {}
    for (layer, column, row), length in demand.items():
        if 0 <= column < columns and 0 <= row < rows:
            capacity = tile / (LAYERS[layer][1] * units) * tile * (1 - args.adjustment)
            ratios[(column, row)] = max(ratios.get((column, row), 0.0), length / capacity)
    for (column, row), ratio in ratios.items():
        red, green, blue = colour(ratio)
        for dy in range(args.scale):
            line = (rows - 1 - row) * args.scale + dy
            for dx in range(args.scale):
                index = 3 * (line * width + column * args.scale + dx)
                pixels[index:index + 3] = bytes((red, green, blue))
    write_png(args.out, pixels, width, rows * args.scale)

    ordered = sorted(ratios.items(), key=lambda item: -item[1])
    used = [ratio for ratio in ratios.values() if ratio > 0]
    print(f"{len(boxes)} guide boxes, {len(used)} of {columns * rows} tiles of {args.tile:g} um carry wires")
    for limit in (0.5, 0.7, 0.9):
        print(f"tiles above {100 * limit:.0f}% of their tracks: {sum(1 for ratio in used if ratio > limit)}")
    print("busiest tiles (lower left corner, um):")
    for (column, row), ratio in ordered[:10]:
        print(f"  ({column * args.tile:7.1f}, {row * args.tile:7.1f})  {100 * ratio:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
