#!/usr/bin/env python3
"""Spare cell list of the signed-off layouts for a metal-only change, and its table in the notes."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from lefdef import read_def, read_lef, read_settings, read_tech_setup  # noqa: E402
from spare_cells import SPARE, clock_roots, domain_clocks, mapped_spares, measure, used_against_map  # noqa: E402

COLUMNS = ("level", "group", "instance", "master", "x_um", "y_um", "orient", "clock", "used", "connections")


def rows_of(level, layout, masters, used):
    """One row for each spare cell: the clock port whose tree drives a flop, whether a metal
    change has put it to use, and its pins with their nets, a tied pin also with its tie."""
    pins_of = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, []).append((pin, net))
    root = clock_roots(layout, masters)
    rows = []
    for name, component in sorted(layout.components.items()):
        match = SPARE.match(name)
        if not match:
            continue
        master = masters[component["master"]]
        connections = []
        for pin, net in sorted(pins_of.get(name, [])):
            if master.pins[pin]["use"] in ("POWER", "GROUND"):
                continue
            ties = [instance for instance, _ in layout.nets[net]
                    if SPARE.match(instance) and SPARE.match(instance).group(2).startswith("tie")]
            tie = f" ({ties[0]})" if ties and ties[0] != name else ""
            connections.append(f"{pin}={net}{tie}")
        clock = "-"
        if match.group(2) == "flop":
            clock = root(dict(pins_of.get(name, [])).get("CLK")) or "none"
        rows.append((level, match.group(1), name, component["master"], f"{component['x']:.3f}",
                     f"{component['y']:.3f}", component["orient"], clock, "yes" if name in used else "no",
                     " ".join(connections) or "-"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--list", required=True, help="the list, tab-separated")
    parser.add_argument("--rst", required=True, help="the summary table of the notes")
    parser.add_argument("--list-name", required=True, help="the list's path in the hand-off, for the notes")
    parser.add_argument("--map", nargs=2, action="append", default=[], metavar=("LEVEL", "MAP"),
                        help="an ECO's map of a level, which names every spare in use there")
    args = parser.parse_args()

    tech = read_tech_setup(args.tech)
    masters = read_lef(tech["tech_cell_lefs"] + tech["tech_macro_lefs"] + args.block_lef)
    rows = []
    summary = []
    failed = False
    for level, def_path in args.level:
        layout = read_def(def_path)
        settings = read_settings(Path(__file__).resolve().parent.parent / f"{level}_settings.tcl")
        figures, problems = measure(layout, masters, domain_clocks(settings))
        maps = [path for name, path in args.map if name == level]
        problems += used_against_map(figures, set().union(*(mapped_spares(path) for path in maps)))
        used = {name for entry in figures.values() for name, _ in entry["used"]}
        for problem in problems:
            print(f"{level}: {problem}")
        failed = failed or bool(problems) or any(entry["groups"] == 0 for entry in figures.values())
        rows += rows_of(level, layout, masters, used)
        for entry in figures.values():
            mix = ", ".join(f"{count} {master.split('_')[0]}" for master, count in sorted(entry["masters"].items()))
            summary.append((f"``{level}``", f"``{entry['clock']}``", str(entry["groups"]), str(entry["cells"]),
                            str(entry["flops"]), str(len(entry["used"])), f"{entry['area']:.2f}",
                            f"{entry['reach']['group']:.1f}", f"{entry['reach']['flop']:.1f}",
                            f"{entry['reach']['free_group']:.1f}", f"{entry['reach']['free_flop']:.1f}", mix))

    Path(args.list).parent.mkdir(parents=True, exist_ok=True)
    Path(args.list).write_text("\n".join("\t".join(row) for row in [COLUMNS] + rows) + "\n")

    header = ("Level", "Clock", "Groups", "Cells", "Flops", "In use", "Area (um2)", "Reach (um)", "Flop reach (um)",
              "Free reach (um)", "Free flop reach (um)", "Cells by master")
    table = [header] + summary
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in summary]
    lines += [rule, "", f"The list of every spare cell is ``{args.list_name}`` in the hand-off folder, with the cells in "
              "use marked."]
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(lines) + "\n")
    print(f"spare_list: {'FAIL' if failed else 'PASS'}: {len(rows)} spare cells listed in {args.list}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
