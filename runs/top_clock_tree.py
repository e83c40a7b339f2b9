#!/usr/bin/env python3
"""The top's clock trees over placer seeds and partition timing views, each run to the tree in a
build folder of its own, with a table of the trees, setup and shift power and their spread."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Partition views: name, grade, folder. The old views are 800 MHz views of earlier releases.
VIEWS = [
    ("rel13", 800, "{old}/rel13"),
    ("rel131", 800, "{old}/rel131"),
    ("rel12", 800, "{old}/rel12"),
    ("own", 800, "build/cpr_partition/abstract"),
    ("own", 900, "build/grade_900/cpr_partition/abstract"),
]

# Acceptance: spread of a grade's runs, and the top's own skew at SS against the clock tree
# check's 5% of the period
BUFFER_SPREAD = 0.10
POWER_SPREAD_UW = 20.0
SKEW_BOUND_PS = {800: 62.5, 900: 55.6}


def run_case(out, grade, view, folder, seed, make):
    build = out / f"{grade}_{view}_s{seed}"
    views = {
        "PARTITION_LIB_SS": f"{folder}/cpr_partition_ss.lib",
        "PARTITION_VIEW_LEF": f"{folder}/cpr_partition.lef",
        "PARTITION_VIEW_SS": f"{folder}/cpr_partition_ss.lib",
        "PARTITION_VIEW_TT": f"{folder}/cpr_partition_tt.lib",
        "PARTITION_VIEW_FF": f"{folder}/cpr_partition_ff.lib",
    }
    for path in views.values():
        if not Path(path).is_file():
            sys.exit(f"top_clock_tree: missing view {path}")
    targets = [f"{build}/cpr_top/reports/clock_tree_cts.txt", f"{build}/cpr_top/reports/shift_power_cts.txt"]
    command = [make, f"GRADE={grade}", f"BUILD={build}", f"TOP_PLACE_SEED={seed}"]
    command += [f"{name}={value}" for name, value in views.items()] + targets
    build.mkdir(parents=True, exist_ok=True)
    with open(f"{build}.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"top_clock_tree: {build} failed, log in {build}.log")
    return build


def figures(build):
    row = {}
    for line in (build / "cpr_top/reports/clock_tree_cts.txt").read_text().splitlines():
        words = line.split()
        if len(words) >= 6 and words[0] == "clock" and words[2] == "buffers":
            row[f"{words[1]} buffers"] = int(words[3])
            row[f"{words[1]} leaves"] = int(words[5])
        match = re.match(r"clock (\S+) group (\S+) count \d+ min \S+ mean (\S+) max \S+ spread (\S+)", line)
        if match:
            clock, group, mean, spread = match.groups()
            row[f"{clock} {group} mean"] = float(mean)
            row[f"{clock} {group} spread"] = float(spread)
    slack = (build / "cpr_top/cts/slack.txt").read_text()
    tree = re.search(r"after the clock tree, mode func\nss\s+setup wns\s+(\S+) ps\s+tns\s+(\S+) ps", slack)
    repair = re.search(r"after repair, mode func\nss\s+setup wns\s+(\S+) ps", slack)
    row["setup after tree"] = float(tree.group(1))
    row["tns after tree"] = float(tree.group(2)) / 1000
    row["setup after repair"] = float(repair.group(1))
    power = (build / "cpr_top/reports/shift_power_cts.txt").read_text()
    row["shift mW"] = float(re.search(r"^standard cells\s+\S+\s+\S+\s+\S+\s+(\S+)", power, re.M).group(1))
    row["clock mW"] = float(re.search(r"^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)", power, re.M).group(1))
    return row


COLUMNS = [
    ("grade", "{grade}"),
    ("view", "{view}"),
    ("seed", "{seed}"),
    ("dsp_clk|buffers", "{dsp_clk buffers}"),
    ("dsp_clk|leaves", "{dsp_clk leaves}"),
    ("dsp_clk|insertion", "{dsp_clk own mean:.1f}"),
    ("dsp_clk|skew", "{dsp_clk own spread:.1f}"),
    ("partitions|less top", "{partition offset:+.1f}"),
    ("fabric_clk|buffers", "{fabric_clk buffers}"),
    ("fabric_clk|insertion", "{fabric_clk own mean:.1f}"),
    ("fabric_clk|skew", "{fabric_clk own spread:.1f}"),
    ("setup WNS|after tree", "{setup after tree:.1f}"),
    ("setup WNS|after repair", "{setup after repair:.1f}"),
    ("shift|mW", "{shift mW:.4f}"),
    ("of which|clock, mW", "{clock mW:.4f}"),
]


def table(rows):
    titles = [title.split("|") for title, _ in COLUMNS]
    height = max(len(title) for title in titles)
    titles = [title + [""] * (height - len(title)) for title in titles]
    body = [[form.format(**row) for _, form in COLUMNS] for row in rows]
    widths = [max(len(cell) for cell in title + [line[i] for line in body]) for i, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines += ["  ".join(title[k].ljust(width) for title, width in zip(titles, widths)).rstrip() for k in range(height)]
    lines.append(rule)
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return "\n".join(lines + [rule])


def verdicts(rows):
    lines = []
    passed = True
    for grade in sorted({row["grade"] for row in rows}):
        runs = [row for row in rows if row["grade"] == grade]
        for clock in ("dsp_clk", "fabric_clk"):
            counts = [row[f"{clock} buffers"] for row in runs]
            mean = sum(counts) / len(counts)
            spread = max(counts) - min(counts)
            ok = clock != "dsp_clk" or spread <= BUFFER_SPREAD * mean
            passed &= ok
            lines.append(f"{grade} MHz {clock} buffers {min(counts)} to {max(counts)}, spread {spread} "
                         f"({100 * spread / mean:.1f}% of {mean:.1f})" + ("" if clock != "dsp_clk" else
                         f": {'met' if ok else 'MISSED'} ({100 * BUFFER_SPREAD:.0f}%)"))
        power = [row["shift mW"] for row in runs]
        spread = 1000 * (max(power) - min(power))
        ok = spread <= POWER_SPREAD_UW
        passed &= ok
        lines.append(f"{grade} MHz top shift power {min(power):.4f} to {max(power):.4f} mW, spread {spread:.1f} uW: "
                     f"{'met' if ok else 'MISSED'} ({POWER_SPREAD_UW:.0f} uW)")
        skew = max(row["dsp_clk own spread"] for row in runs)
        ok = skew <= SKEW_BOUND_PS[grade]
        passed &= ok
        lines.append(f"{grade} MHz dsp_clk skew at SS at most {skew:.1f} ps: "
                     f"{'met' if ok else 'MISSED'} ({SKEW_BOUND_PS[grade]} ps)")
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/top_clock_tree", help="folder of the runs and the table")
    parser.add_argument("--old-views", default="build/earlier_views",
                        help="folder of the earlier releases' routed views, one subfolder each (rel13, rel131, rel12)")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--views", nargs="+", help="run only these views, as grade_view (800_rel13, 900_own)")
    parser.add_argument("--make", default="make")
    args = parser.parse_args()

    out = Path(args.out)
    rows = []
    for view, grade, folder in VIEWS:
        if args.views and f"{grade}_{view}" not in args.views:
            continue
        folder = folder.format(old=args.old_views)
        for seed in args.seeds:
            build = run_case(out, grade, view, folder, seed, args.make)
            row = figures(build)
            row.update(grade=grade, view=view, seed=seed)
            row["partition offset"] = row["dsp_clk blocks mean"] - row["dsp_clk own mean"]
            rows.append(row)
            print(f"{build}: dsp_clk {row['dsp_clk buffers']} buffers, skew {row['dsp_clk own spread']:.1f} ps, "
                  f"shift {row['shift mW']:.4f} mW", flush=True)

    lines, passed = verdicts(rows)
    text = "Clock trees after the tree stage, ps at SS; shift power at TT (mW)\n\n" + table(rows) + "\n\n" + "\n".join(lines) + "\n"
    (out / "table.rst").write_text(text)
    print(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
