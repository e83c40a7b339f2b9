#!/usr/bin/env python3
"""Partition views against flat timing, from the results of flow/checks/view_timing.tcl."""

import argparse
import csv
import sys

GROUPS = ["in_", "out_", "pilot_", "phase_", "cfg_", "stat_", "scan_in", "scan_out", "dsp_rst_n"]
# Func mode holds scan_en at 0, so only shift times it.
MODE_GROUPS = {"func": GROUPS, "shift": GROUPS + ["scan_en"]}
CHECKS = ["setup", "hold"]


def read_results(paths):
    slacks = {}
    means = {}
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["kind"], row["mode"], row["corner"])
                if row["check"] == "mean_arrival":
                    means[key] = float(row["slack_ps"])
                else:
                    slacks[key + (row["group"], row["check"])] = float(row["slack_ps"])
    return slacks, means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", help="one result file of each kind, mode and corner")
    parser.add_argument("--bound", type=float, required=True, help="ps the views may read better than flat")
    parser.add_argument("--pessimism", type=float, default=10.0, help="ps worse than flat that is noted")
    parser.add_argument("--table", help="file for the table")
    args = parser.parse_args()

    try:
        slacks, means = read_results(args.results)
    except (OSError, KeyError, ValueError) as error:
        print(f"view_timing: FAIL: unreadable result: {error}")
        return 1
    runs = sorted({key[1:3] for key in slacks}, key=lambda run: (run[0], "SS TT FF".find(run[1])))
    if not runs:
        print("view_timing: FAIL: no results")
        return 1

    lines = [f"{'mode':6} {'corner':6} {'group':10} {'check':5} {'views':>9} {'flat':>9} {'difference':>10}"]
    missing = []
    optimistic = []
    pessimistic = []
    worst = None
    for mode, corner in runs:
        if mode not in MODE_GROUPS:
            print(f"view_timing: FAIL: unknown mode {mode}")
            return 1
        for group in MODE_GROUPS[mode]:
            for check in CHECKS:
                views = slacks.get(("views", mode, corner, group, check))
                flat = slacks.get(("flat", mode, corner, group, check))
                name = f"{group} {check} {mode} {corner}"
                if views is None or flat is None:
                    missing.append(name)
                    continue
                difference = views - flat
                worst = difference if worst is None else max(worst, difference)
                mark = ""
                if difference > args.bound:
                    optimistic.append(f"{name} {difference:+.1f} ps")
                    mark = "  views optimistic"
                elif difference < -args.pessimism:
                    pessimistic.append(f"{name} {difference:+.1f} ps")
                    mark = "  views pessimistic"
                lines.append(f"{mode:6} {corner:6} {group:10} {check:5} {views:9.1f} {flat:9.1f} {difference:+10.1f}{mark}")
    lines.append("")
    lines.append("Mean dsp_clk arrival at the registers (ps), from which sign-off and flat timing count port budgets")
    for mode, corner in runs:
        views = means.get(("views", mode, corner))
        flat = means.get(("flat", mode, corner))
        if views is None or flat is None:
            missing.append(f"mean arrival {mode} {corner}")
            continue
        lines.append(f"{mode:6} {corner:6} views {views:7.1f}  flat {flat:7.1f}  difference {views - flat:+6.1f}")
    table = "\n".join(lines)
    print(table)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(table + "\n")

    for note in pessimistic:
        print(f"views more than {args.pessimism:.0f} ps pessimistic: {note}")
    runs_text = ", ".join(f"{mode} {corner}" for mode, corner in runs)
    if missing or optimistic:
        reasons = [f"missing {name}" for name in missing] + [f"views optimistic: {name}" for name in optimistic]
        print(f"view_timing: FAIL: {'; '.join(reasons)} (bound {args.bound:.1f} ps)")
        return 1
    print(f"view_timing: PASS: views at most {worst:+.1f} ps against flat timing (bound {args.bound:.1f} ps), "
          f"{len(GROUPS)} groups and scan_en in shift, {runs_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
