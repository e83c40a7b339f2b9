"""Window power of several builds side by side, by group and level, as a Markdown table.

    python3 flow/power/compare_table.py --build NAME power_window.json [--build ...] [--mode func --corner TT]
"""

import argparse
import json
import sys
from pathlib import Path

GROUPS = [
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gates", "clock gates"),
    ("register_clock_pins", "registers, clock pins"),
    ("registers_other", "registers, data and state"),
    ("combinational", "combinational"),
    ("leakage", "leakage"),
]
LEVELS = [("cpr_partition", "partition"), ("cpr_top", "top own"), ("block", "block")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", nargs=2, action="append", required=True, metavar=("NAME", "JSON"))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="TT")
    args = parser.parse_args()

    builds = []
    for name, path in args.build:
        if not Path(path).is_file():
            sys.exit(f"compare_table: {path} is missing")
        runs = json.loads(Path(path).read_text())["runs"]
        try:
            builds.append((name, runs[args.mode][args.corner]))
        except KeyError:
            sys.exit(f"compare_table: {path} has no {args.mode} {args.corner} run")

    header = ["Level", "Group (mW)"] + [name for name, _ in builds]
    rows = []
    for level, level_name in LEVELS:
        for key, group_name in GROUPS + [("standard_cells", "standard cells")]:
            cells = []
            for _, run in builds:
                figures = run[level]
                value = figures["standard_cells_mw"] if key == "standard_cells" else figures["groups_mw"][key]
                cells.append(f"{value:.3f}")
            label = f"**{group_name}**" if key == "standard_cells" else group_name
            rows.append([level_name, label] + cells)
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for row in rows:
        print("| " + " | ".join(row) + " |")


if __name__ == "__main__":
    main()
