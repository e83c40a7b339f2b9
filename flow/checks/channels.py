#!/usr/bin/env python3
"""Widths of the channels between neighboring partitions in the top's layout."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from lefdef import read_lef  # noqa: E402


def placements(def_path, master):
    """Lower left corner and orientation of every instance of MASTER."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    found = {}
    pattern = rf"-\s+(\S+)\s+{master}\b[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orient in re.findall(pattern, text):
        found[name.replace("\\", "")] = (int(x) / units, int(y) / units, orient)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block", default="cpr_partition")
    parser.add_argument("--max", type=float, default=12.0, help="widest channel, um")
    args = parser.parse_args()

    block = read_lef([args.block_lef])[args.block]
    boxes = {}
    for name, (x, y, orient) in sorted(placements(args.def_file, args.block).items()):
        width, height = (block.height, block.width) if orient in ("E", "W", "FE", "FW") else (block.width, block.height)
        boxes[name] = (x, y, x + width, y + height)
    if len(boxes) < 2:
        print(f"channels: FAIL: {len(boxes)} placed {args.block} in {args.def_file}")
        return 1

    # Two partitions face each other across a channel where their sides overlap and no third
    # partition stands between them.
    channels = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                if overlap <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = (low[axis + 2], high[axis])
                between = [name for name, box in boxes.items() if name not in (first, second)
                           and box[axis] < gap[1] and box[axis + 2] > gap[0]
                           and min(box[other + 2], a[other + 2], b[other + 2]) > max(box[other], a[other], b[other])]
                if not between:
                    channels.append((first, second, "x" if axis == 0 else "y", gap[1] - gap[0]))

    for first, second, axis, width in channels:
        verdict = "ok" if 0 < width <= args.max + 1e-6 else "FAIL"
        print(f"{first:14} {second:14} across {axis}  {width:7.3f} um  {verdict}")
    widest = max(width for *_, width in channels)
    narrowest = min(width for *_, width in channels)
    passed = narrowest > 0 and widest <= args.max + 1e-6
    print(f"channels: {'PASS' if passed else 'FAIL'}: {len(channels)} channels between {len(boxes)} partitions, "
          f"{narrowest:.3f} to {widest:.3f} um (at most {args.max:g} um)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
