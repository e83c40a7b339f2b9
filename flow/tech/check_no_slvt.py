#!/usr/bin/env python3
"""Fail on any SLVT master, or any master off the allowed list, in a netlist, DEF or GDS."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from masters import read_instances, vt_class  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural .v, .def or .gds")
    parser.add_argument("--allowed", required=True, action="append", help="list of allowed masters, one a line")
    args = parser.parse_args()

    allowed = set()
    for path in args.allowed:
        allowed.update(Path(path).read_text().split())

    # In a GDS the search stops at kit cells and listed macros; everything else is layout of our own.
    def is_master(name):
        return "_ASAP7_75t_" in name or (name in allowed and name != "cpr_partition")

    try:
        pairs, own_modules = read_instances(args.design, is_master)
    except (OSError, ValueError) as error:
        print(f"check_no_slvt: {error}")
        return 2
    if not pairs:
        print(f"check_no_slvt: {args.design} holds no instance")
        return 2

    slvt = Counter(master for _, master in pairs if vt_class(master) == "SLVT")
    unlisted = Counter(master for _, master in pairs
                       if master not in allowed and master not in own_modules and vt_class(master) != "SLVT")

    for master, count in sorted(slvt.items()):
        print(f"SLVT      {master} x{count}")
    for master, count in sorted(unlisted.items()):
        print(f"unlisted  {master} x{count}")
    verdict = "FAIL" if slvt or unlisted else "PASS"
    print(f"check_no_slvt: {verdict}: {len(pairs)} instances, {sum(slvt.values())} SLVT, "
          f"{sum(unlisted.values())} off the list, in {args.design}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
