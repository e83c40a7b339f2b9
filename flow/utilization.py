#!/usr/bin/env python3
"""Core area and utilization of a placed partition: cells, taps and macros over the core."""

import argparse

from lefdef import read_def, read_lef, read_tech_setup

FILL_PREFIXES = ("FILLER", "DECAP")


def measure(layout, masters):
    """Figures of a placed DEF. The core is the box of its rows and macros, since cut rows
    stop short of the macros that stand on the core's edge."""
    boxes = [(x1, y, x2, y + 0.27) for x1, y, x2 in layout.rows]
    figures = {"cell_area": 0.0, "tap_area": 0.0, "macro_area": 0.0, "cells": 0, "macros": 0}
    for component in layout.components.values():
        master = masters[component["master"]]
        if master.name.startswith(FILL_PREFIXES):
            continue
        if master.is_block:
            figures["macro_area"] += master.area
            figures["macros"] += 1
            if component["orient"] in ("N", "S", "FN", "FS"):
                width, height = master.width, master.height
            else:
                width, height = master.height, master.width
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        elif master.name.startswith("TAPCELL"):
            figures["tap_area"] += master.area
        else:
            figures["cell_area"] += master.area
            figures["cells"] += 1
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    figures["core_width"] = right - left
    figures["core_height"] = top - bottom
    figures["core_area"] = figures["core_width"] * figures["core_height"]
    used = figures["cell_area"] + figures["tap_area"] + figures["macro_area"]
    figures["utilization"] = 100 * used / figures["core_area"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    tech = read_tech_setup(args.tech)
    masters = read_lef(tech["tech_cell_lefs"] + tech["tech_macro_lefs"])
    figures = measure(read_def(args.def_file), masters)
    print(f"Layout          {args.def_file}")
    print(f"Core            {figures['core_width']:.3f} x {figures['core_height']:.3f} um, "
          f"{figures['core_area']:.1f} um2")
    print(f"Cells           {figures['cells']} cells, {figures['cell_area']:.1f} um2")
    print(f"Taps            {figures['tap_area']:.1f} um2")
    print(f"Macros          {figures['macros']} macros, {figures['macro_area']:.1f} um2")
    print(f"Utilization     {figures['utilization']:.1f}%")


if __name__ == "__main__":
    main()
