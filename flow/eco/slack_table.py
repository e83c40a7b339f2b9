#!/usr/bin/env python3
"""Table of slack before and after the change at the ends that it reaches."""

import argparse
from pathlib import Path


def read_report(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        end, setup, hold = line.split("\t")
        rows[end] = (setup, hold)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of release_MODE_CORNER.tsv and eco_MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    args = parser.parse_args()

    folder = Path(args.folder)
    print(f"{'end':64s} {'mode':5s} {'corner':6s} {'setup before':>12s} {'setup after':>12s} "
          f"{'hold before':>12s} {'hold after':>12s}")
    worst = {}
    for mode in args.modes:
        for corner in args.corners:
            before = read_report(folder / f"release_{mode}_{corner}.tsv")
            after = read_report(folder / f"eco_{mode}_{corner}.tsv")
            for end in sorted(set(before) | set(after), key=lambda name: (name != "design", name)):
                setup_before, hold_before = before.get(end, ("-", "-"))
                setup_after, hold_after = after.get(end, ("-", "-"))
                print(f"{end:64s} {mode:5s} {corner:6s} {setup_before:>12s} {setup_after:>12s} "
                      f"{hold_before:>12s} {hold_after:>12s}")
                if end != "design":
                    for kind, value in (("setup", setup_after), ("hold", hold_after)):
                        if value != "-":
                            key = (mode, corner, kind)
                            worst[key] = min(worst.get(key, float("inf")), float(value))
    for (mode, corner, kind), value in sorted(worst.items()):
        print(f"worst {kind} after the change at its ends, {mode} {corner}: {value:.1f} ps")


if __name__ == "__main__":
    main()
