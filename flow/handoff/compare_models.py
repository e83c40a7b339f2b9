"""Table of the worst port-group slacks of a level's timing model against its routed layout."""

import argparse
import csv
import sys
from pathlib import Path


def read_table(path):
    if not Path(path).is_file():
        sys.exit(f"compare_models: {path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or set(rows[0]) != {"group", "setup_ps", "hold_ps"}:
        sys.exit(f"compare_models: {path} is not a table of group, setup_ps and hold_ps")
    return {row["group"]: row for row in rows}


def value(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"compare_models: {path}: slack {text!r} is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "LAYOUT", "MODEL"), help="corner with the layout's and the model's table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["corner  group   setup layout  setup model  difference  hold layout  hold model  difference"]
    for corner, layout_path, model_path in args.corner:
        layout = read_table(layout_path)
        model = read_table(model_path)
        if list(layout) != list(model):
            sys.exit(f"compare_models: {corner}: the groups of {layout_path} and {model_path} differ")
        for group in layout:
            cells = [corner, group]
            for kind in ("setup_ps", "hold_ps"):
                routed = value(layout[group][kind], layout_path)
                modelled = value(model[group][kind], model_path)
                if (routed is None) != (modelled is None):
                    sys.exit(f"compare_models: {corner} {group}: {kind} is timed on one side only")
                if routed is None:
                    cells += ["-", "-", "-"]
                else:
                    cells += [f"{routed:.1f}", f"{modelled:.1f}", f"{modelled - routed:+.1f}"]
            lines.append("{:<7} {:<7} {:>12} {:>12} {:>11} {:>12} {:>11} {:>11}".format(*cells))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
