#!/usr/bin/env python3
"""Cells with timing to spare on a routed level, what a swap to RVT or a smaller drive would save,
and the clock trees."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CELL_NAME = re.compile(r"^(?P<family>[A-Z][A-Za-z0-9]*?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?))(?P<variant>[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<vt>L|R)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
SETTING = re.compile(r"^\s*set\s+(setup_margin|hold_margin|slew_margin)\s+(\S+)")


def fail(message):
    sys.exit(f"slack_cells: FAIL: {message}")


def drive_value(token):
    text = token[1:]
    if text.startswith("p"):
        return float("0." + text[1:])
    return float(text.replace("p", "."))


def split_cell(master):
    match = CELL_NAME.match(master)
    if not match:
        return None
    return match.group("family"), drive_value(match.group("drive")), match.group("variant"), match.group("vt")


def margins(root, level):
    found = {}
    for line in (root / f"flow/{level}_settings.tcl").read_text().splitlines():
        match = SETTING.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"setup_margin", "hold_margin", "slew_margin"}:
        fail(f"flow/{level}_settings.tcl lacks a setup, hold or slew margin")
    return found["setup_margin"], found["hold_margin"], found["slew_margin"]


def tech_libraries(root, corner):
    text = (root / "build/tech/tech.tcl").read_text()
    match = re.search(rf"set ::tech_libs_{corner} \{{([^}}]*)\}}", text)
    if not match:
        fail(f"build/tech/tech.tcl lists no {corner} libraries")
    return [root / path for path in match.group(1).split()]


def read_liberty(paths):
    """Leakage (pW) and summed input pin capacitance (fF) of every cell."""
    cells = {}
    for path in paths:
        name = None
        depth = 0
        group = None
        group_depth = 0
        pin_direction = None
        pin_capacitance = None
        pin_limit = None
        leakage_when = False
        leakage_value = None
        leakage_vdd = False
        for line in open(path):
            stripped = line.strip()
            if depth == 1 and stripped.startswith("cell ("):
                name = stripped[stripped.index("(") + 1:stripped.index(")")].strip().strip('"')
                cells[name] = {"leakage": 0.0, "states": [], "input_cap": 0.0, "max_cap": float("inf")}
            elif name and depth == 2 and stripped.startswith("leakage_power"):
                group, group_depth = "leakage", depth
                leakage_when, leakage_value, leakage_vdd = False, None, False
            elif name and depth == 2 and stripped.startswith("pin ("):
                group, group_depth = "pin", depth
                pin_direction, pin_capacitance, pin_limit = None, None, None
            elif group == "leakage" and depth == group_depth + 1:
                if stripped.startswith("when"):
                    leakage_when = True
                elif stripped.startswith("value"):
                    leakage_value = float(stripped.split(":")[1].strip(" ;\""))
                elif stripped.startswith("related_pg_pin"):
                    leakage_vdd = "VDD" in stripped
            elif group == "pin" and depth == group_depth + 1:
                if stripped.startswith("direction"):
                    pin_direction = stripped.split(":")[1].strip(" ;")
                elif stripped.startswith("capacitance"):
                    pin_capacitance = float(stripped.split(":")[1].strip(" ;"))
                elif stripped.startswith("max_capacitance"):
                    pin_limit = float(stripped.split(":")[1].strip(" ;"))

            depth += line.count("{") - line.count("}")
            if group and depth == group_depth:
                if group == "leakage" and leakage_value is not None and leakage_vdd:
                    if leakage_when:
                        cells[name]["states"].append(leakage_value)
                    else:
                        cells[name]["leakage"] += leakage_value
                if group == "pin" and pin_direction == "input" and pin_capacitance is not None:
                    cells[name]["input_cap"] += pin_capacitance
                if group == "pin" and pin_direction == "output" and pin_limit is not None:
                    cells[name]["max_cap"] = min(cells[name]["max_cap"], pin_limit)
                group = None
            if depth <= 1:
                name = None
    for cell in cells.values():
        if cell["leakage"] == 0.0 and cell["states"]:
            cell["leakage"] = statistics.fmean(cell["states"])
        del cell["states"]
    return cells


def level_inputs(args, root, level):
    abstract = root / "build/cpr_partition/abstract"
    if level == "cpr_partition":
        return {"netlist": root / "build/cpr_partition/final/cpr_partition.v",
                "parasitics": root / "build/signoff_full/cpr_partition/parasitics",
                "sdc": [root / "constraints/cpr_partition.sdc"], "block_libs": {}, "block_lefs": []}
    return {"netlist": root / args.top_netlist, "parasitics": root / args.top_parasitics,
            "sdc": [root / sdc for sdc in args.top_sdc],
            "block_libs": {corner: [abstract / f"cpr_partition_{corner}.lib"] for corner in ("ss", "ff")},
            "block_lefs": [abstract / "cpr_partition.lef"]}


def session(args, root, level, corner, mode, report, trial=None):
    """One timer session; a trial names its swap file, the slack side and the margin."""
    setting = level_inputs(args, root, level)
    spef = setting["parasitics"] / f"{corner.upper()}.spef"
    block_libs = setting["block_libs"].get(corner, [])
    for path in [setting["netlist"], spef, *setting["sdc"], *block_libs, *setting["block_lefs"]]:
        if not path.exists():
            fail(f"{path} is missing")
    environment = dict(os.environ, THREADS="1", LEVEL=level, CORNER=corner, MODE=mode,
                       NETLIST=str(setting["netlist"]), SPEF=str(spef), SDC=" ".join(map(str, setting["sdc"])),
                       BLOCK_LIBS=" ".join(map(str, block_libs)), BLOCK_LEFS=" ".join(map(str, setting["block_lefs"])),
                       REPORT=str(report), SWAPS="")
    if trial:
        environment.update(SWAPS=str(trial[0]), SIDE=trial[1], MARGIN=str(trial[2]))
    if report.exists() and not args.rerun:
        return report
    log = report.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run([args.timer, "-no_init", "-no_splash", "-exit",
                                 str(Path(__file__).with_name("slack_cells.tcl"))],
                                cwd=root, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or "slack_cells:" not in log.read_text():
        report.unlink(missing_ok=True)
        fail(f"the timer failed on {level} {corner} {mode}, see {log}")
    return report


def number(word):
    return float("inf") if word == "INF" else float(word)


def read_table(path):
    table = {"cells": {}, "tree": [], "sinks": [], "nets": [], "summary": None}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "cell" and len(words) == 6:
            table["cells"][words[1]] = {"master": words[2], "setup": number(words[3]), "hold": number(words[4]),
                                        "load": float(words[5])}
        elif words[0] == "tree" and len(words) == 6:
            table["tree"].append({"clock": words[1], "instance": words[2], "master": words[3],
                                  "level": int(words[4]), "net": words[5]})
        elif words[0] == "sink" and len(words) == 5:
            table["sinks"].append({"clock": words[1], "pin": words[2], "master": words[3], "net": words[4]})
        elif words[0] == "net" and len(words) == 7:
            table["nets"].append({"clock": words[1], "net": words[2], "level": int(words[3]), "loads": int(words[4]),
                                  "pin_cap": float(words[5]), "wire_cap": float(words[6])})
        elif words[0] == "summary" and len(words) == 6:
            table["summary"] = {"setup_wns": number(words[4]), "hold_wns": number(words[5])}
        else:
            fail(f"unparsed line in {path}: {line[:120]}")
    if table["summary"] is None or not table["cells"]:
        fail(f"{path} holds no summary or no cell")
    return table


def read_trial(path):
    trial = {"kept": {}, "rounds": []}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] in ("before", "all_swapped") and len(words) == 3:
            trial[words[0]] = number(words[1])
            trial[f"{words[0]}_slew_violations"] = int(words[2])
        elif words[0] == "round" and len(words) == 4:
            trial["rounds"].append((int(words[2]), number(words[3])))
        elif words[0] == "after" and len(words) == 4:
            trial.update(after=number(words[1]), capacitance_violations=int(words[2]), slew_violations=int(words[3]))
        elif words[0] == "kept" and len(words) == 3:
            trial["kept"][words[1]] = words[2]
        else:
            fail(f"unparsed line in {path}: {line[:120]}")
    if "after" not in trial:
        fail(f"{path} has no result")
    return trial


def unit_of(instance):
    if instance.startswith("u_"):
        return re.split(r"[./]", instance)[0]
    if instance.startswith("_"):
        return "(synthesis)"
    prefix = re.match(r"[A-Za-z]+(?:_[a-z]+)*", instance)
    return f"({prefix.group(0).rstrip('_') if prefix else instance})"


def clock_summary(table, kind_of):
    result = {}
    for clock in sorted({net["clock"] for net in table["nets"]}):
        tree = [cell for cell in table["tree"] if cell["clock"] == clock]
        nets = [net for net in table["nets"] if net["clock"] == clock]
        sinks = [sink for sink in table["sinks"] if sink["clock"] == clock]
        by_master = {}
        for cell in tree:
            levels = by_master.setdefault(cell["master"], {})
            levels[cell["level"]] = levels.get(cell["level"], 0) + 1
        per_leaf = {}
        kinds = {}
        for sink in sinks:
            per_leaf[sink["net"]] = per_leaf.get(sink["net"], 0) + 1
            kind = kind_of(sink["master"])
            kinds[kind] = kinds.get(kind, 0) + 1
        counts = sorted(per_leaf.values())
        result[clock] = {
            "cells": len(tree), "levels": max((cell["level"] for cell in tree), default=0),
            "by_master": {master: dict(sorted(levels.items())) for master, levels in sorted(by_master.items())},
            "sinks": len(sinks), "sink_kinds": kinds, "leaf_nets": len(counts),
            "sinks_per_leaf": {"min": counts[0] if counts else 0, "mean": statistics.fmean(counts) if counts else 0.0,
                               "max": counts[-1] if counts else 0},
            "nets": len(nets), "pin_cap_ff": sum(net["pin_cap"] for net in nets),
            "wire_cap_ff": sum(net["wire_cap"] for net in nets),
            "instances": sorted(cell["instance"] for cell in tree)}
    return result


def add_up(rows, liberty, target):
    totals = {}
    for row in rows:
        leakage = liberty[row["master"]]["leakage"] - liberty[row[target]]["leakage"]
        cap = liberty[row["master"]]["input_cap"] - liberty[row[target]]["input_cap"]
        for key in ("all", f"unit {row['unit']}", f"cell {row['master']}"):
            entry = totals.setdefault(key, {"cells": 0, "leakage_pw": 0.0, "input_cap_ff": 0.0})
            entry["cells"] += 1
            entry["leakage_pw"] += leakage
            entry["input_cap_ff"] += cap
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="checkout whose build/ holds the routed levels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", default=["cpr_partition", "cpr_top"])
    parser.add_argument("--top-netlist", default="build/cpr_top/final/cpr_top.v")
    parser.add_argument("--top-parasitics", default="build/signoff_full/cpr_top/parasitics")
    parser.add_argument("--top-sdc", nargs="+", default=["constraints/cpr_top.sdc"])
    parser.add_argument("--power-corner", default="tt", help="corner of the leakage and capacitance figures")
    parser.add_argument("--timer", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--jobs", type=int, default=3, help="timer sessions at once, one thread each")
    parser.add_argument("--rerun", action="store_true", help="run the timer again where a table exists")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pool = ThreadPoolExecutor(max_workers=args.jobs)

    # Slack and clock tables: setup at SS, hold at FF in both modes
    views = [("ss", "func"), ("ff", "func"), ("ff", "shift")]
    jobs = {(level, corner, mode): pool.submit(session, args, root, level, corner, mode,
                                               out / f"{level}_{corner}_{mode}.tsv")
            for level in args.levels for corner, mode in views}
    tables = {key: read_table(job.result()) for key, job in jobs.items()}

    liberty = read_liberty(tech_libraries(root, args.power_corner))
    allowed = set((root / "build/tech/eco_cells.txt").read_text().split())
    families = {}
    for master in allowed:
        parts = split_cell(master)
        if parts and master in liberty:
            families.setdefault((parts[0], parts[3]), []).append((parts[1], master))
    for members in families.values():
        members.sort()

    def kind_of(master):
        if master.startswith(("SDF", "DFF")):
            return "flop"
        if master.startswith("ICG"):
            return "clock gate"
        return "cell" if master in liberty else "macro or block"

    report = {}
    trials = {}
    for level in args.levels:
        setup_margin, hold_margin, slew_margin = margins(root, level)
        slow = tables[(level, "ss", "func")]
        fast = [tables[(level, "ff", mode)] for mode in ("func", "shift")]
        clocks = clock_summary(slow, kind_of)
        tree_cells = {name for clock in clocks.values() for name in clock["instances"]}

        rows = []
        for instance, cell in slow["cells"].items():
            master = cell["master"]
            parts = split_cell(master)
            if instance in tree_cells or PHYSICAL.match(master) or parts is None or master not in liberty:
                continue
            family, drive, _, vt = parts
            members = families.get((family, vt), [])
            if vt != "L" and not (members and drive > members[0][0]):
                continue
            hold = min(table["cells"][instance]["hold"] if instance in table["cells"] else float("-inf")
                       for table in fast)
            rvt = master[:-1] + "R" if vt == "L" and master[:-1] + "R" in allowed else None

            # The smaller member with the least input capacitance that can still drive the load
            # within the flow's slew margin
            smaller = [name for value, name in members if value < drive
                       and cell["load"] <= liberty[name]["max_cap"] * (1 - slew_margin / 100)]
            smaller.sort(key=lambda name: (liberty[name]["input_cap"], liberty[name]["leakage"]))
            smaller = smaller[0] if smaller and liberty[smaller[0]]["input_cap"] < liberty[master]["input_cap"] else None
            rows.append({"instance": instance, "master": master, "unit": unit_of(instance), "lvt": vt == "L",
                         "upsized": bool(members) and drive > members[0][0], "setup_slack": cell["setup"],
                         "hold_slack_ff": hold, "load_ff": cell["load"],
                         "setup_ok": cell["setup"] > setup_margin, "hold_ok": hold > hold_margin,
                         "to_rvt": rvt, "to_smaller": smaller})
        report[level] = {"rows": rows, "clocks": clocks, "margins": (setup_margin, hold_margin, slew_margin),
                         "setup_wns": slow["summary"]["setup_wns"],
                         "hold_wns": min(table["summary"]["hold_wns"] for table in fast),
                         "cells_timed": len(slow["cells"])}

    # Trials of each kind of swap, all at once against the setup margin at SS, then what is kept
    # against the hold margin at FF in both modes
    def write_swaps(path, pairs):
        path.write_text("".join(f"{name}\t{master}\n" for name, master in pairs))
        return path

    for level, data in report.items():
        setup_margin, hold_margin, _ = data["margins"]
        rvt = [(r["instance"], r["to_rvt"]) for r in data["rows"] if r["lvt"] and r["setup_ok"] and r["to_rvt"]]
        smaller = [(r["instance"], r["to_smaller"]) for r in data["rows"]
                   if r["upsized"] and r["setup_ok"] and r["hold_ok"] and r["to_smaller"]]
        for kind, pairs in (("rvt", rvt), ("smaller", smaller)):
            swaps = write_swaps(out / f"{level}_{kind}_swaps.tsv", pairs)
            trials[(level, kind, "ss")] = pool.submit(session, args, root, level, "ss", "func",
                                                      out / f"{level}_{kind}_trial_ss.tsv", (swaps, "max", setup_margin))
    for level, data in report.items():
        setup_margin, hold_margin, _ = data["margins"]
        for kind in ("rvt", "smaller"):
            kept = read_trial(trials[(level, kind, "ss")].result())["kept"]
            swaps = write_swaps(out / f"{level}_{kind}_swaps_ff.tsv", sorted(kept.items()))
            for mode in ("func", "shift"):
                trials[(level, kind, mode)] = pool.submit(session, args, root, level, "ff", mode,
                                                          out / f"{level}_{kind}_trial_ff_{mode}.tsv",
                                                          (swaps, "min", hold_margin))
    results = {key: read_trial(job.result()) for key, job in trials.items()}
    pool.shutdown()

    # summary
    summary = {}
    for level, data in report.items():
        rows = data["rows"]
        by_name = {row["instance"]: row for row in rows}
        rvt_listed = [r for r in rows if r["lvt"] and r["setup_ok"] and r["to_rvt"]]
        small_listed = [r for r in rows if r["upsized"] and r["setup_ok"] and r["hold_ok"] and r["to_smaller"]]
        kept = {kind: [by_name[name] for name in results[(level, kind, "ss")]["kept"]
                       if all(name in results[(level, kind, mode)]["kept"] for mode in ("func", "shift"))]
                for kind in ("rvt", "smaller")}
        rvt_kept, small_kept = kept["rvt"], kept["smaller"]
        setup_margin, hold_margin, slew_margin = data["margins"]
        summary[level] = {
            "setup_margin_ps": setup_margin, "hold_margin_ps": hold_margin, "slew_margin_percent": slew_margin,
            "setup_wns_ss_ps": data["setup_wns"], "hold_wns_ff_ps": data["hold_wns"],
            "cells_timed": data["cells_timed"],
            "lvt_cells": sum(r["lvt"] for r in rows), "upsized_cells": sum(r["upsized"] for r in rows),
            "rvt_listed": add_up(rvt_listed, liberty, "to_rvt"), "rvt_kept": add_up(rvt_kept, liberty, "to_rvt"),
            "smaller_listed": add_up(small_listed, liberty, "to_smaller"),
            "smaller_kept": add_up(small_kept, liberty, "to_smaller"),
            "trials": {f"{kind} {'SS func' if view == 'ss' else 'FF ' + view}":
                       {key: value for key, value in result.items() if key != "kept"}
                       for (lvl, kind, view), result in results.items() if lvl == level},
            "clocks": {clock: {key: value for key, value in tree.items() if key != "instances"}
                       for clock, tree in data["clocks"].items()}}
    (out / "slack_cells.json").write_text(json.dumps({"summary": summary,
                                                      "cells": {level: data["rows"] for level, data in report.items()}},
                                                     indent=1, default=str))

    def line(title, entries):
        total = entries.get("all", {"cells": 0, "leakage_pw": 0.0, "input_cap_ff": 0.0})
        print(f"  {title}: {total['cells']} cells, leakage {total['leakage_pw'] / 1e3:.2f} nW, "
              f"input capacitance {total['input_cap_ff']:.1f} fF")

    def breakdown(entries):
        for prefix in ("unit ", "cell "):
            chosen = sorted(((key[len(prefix):], value) for key, value in entries.items() if key.startswith(prefix)),
                            key=lambda item: -item[1]["input_cap_ff"])
            for name, value in chosen[:10]:
                print(f"      {prefix:5}{name:32} {value['cells']:6d}  {value['leakage_pw'] / 1e3:8.2f} nW  "
                      f"{value['input_cap_ff']:8.1f} fF")

    print(f"Leakage and input capacitance from the {args.power_corner.upper()} Liberty; slack at SS func (setup) "
          f"and FF func and shift (hold).")
    for level, data in summary.items():
        print()
        print(f"{level}: setup WNS {data['setup_wns_ss_ps']:.1f} ps, hold WNS {data['hold_wns_ff_ps']:.1f} ps; "
              f"margins {data['setup_margin_ps']:.0f} ps setup, {data['hold_margin_ps']:.0f} ps hold, "
              f"{data['slew_margin_percent']:.0f}% slew")
        print(f"  {data['cells_timed']} cells timed; outside the clock trees {data['lvt_cells']} LVT and "
              f"{data['upsized_cells']} upsized")
        line("LVT with setup slack beyond the margin, to RVT", data["rvt_listed"])
        line("  of which all swapped at once keep the margins", data["rvt_kept"])
        breakdown(data["rvt_kept"])
        line("Upsized with setup and hold slack beyond the margins, to a smaller drive", data["smaller_listed"])
        line("  of which all swapped at once keep both margins", data["smaller_kept"])
        breakdown(data["smaller_kept"])
        for name, trial in data["trials"].items():
            print(f"  trial {name}: worst slack {trial['before']:.1f} ps before, {trial['all_swapped']:.1f} with every "
                  f"swap, {trial['after']:.1f} after {len(trial['rounds'])} rounds of reverting; slew violations "
                  f"{trial['before_slew_violations']}, {trial['all_swapped_slew_violations']}, "
                  f"{trial['slew_violations']}; capacitance violations {trial['capacitance_violations']}")
        for clock, tree in data["clocks"].items():
            leaf = tree["sinks_per_leaf"]
            print(f"  clock {clock}: {tree['cells']} cells in {tree['levels']} levels, {tree['sinks']} sinks "
                  f"({', '.join(f'{count} {kind}' for kind, count in sorted(tree['sink_kinds'].items()))}), "
                  f"{tree['leaf_nets']} leaf nets of {leaf['min']} to {leaf['max']} sinks (mean {leaf['mean']:.1f}), "
                  f"{tree['nets']} nets of {tree['wire_cap_ff']:.0f} fF wire and {tree['pin_cap_ff']:.0f} fF pin")
            for master, levels in tree["by_master"].items():
                print(f"      {master:24} " + "  ".join(f"level {lvl}: {count}" for lvl, count in levels.items()))
    print()
    print(f"slack_cells: PASS: {', '.join(summary)}")


if __name__ == "__main__":
    main()
