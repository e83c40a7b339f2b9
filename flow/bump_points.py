#!/usr/bin/env python3
"""Supply feed points of the top: one bump per rail on a square pitch, moved onto the nearest strap of its net."""

import argparse
import re
import sys


def read_stripes(path, layer):
    """{net: [(x1, y1, x2, y2, width)]} of the straight special wires on one layer, in microns."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    stripes = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.setdefault(net, []).append(
                tuple(int(value) / units for value in (x1, y1, x2, y2, width)))
    return stripes


def pad_points(stripes, x, y, pad, step):
    """Points along the centre line of every strap that the pad at (x, y) covers."""
    half = pad / 2
    points = []
    for x1, y1, x2, y2, width in stripes:
        if x1 == x2 and abs(x1 - x) <= half + width / 2:
            low, high = max(min(y1, y2), y - half), min(max(y1, y2), y + half)
            along = [(x1, low + index * step) for index in range(int((high - low) / step) + 1)]
        elif y1 == y2 and abs(y1 - y) <= half + width / 2:
            low, high = max(min(x1, x2), x - half), min(max(x1, x2), x + half)
            along = [(low + index * step, y1) for index in range(int((high - low) / step) + 1)]
        else:
            continue
        points += along if high >= low else []
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump's pad, um")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of the points along a strap, um")
    parser.add_argument("--net", action="append", required=True,
                        help="NET:X:Y, a rail and the offset of its first bump, um")
    parser.add_argument("--toml", help="sign-off configuration whose sources lines are rewritten")
    args = parser.parse_args()

    stripes = read_stripes(args.def_file, args.layer)
    lines = {}
    for entry in args.net:
        net, offset_x, offset_y = entry.split(":")
        if net not in stripes:
            sys.exit(f"bump_points: {net} has no stripe on {args.layer}")
        right = max(max(x1, x2) for x1, _, x2, _, _ in stripes[net])
        top = max(max(y1, y2) for _, y1, _, y2, _ in stripes[net])
        points = []
        y = float(offset_y)
        while y <= top:
            x = float(offset_x)
            while x <= right:
                points += pad_points(stripes[net], x, y, args.pad, args.step)
                x += args.pitch
            y += args.pitch
        if not points:
            sys.exit(f"bump_points: no bump of {net} lands on a strap")
        listed = ", ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in points)
        lines[net] = f"sources.{net} = [{listed}]"
        print(f"{net}: {len(points)} points")

    if args.toml:
        text = open(args.toml).read().splitlines()
        for net, line in lines.items():
            found = [index for index, old in enumerate(text) if old.startswith(f"sources.{net} = ")]
            if len(found) != 1:
                sys.exit(f"bump_points: {args.toml} has {len(found)} sources lines for {net}")
            text[found[0]] = line
        open(args.toml, "w").write("\n".join(text) + "\n")
    else:
        print("\n".join(lines.values()))


if __name__ == "__main__":
    main()
