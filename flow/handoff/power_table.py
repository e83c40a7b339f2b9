"""Power of the block per mode and corner, from one power report of each level."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")


def read_report(path):
    if not Path(path).is_file():
        sys.exit(f"power_table: {path} is missing")
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in GROUPS + ("Total",) and len(words) >= 5:
            try:
                figures[words[0]] = [float(word) * 1e3 for word in words[1:5]]
            except ValueError:
                sys.exit(f"power_table: {path}: unreadable line: {line}")
    if set(figures) != set(GROUPS + ("Total",)):
        sys.exit(f"power_table: {path} lacks the groups {sorted(set(GROUPS + ('Total',)) - set(figures))}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "MODE", "CORNER", "FILE"))
    parser.add_argument("--voltage", nargs=2, action="append", required=True, metavar=("CORNER", "VOLTS"))
    parser.add_argument("--copies", type=int, required=True, help="partition copies in the top")
    parser.add_argument("--memory-loads", type=float, required=True,
                        help="stated memory power of the whole block (mW), beyond the memories' Liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", help="the budget table for the integration notes")
    args = parser.parse_args()

    volts = {corner: float(value) for corner, value in args.voltage}
    reports = {(level, mode, corner): read_report(path) for level, mode, corner, path in args.report}
    lines = ["mode   corner  partition  top own  block total  memories  leakage  with stated loads  "
             "supply current",
             "                   (mW)     (mW)         (mW)      (mW)     (mW)               (mW)"
             "    (mA at rail)"]
    rows = []
    for mode, corner in sorted({(mode, corner) for _, mode, corner in reports},
                               key=lambda key: (key[0] != "func", "SS TT FF".split().index(key[1]))):
        partition = reports.get(("cpr_partition", mode, corner))
        top = reports.get(("cpr_top", mode, corner))
        if partition is None or top is None:
            sys.exit(f"power_table: {mode} {corner} lacks a level's report")
        total = top["Total"][3] + args.copies * partition["Total"][3]
        memories = top["Macro"][3] + args.copies * partition["Macro"][3]
        leakage = top["Total"][2] + args.copies * partition["Total"][2]
        stated = total + args.memory_loads
        current = stated / volts[corner]
        lines.append(f"{mode:<6} {corner:<6} {partition['Total'][3]:>10.2f} {top['Total'][3]:>8.2f} "
                     f"{total:>12.2f} {memories:>9.2f} {leakage:>8.3f} {stated:>18.2f} "
                     f"{current:>9.1f} at {volts[corner]:.2f} V")

        # The chip's budget takes the memories at their stated power alone, in place of their
        # views' figure, which sign-off counts as well
        cells = total - memories
        budget = cells + args.memory_loads
        rows.append([mode, corner, f"{cells:.2f}", f"{args.memory_loads:.2f}", f"{budget:.2f}",
                     f"{budget / volts[corner]:.1f} at {volts[corner]:.2f} V", f"{memories:.2f}",
                     f"{stated:.2f}", f"{leakage:.3f}"])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.rst:
        header = ["Mode", "Corner", "Standard cells (mW)", "Memories, stated (mW)", "Budget (mW)",
                  "Budget current per rail (mA)", "Memory views (mW)", "Sign-off method (mW)", "Leakage (mW)"]
        Path(args.rst).write_text(rst_table(header, rows))


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells, left):
        return "  ".join(cell.ljust(width) if index < left else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    body = [line(row, 2) for row in rows]
    return "\n".join([rule, line(header, len(header)), rule, *body, rule]) + "\n"


if __name__ == "__main__":
    main()
