#!/usr/bin/env python3
"""Standard-cell power of each level and of the block, by group and by unit, from the power sessions."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

REPORT_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
GROUPS = ("clock_tree", "clock_gates", "register_clock_pins", "registers_other", "combinational", "leakage")
GROUP_TITLES = {
    "clock_tree": "clock tree buffers and inverters",
    "clock_gates": "clock gates",
    "register_clock_pins": "registers, clock pins",
    "registers_other": "registers, data and state",
    "combinational": "combinational",
    "leakage": "leakage",
}
CLASSES = {"clock_tree", "clock_gate", "register", "combinational", "memory", "partition"}
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SHARED = "shared"
TOLERANCE = 1e-3

# Units by instance name, first match first. A pattern with no unit marks a name that tells
# nothing below its unit, such as the numbered cells inside the fine tracker.
UNITS = {
    "cpr_partition": [
        (r"u_framer\.", "framer"),
        (r"u_pilot_wait\.", "pilot-wait buffer"),
        (r"u_coarse_derotator\.", "coarse derotation"),
        (r"u_fine_tracker\._\d+_$", None),
        (r"u_fine_tracker\.(c[12]_|estimate)", "fine tracker with slicer"),
        (r"u_fine_tracker\.(c[345]_|phi0|fill|slot|window_sum|history_sum|window_in_force|enable_in_force"
         r"|u_history_ram\.)", "residual and window sum"),
        (r"u_final_corrector\.", "final correction"),
    ],
    "cpr_top": [
        (r"u_stream_(input|output)\d\.", "stream input and output"),
        (r"u_pilot_(demod|ram)\.", "pilot demodulation"),
        (r"u_(joint_estimator|offset_[xy]_ram)\.", "joint estimator"),
        (r"u_phase_broadcast\.", "phase broadcast"),
        (r"(u_control\.|partition_(rst_n|enable|qam64|window|epoch)\[)", "control and AHB-Lite"),
    ],
}


class TableError(Exception):
    pass


def read_report(path):
    """Internal, switching, leakage and total power (W) of each group of the power report."""
    if not Path(path).is_file():
        raise TableError(f"{path} is missing")
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in REPORT_GROUPS:
            try:
                figures[words[0]] = [float(word) for word in words[1:5]]
            except (ValueError, IndexError):
                raise TableError(f"{path}: unreadable line: {line}")
    missing = [group for group in REPORT_GROUPS if group not in figures]
    if missing:
        raise TableError(f"{path} lacks the groups {', '.join(missing)}")
    return figures


def read_instances(path):
    if not Path(path).is_file():
        raise TableError(f"{path} is missing")
    try:
        rows = json.loads(Path(path).read_text())
        return {row["name"].replace("\\", ""): (row["internal"], row["switching"], row["leakage"], row["total"])
                for row in rows}
    except (ValueError, KeyError, TypeError) as error:
        raise TableError(f"{path}: unreadable instance power ({error})")


def read_classes(path):
    if not Path(path).is_file():
        raise TableError(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    classes = {}
    for row in rows:
        if row.get("class") not in CLASSES:
            raise TableError(f"{path}: unknown class in {row}")
        classes[row["instance"]] = (row["cell"], row["class"])
    return classes


def read_connections(path):
    """Drivers and loads of each net, as (cell, pin) pairs, with ports as cell None."""
    if not Path(path).is_file():
        raise TableError(f"{path} is missing")
    drivers = {}
    loads = {}
    inputs = {}
    outputs = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cell = row["name"] if row["kind"] == "cell" else None
            # A port drives its net when it is an input of the level, a cell pin when it is an output.
            drives = (row["direction"] == "input") == (cell is None)
            (drivers if drives else loads).setdefault(row["net"], []).append((cell, row["pin"] or row["name"]))
            if cell is not None:
                (outputs if drives else inputs).setdefault(cell, []).append(row["net"])
    return drivers, loads, inputs, outputs


def named_unit(level, name):
    """The unit that the name gives, None where it gives none."""
    for pattern, unit in UNITS[level]:
        if re.match(pattern, name):
            return unit
    if "." in name or name.startswith("u_"):
        raise TableError(f"{level}: no unit for the name {name}")
    return None


def unit_order(level):
    order = []
    for _, unit in UNITS[level]:
        if unit and unit not in order:
            order.append(unit)
    return order + [SHARED]


def reached(start, neighbours, unit_of):
    """Cells of a unit that START reaches through cells without one, by iterative search."""
    found = set()
    seen = {start}
    pending = [start]
    while pending:
        cell = pending.pop()
        for other in neighbours(cell):
            if other in seen:
                continue
            seen.add(other)
            if unit_of.get(other):
                found.add(other)
            elif other in unit_of:
                pending.append(other)
    return found


def assign_units(level, classes, connections):
    """Each cell's share of each unit. A cell whose name gives no unit takes those of the cells
    that its outputs reach through other such cells, in proportion to their number; where it
    reaches none (it drives ports alone), those of the cells that drive it; else it is shared."""
    drivers, loads, inputs, outputs = connections
    unit_of = {}
    for name, (_, kind) in classes.items():
        if kind != "partition":
            unit_of[name] = named_unit(level, name)

    def forward(cell):
        return [load for net in outputs.get(cell, []) for load, _ in loads.get(net, []) if load is not None]

    def backward(cell):
        return [driver for net in inputs.get(cell, []) for driver, _ in drivers.get(net, []) if driver is not None]

    shares = {}
    for name, unit in unit_of.items():
        if unit:
            shares[name] = {unit: 1.0}
            continue
        cells = reached(name, forward, unit_of) or reached(name, backward, unit_of)
        if not cells:
            shares[name] = {SHARED: 1.0}
            continue
        counts = {}
        for cell in cells:
            counts[unit_of[cell]] = counts.get(unit_of[cell], 0) + 1
        shares[name] = {unit: count / len(cells) for unit, count in counts.items()}
    return shares


def level_figures(level, folder, shares):
    """Groups, units and memories of one session, in mW, checked against its power report."""
    folder = Path(folder)
    if not (folder / "done").is_file():
        raise TableError(f"{folder} holds no finished session")
    report = read_report(folder / "power.rpt")
    power = read_instances(folder / "instances.json")
    clock_pins = read_instances(folder / "clock_pins.json")
    classes = read_classes(folder / "classes.tsv")

    sums = {kind: [0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
    groups = dict.fromkeys(GROUPS, 0.0)
    units = {}
    memories = {}
    for name, figures in power.items():
        if name not in classes:
            if any(figures):
                raise TableError(f"{folder}: {name} has power and no class")
            continue
        cell, kind = classes[name]
        internal, switching, leakage, total = figures
        for index in range(4):
            sums[kind][index] += figures[index]
        dynamic = internal + switching
        if kind in ("memory", "partition"):
            if kind == "memory":
                memories[name] = {"cell": cell, "unit": max(shares[name], key=shares[name].get), "mw": total * 1e3}
            continue
        if kind == "register":
            if name not in clock_pins:
                raise TableError(f"{folder}: the clock-pin run lacks {name}")
            clock, quiet_switching = clock_pins[name][:2]
            # Some internal power tables hold small negative values, so an idle register may
            # read slightly below its clock-pin figure.
            if quiet_switching != 0 or clock > internal + 1e-9:
                raise TableError(f"{folder}: {name} has {clock:.4g} W of clock-pin power and {quiet_switching:.4g} W "
                                 f"of output switching in the clock-pin run, against {internal:.4g} W internal power")
            groups["register_clock_pins"] += clock
            groups["registers_other"] += dynamic - clock
        else:
            groups[{"clock_tree": "clock_tree", "clock_gate": "clock_gates",
                    "combinational": "combinational"}[kind]] += dynamic
        groups["leakage"] += leakage
        for unit, share in shares[name].items():
            units[unit] = units.get(unit, 0.0) + share * total
    registers = {name for name, (_, kind) in classes.items() if kind == "register"}
    if set(clock_pins) != registers:
        raise TableError(f"{folder}: the clock-pin run holds {len(clock_pins)} cells, the design {len(registers)} registers")

    # Every group of the report against the classes, and the whole against the total
    total = report["Total"][3]
    if total <= 0:
        raise TableError(f"{folder}: the report's total is {total}")
    pairs = {
        "Sequential": sums["register"][3],
        "Combinational": sums["combinational"][3],
        "Clock": sums["clock_tree"][3] + sums["clock_gate"][3],
        "Macro": sums["memory"][3] + sums["partition"][3],
        "Total": sum(values[3] for values in sums.values()),
    }
    for group, value in pairs.items():
        if abs(value - report[group][3]) > TOLERANCE * total:
            raise TableError(f"{folder}: {group} adds up to {value * 1e3:.4f} mW by instance, the report gives "
                             f"{report[group][3] * 1e3:.4f} mW")
    cells = sum(groups.values())
    if abs(cells + pairs["Macro"] - report["Total"][3]) > TOLERANCE * total:
        raise TableError(f"{folder}: the groups add up to {(cells + pairs['Macro']) * 1e3:.4f} mW, the report "
                         f"gives {total * 1e3:.4f} mW")
    if abs(sum(units.values()) - cells) > 1e-9 + 1e-6 * cells:
        raise TableError(f"{folder}: the units add up to {sum(units.values()) * 1e3:.4f} mW, the standard cells "
                         f"to {cells * 1e3:.4f} mW")

    return {
        "total_mw": total * 1e3,
        "standard_cells_mw": cells * 1e3,
        "groups_mw": {group: value * 1e3 for group, value in groups.items()},
        "units_mw": {unit: units.get(unit, 0.0) * 1e3 for unit in unit_order(level) if unit in units or unit != SHARED},
        "memories_mw": sum(entry["mw"] for entry in memories.values()),
        "memory_instances": memories,
        "partition_nets_mw": sums["partition"][3] * 1e3,
        "report_mw": {group: report[group][3] * 1e3 for group in REPORT_GROUPS},
    }


def block_figures(partition, top, copies):
    """The top's own cells and COPIES partitions."""
    units = {f"top: {unit}": value for unit, value in top["units_mw"].items()}
    units.update({f"partition: {unit}": copies * value for unit, value in partition["units_mw"].items()})
    return {
        "total_mw": top["total_mw"] + copies * partition["total_mw"],
        "standard_cells_mw": top["standard_cells_mw"] + copies * partition["standard_cells_mw"],
        "groups_mw": {group: top["groups_mw"][group] + copies * partition["groups_mw"][group] for group in GROUPS},
        "units_mw": units,
        "memories_mw": top["memories_mw"] + copies * partition["memories_mw"],
        "partition_nets_mw": top["partition_nets_mw"],
    }


