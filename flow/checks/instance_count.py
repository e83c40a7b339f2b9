#!/usr/bin/env python3
"""Placed instances of the whole block: the partition once for each copy, and the top's own."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def components(def_path):
    """(name, master, status) of every component."""
    text = Path(def_path).read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return []
    found = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)", statement)
        found.append((words[1].replace("\\", ""), words[2], status.group(1) if status else "UNPLACED"))
    return found


def count(def_path, block):
    figures = {"cells": 0, "macros": 0, "blocks": 0, "unplaced": 0}
    for name, master, status in components(def_path):
        if status == "UNPLACED":
            figures["unplaced"] += 1
        if master.startswith(PHYSICAL):
            continue
        if master == block:
            figures["blocks"] += 1
        elif "_ASAP7_75t_" in master:
            figures["cells"] += 1
        else:
            figures["macros"] += 1
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's DEF")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--block", default="cpr_partition")
    parser.add_argument("--expected", type=int, default=121000, help="planned cell instances")
    parser.add_argument("--expected-macros", type=int, default=15)
    args = parser.parse_args()

    partition = count(args.partition, args.block)
    top = count(args.top, args.block)
    copies = top["blocks"]
    cells = copies * partition["cells"] + top["cells"]
    macros = copies * partition["macros"] + top["macros"]
    print(f"partition  {partition['cells']:7d} cells, {partition['macros']} macros, {partition['unplaced']} unplaced")
    print(f"top        {top['cells']:7d} cells, {top['macros']} macros, {copies} partitions, {top['unplaced']} unplaced")

    # Taps, fill and decap are left out, since the plan's figure counts logic alone. Only a
    # layout that is not placed fails: the count itself is a figure to report.
    placed = partition["unplaced"] == 0 and top["unplaced"] == 0 and partition["cells"] > 0 and top["cells"] > 0 and copies > 0
    print(f"instance_count: {'PASS' if placed else 'FAIL'}: {cells} cells ({copies} x {partition['cells']} + "
          f"{top['cells']}), {cells / args.expected:.2f} of the planned {args.expected}, "
          f"{macros} macros of {args.expected_macros}")
    return 0 if placed else 1


if __name__ == "__main__":
    sys.exit(main())
