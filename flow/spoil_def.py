#!/usr/bin/env python3
"""Writes a copy of a placed DEF with a turned memory and a pin moved to the wrong edge, for
showing that the floorplan check fails."""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    die_width = int(re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*(-?\d+)", text).group(1))

    # The first memory turns by 90 degrees
    text, turned = re.subn(r"(- \S+ fakeregfile_\w+ \+ FIXED \( -?\d+ -?\d+ \)) (N|FS)\b", r"\1 E", text, count=1)

    # The first input pin of the west edge moves to the east edge
    pin = re.search(r"- (in_\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
    moved = text[:pin.start(2)] + str(die_width) + text[pin.end(2):] if pin else text

    if not turned or not pin:
        sys.exit("spoil_def: no memory or no in_ pin to spoil")
    Path(target).write_text(moved)
    print(f"spoiled: first memory turned to R270, {pin.group(1)} moved to x = {die_width}")


if __name__ == "__main__":
    main()