def text_tables(results, copies, window, comparison):
    lines = [f"Standard-cell power in the steady traffic window, {window['start_ns']:.3f} to {window['end_ns']:.3f} ns "
             f"of the workload (functional mode); scan shift at a toggle rate of {window['shift_rate']} per cycle.",
             f"The block is the top's own cells and {copies} partitions. Figures in mW.", ""]
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in results:
                continue
            levels = results[(mode, corner)]
            columns = [("partition", levels["cpr_partition"]), ("top", levels["cpr_top"]), ("block", levels["block"])]
            lines.append(f"{mode} {corner}")
            lines.append(f"  {'group':<36}" + "".join(f"{title:>12}" for title, _ in columns))
            for group in GROUPS:
                lines.append(f"  {GROUP_TITLES[group]:<36}" + "".join(f"{entry['groups_mw'][group]:>12.4f}"
                                                                      for _, entry in columns))
            lines.append(f"  {'standard cells':<36}" + "".join(f"{entry['standard_cells_mw']:>12.4f}"
                                                                for _, entry in columns))
            lines.append(f"  {'memories (typical views)':<36}" + "".join(f"{entry['memories_mw']:>12.4f}"
                                                                          for _, entry in columns))
            lines.append(f"  {'nets driven by the partitions':<36}{'':>12}" + "".join(
                f"{entry['partition_nets_mw']:>12.4f}" for _, entry in columns[1:]))
            lines.append(f"  {'level total':<36}" + "".join(f"{entry['total_mw']:>12.4f}" for _, entry in columns))
            for title, level in (("partition", "cpr_partition"), ("top", "cpr_top")):
                entry = levels[level]
                lines.append(f"  {title} by unit (standard cells)")
                for unit, value in entry["units_mw"].items():
                    share = value / entry["standard_cells_mw"] if entry["standard_cells_mw"] else 0.0
                    lines.append(f"    {unit:<34}{value:>12.4f}{share:>9.1%}")
            lines.append(f"  block by unit (standard cells, partition units of {copies} copies)")
            block = levels["block"]
            for unit, value in block["units_mw"].items():
                share = value / block["standard_cells_mw"] if block["standard_cells_mw"] else 0.0
                lines.append(f"    {unit:<34}{value:>12.4f}{share:>9.1%}")
            lines.append("")
    if comparison:
        lines.append("Cross-check at TT in the functional mode: sign-off's figure (power_mw, whole run, with the "
                     "stated memory loads), this session on sign-off's whole-run activity, and the steady window")
        lines.append(f"  {'level':<15}{'sign-off total':>16}{'sign-off cells':>16}{'whole run total':>17}"
                     f"{'whole run cells':>17}{'window total':>14}{'window cells':>14}")
        for level, entry in comparison.items():
            lines.append(f"  {level:<15}{entry['signoff_mw']:>16.4f}{entry['signoff_cells_mw']:>16.4f}"
                         f"{entry['whole_run_mw']:>17.4f}{entry['whole_run_cells_mw']:>17.4f}"
                         f"{entry['window_mw']:>14.4f}{entry['window_cells_mw']:>14.4f}")
        lines.append("  Sign-off's cells are its power_mw less its macro_power_mw. Its top total holds the four "
                     "partitions at their own run's figure and the memories with their stated loads; the other "
                     "totals are the level alone, with the memories' views.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("LEVEL", "MODE", "CORNER", "FOLDER"))
    parser.add_argument("--connections", nargs=2, action="append", required=True, metavar=("LEVEL", "FILE"))
    parser.add_argument("--copies", type=int, required=True, help="partition copies in the top")
    parser.add_argument("--window", required=True, help="the window file: start and end in ns")
    parser.add_argument("--shift-rate", required=True)
    parser.add_argument("--whole-run", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"),
                        help="a TT session on sign-off's whole-run activity")
    parser.add_argument("--signoff-report", nargs=2, action="append", default=[], metavar=("LEVEL", "FILE"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        words = Path(args.window).read_text().split()
        window = {"start_ns": float(words[0]), "end_ns": float(words[1]), "shift_rate": args.shift_rate}
    except (OSError, ValueError, IndexError):
        print(f"power_groups: FAIL: unreadable window file {args.window}")
        return 1

    try:
        shares = {}
        for level, path in args.connections:
            classes = read_classes(Path(next(folder for run_level, _, _, folder in args.run if run_level == level))
                                   / "classes.tsv")
            shares[level] = assign_units(level, classes, read_connections(path))
        results = {}
        for level, mode, corner, folder in args.run:
            if level not in UNITS or mode not in MODES or corner not in CORNERS:
                raise TableError(f"unknown run {level} {mode} {corner}")
            results.setdefault((mode, corner), {})[level] = level_figures(level, folder, shares[level])
        for (mode, corner), levels in results.items():
            if set(levels) != set(UNITS):
                raise TableError(f"{mode} {corner} lacks a level")
            levels["block"] = block_figures(levels["cpr_partition"], levels["cpr_top"], args.copies)

        comparison = {}
        reports = dict(args.signoff_report)
        for level, folder in args.whole_run:
            if ("func", "TT") not in results:
                raise TableError("the cross-check needs the functional TT run")
            whole = level_figures(level, folder, shares[level])
            figures = json.loads(Path(reports[level]).read_text())["figures"]
            window_entry = results[("func", "TT")][level]
            comparison[level] = {
                "signoff_mw": figures["power_mw"],
                "signoff_cells_mw": figures["power_mw"] - figures["macro_power_mw"],
                "whole_run_mw": whole["total_mw"],
                "whole_run_cells_mw": whole["standard_cells_mw"],
                "window_mw": window_entry["total_mw"],
                "window_cells_mw": window_entry["standard_cells_mw"],
            }
    except (TableError, OSError, KeyError, StopIteration) as error:
        print(f"power_groups: FAIL: {error}")
        return 1

    text = text_tables(results, args.copies, window, comparison)
    Path(args.out).write_text(text)
    data = {
        "window_ns": [window["start_ns"], window["end_ns"]],
        "shift_activity": float(args.shift_rate),
        "copies": args.copies,
        "runs": {mode: {corner: results[(mode, corner)] for corner in CORNERS if (mode, corner) in results}
                 for mode in MODES if any((mode, corner) in results for corner in CORNERS)},
        "cross_check": comparison,
    }
    Path(args.json).write_text(json.dumps(data, indent=1) + "\n")
    print(text, end="")
    func_tt = results.get(("func", "TT"), {}).get("block")
    summary = f", block {func_tt['standard_cells_mw']:.3f} mW of standard cells at func TT" if func_tt else ""
    print(f"power_groups: PASS: {len(args.run)} sessions, every group within {TOLERANCE:.1%} of its report{summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
