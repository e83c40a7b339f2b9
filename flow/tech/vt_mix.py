#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist, DEF or GDS, with the RVT share held to a floor."""

import argparse
import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from masters import read_instances, vt_class  # noqa: E402

CLASSES = ("RVT", "LVT", "SLVT", "SRAM", "other")


def unit_of(instance):
    head = instance.split("/")[0]
    return head.split(".")[0] if "." in head else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural .v, .def or .gds")
    parser.add_argument("--min-rvt", type=float, default=25.0, help="least RVT share of the cell instances, percent")
    parser.add_argument("--by-unit", action="store_true", help="also count cells under each top-level instance")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    pairs, own_modules = read_instances(args.design, lambda name: "_ASAP7_75t_" in name or name.startswith("fake"))
    pairs = [(instance, master) for instance, master in pairs if master not in own_modules]
    counts = Counter(vt_class(master) for _, master in pairs)
    cells = sum(counts[name] for name in CLASSES)
    if not cells:
        print(f"vt_mix: no standard cell in {args.design}")
        return 2

    # Taps, fill and decap are left out of the share: they switch nothing.
    print(f"{'class':10} {'instances':>10} {'share':>7}")
    for name in CLASSES:
        print(f"{name:10} {counts[name]:10d} {100.0 * counts[name] / cells:6.1f}%")
    print(f"{'cells':10} {cells:10d}")
    print(f"{'physical':10} {counts['physical']:10d}")
    print(f"{'macros':10} {counts['macro']:10d}")
    rvt_share = 100.0 * counts["RVT"] / cells

    units = defaultdict(Counter)
    if args.by_unit:
        for instance, master in pairs:
            units[unit_of(instance)][vt_class(master)] += 1
        print()
        print(f"{'unit':28} {'cells':>8} {'RVT':>7} {'LVT':>7} {'macros':>7}")
        for unit, unit_counts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
            unit_cells = sum(unit_counts[name] for name in CLASSES)
            print(f"{unit:28} {unit_cells:8d} {unit_counts['RVT']:7d} {unit_counts['LVT']:7d} {unit_counts['macro']:7d}")

    if args.json:
        figures = {"design": args.design, "cells": cells, "rvt_pct": round(rvt_share, 2),
                   "counts": dict(counts), "units": {unit: dict(value) for unit, value in units.items()}}
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")

    verdict = "PASS" if rvt_share >= args.min_rvt and counts["SLVT"] == 0 else "FAIL"
    print(f"vt_mix: {verdict}: RVT {rvt_share:.1f}% of {cells} cells (at least {args.min_rvt:g}%), SLVT {counts['SLVT']}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
