#!/usr/bin/env python3
"""Spare cell groups of a placed level: population, ties, open outputs and reach to the registers."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from lefdef import read_def, read_lef, read_settings, read_tech_setup  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(tie_low|tie_high|gate_\d+|flop)$")
REGISTER = re.compile(r"^(SDFH|DFF)")


def spare_groups(layout):
    """Spare cells by group number."""
    groups = defaultdict(dict)
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    return groups


def box_of(component, master):
    width, height = master.width, master.height
    if component["orient"] not in ("N", "S", "FN", "FS"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def distance_to_box(x, y, box):
    """Manhattan distance from a point to the nearest point of a box."""
    x1, y1, x2, y2 = box
    return max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)


def measure(layout, masters):
    """Figures and problems of the spare groups of a layout."""
    net_of_pin = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net

    def driver_of(net):
        for instance, pin in layout.nets.get(net, []):
            if instance != "PIN" and masters[layout.components[instance]["master"]].pins[pin]["direction"] == "OUTPUT":
                return instance
        return None

    problems = []
    groups = spare_groups(layout)
    figures = {"groups": len(groups), "cells": 0, "flops": 0, "area": 0.0, "masters": defaultdict(int)}
    group_boxes = {}
    flop_boxes = []
    for number, members in sorted(groups.items()):
        boxes = []
        for role, name in members.items():
            component = layout.components[name]
            master = masters[component["master"]]
            figures["cells"] += 1
            figures["area"] += master.area
            figures["masters"][master.name] += 1
            if component["status"] != "FIXED":
                problems.append(f"{name} is {component['status']}, not fixed")
            if not re.search(r"_ASAP7_75t_[RL]$", master.name):
                problems.append(f"{name} is {master.name}, neither RVT nor LVT")
            boxes.append(box_of(component, master))

            # Gate inputs on a tie of their own group, gate outputs on nothing
            inputs = [pin for pin, info in master.pins.items()
                      if info["direction"] == "INPUT" and info.get("use", "SIGNAL") == "SIGNAL"]
            outputs = [pin for pin, info in master.pins.items() if info["direction"] == "OUTPUT"]
            if role.startswith("gate"):
                for pin in inputs:
                    driver = driver_of(net_of_pin.get((name, pin)))
                    if driver not in (members.get("tie_low"), members.get("tie_high")):
                        problems.append(f"{name}/{pin} is held by {driver}, not by a tie of its group")
                for pin in outputs:
                    net = net_of_pin.get((name, pin))
                    if net is not None and len(layout.nets[net]) > 1:
                        problems.append(f"{name}/{pin} drives {net}")
            elif role == "flop":
                figures["flops"] += 1
                flop_boxes.append(boxes[-1])
                if not master.name.startswith("SDFH"):
                    problems.append(f"{name} is {master.name}, not a scan flop")
                if driver_of(net_of_pin.get((name, "D"))) != members.get("tie_low"):
                    problems.append(f"{name}/D is not held by its group's low tie")
                clock = net_of_pin.get((name, "CLK"))
                if clock is None or driver_of(clock) in members.values():
                    problems.append(f"{name}/CLK has no clock")
        if not {"tie_low", "tie_high"} <= set(members):
            problems.append(f"group {number} lacks a tie")
        group_boxes[number] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                               max(b[2] for b in boxes), max(b[3] for b in boxes))

    # Each register's distance to the nearest group and to the nearest spare flop
    reach = {"group": 0.0, "flop": 0.0, "register": None, "registers": 0}
    for name, component in layout.components.items():
        if SPARE.match(name) or not REGISTER.match(component["master"]) or component["x"] is None:
            continue
        x1, y1, x2, y2 = box_of(component, masters[component["master"]])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        reach["registers"] += 1
        nearest = min((distance_to_box(x, y, box) for box in group_boxes.values()), default=math.inf)
        if nearest > reach["group"]:
            reach["group"], reach["register"] = nearest, name
        reach["flop"] = max(reach["flop"], min((distance_to_box(x, y, box) for box in flop_boxes), default=math.inf))
    figures["reach"] = reach
    figures["boxes"] = group_boxes
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tech = read_tech_setup(args.tech)
    masters = read_lef(tech["tech_cell_lefs"] + tech["tech_macro_lefs"] + args.block_lef)
    figures, problems = measure(read_def(args.def_file), masters)

    groups, flops = int(settings["spare_groups"]), int(settings["spare_flops"])
    bound = float(settings["spare_reach"])
    reach = figures["reach"]
    if figures["groups"] != groups:
        problems.append(f"{figures['groups']} groups, the settings ask for {groups}")
    if figures["flops"] != flops:
        problems.append(f"{figures['flops']} flops, the settings ask for {flops}")
    if reach["registers"] == 0:
        problems.append("no placed register")
    elif reach["group"] > bound:
        problems.append(f"{reach['register']} lies {reach['group']:.1f} um from the nearest group, over {bound:g} um")

    for number, box in sorted(figures["boxes"].items()):
        print(f"group {number:2d}  ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")
    for master, count in sorted(figures["masters"].items()):
        print(f"{master:24s} {count}")
    for problem in problems[:20]:
        print(f"problem: {problem}")
    passed = not problems
    print(f"spare_cells: {'PASS' if passed else 'FAIL'}: {figures['groups']} groups, {figures['cells']} cells, "
          f"{figures['flops']} flops, {figures['area']:.3f} um2; every one of {reach['registers']} registers within "
          f"{reach['group']:.1f} um of a group (bound {bound:g} um) and {reach['flop']:.1f} um of a spare flop"
          + (f"; {len(problems)} problems" if problems else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
