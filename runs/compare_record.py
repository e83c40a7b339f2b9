#!/usr/bin/env python3
"""Figures of one sign-off record against another, with the record check's tolerance."""

import argparse
import csv
import sys


def read(path):
    with open(path, newline="") as stream:
        return {(row["name"], row["figure"]): row["value"] for row in csv.DictReader(stream)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--share", type=float, default=0.02)
    parser.add_argument("--renamed", nargs="*", default=[], metavar="OLD=NEW",
                        help="a level of the first record that the second holds under another name")
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    for pair in args.renamed:
        old_name, _, new_name = pair.partition("=")
        if not new_name:
            sys.exit(f"--renamed {pair}: give OLD=NEW")
        before = {(new_name if name == old_name else name, figure): value for (name, figure), value in before.items()
                  if name != new_name}
    beyond = 0
    for level in args.levels:
        keys = sorted({figure for name, figure in before if name == level} | {figure for name, figure in after if name == level})
        if not keys:
            sys.exit(f"no figures of {level} in either record")
        period = float(after.get((level, "period_ns"), before.get((level, "period_ns"), "nan")))
        for figure in keys:
            old, new = before.get((level, figure)), after.get((level, figure))
            if old is None or new is None:
                print(f"{level:18} {figure:24} {old or '-':>12} {new or '-':>12}  only in one record")
                beyond += 1
                continue
            try:
                old_value, new_value = float(old), float(new)
            except ValueError:
                sys.exit(f"{level} {figure}: not a number ({old!r}, {new!r})")
            if figure.endswith("slack_ns"):
                allowed = args.share * period
            else:
                allowed = args.share * abs(old_value)
            change = new_value - old_value
            mark = "beyond" if abs(change) > allowed else ""
            beyond += bool(mark)
            print(f"{level:18} {figure:24} {old:>12} {new:>12} {change:+12.6g}  {mark}")
    print(f"compare_record: {beyond} figures beyond the tolerance or in one record only")


if __name__ == "__main__":
    main()
