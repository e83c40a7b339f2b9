#!/usr/bin/env python3
"""Spare cell groups of a placed level: population, ties, open outputs, clocks and reach to the registers."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from lefdef import read_def, read_lef, read_settings, read_tech_setup  # noqa: E402

SPARE = re.compile(r"^spare_((?:fabric_)?\d+)_(tie_low|tie_high|gate_\d+|flop)$")
REGISTER = re.compile(r"^(SDFH|DFF)")


def domain_of(group):
    """Groups named spare_fabric_NN serve the fabric clock, the others the level's own."""
    return "fabric" if group.startswith("fabric_") else "main"


def spare_groups(layout):
    """Spare cells by group name."""
    groups = defaultdict(dict)
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)][match.group(2)] = name
    return groups


def clock_roots(layout, masters):
    """A function that gives the port at the root of the clock tree driving a net, through
    buffers, inverters and clock gates, or None where the tree has another cell."""
    driver = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (instance, pin)
                continue
            master = masters.get(layout.components[instance]["master"])
            if master is not None and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (instance, pin)
    pins_of = defaultdict(dict)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            pins_of[instance][pin] = net

    def root(net):
        for _ in range(100):
            if net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return pin
            master = masters[layout.components[instance]["master"]]
            if master.name.startswith("ICG"):
                net = pins_of[instance].get("CLK")
                continue
            inputs = [name for name, info in master.pins.items()
                      if info["direction"] == "INPUT" and info.get("use", "SIGNAL") == "SIGNAL"]
            if len(inputs) != 1:
                return None
            net = pins_of[instance].get(inputs[0])
        return None
    return root


def box_of(component, master):
    width, height = master.width, master.height
    if component["orient"] not in ("N", "S", "FN", "FS"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def distance_to_box(x, y, box):
    """Manhattan distance from a point to the nearest point of a box."""
    x1, y1, x2, y2 = box
    return max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)


def measure(layout, masters, clocks):
    """Figures and problems of the spare groups of a layout. CLOCKS gives the clock port that each
    domain's spare flops hang on and whose registers the domain serves. A spare is in use when a
    pin has left its group's tie or its output drives a net (a flop: when D has left the low tie)."""
    net_of_pin = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net
    root = clock_roots(layout, masters)

    def driver_of(net):
        for instance, pin in layout.nets.get(net, []):
            if instance != "PIN" and masters[layout.components[instance]["master"]].pins[pin]["direction"] == "OUTPUT":
                return instance
            if instance == "PIN" and layout.pins.get(pin, {}).get("direction") == "INPUT":
                return f"port {pin}"
        return None

    problems = []
    groups = spare_groups(layout)
    figures = {domain: {"clock": clock, "groups": 0, "cells": 0, "flops": 0, "area": 0.0, "masters": defaultdict(int),
                        "boxes": {}, "flop_boxes": [], "free_boxes": {}, "free_flop_boxes": [], "used": [],
                        "free_cells": 0, "free_flops": 0}
               for domain, clock in clocks.items()}
    for group, members in sorted(groups.items()):
        domain = domain_of(group)
        if domain not in figures:
            problems.append(f"group {group} serves no clock of the settings")
            continue
        entry = figures[domain]
        entry["groups"] += 1
        boxes = []
        free_boxes = []
        ties = (members.get("tie_low"), members.get("tie_high"))
        for role, name in members.items():
            component = layout.components[name]
            master = masters[component["master"]]
            entry["cells"] += 1
            entry["area"] += master.area
            entry["masters"][master.name] += 1
            if component["status"] != "FIXED":
                problems.append(f"{name} is {component['status']}, not fixed")
            if not re.search(r"_ASAP7_75t_[RL]$", master.name):
                problems.append(f"{name} is {master.name}, neither RVT nor LVT")
            box = box_of(component, master)
            boxes.append(box)
            inputs = [pin for pin, info in master.pins.items()
                      if info["direction"] == "INPUT" and info.get("use", "SIGNAL") == "SIGNAL"]
            outputs = [pin for pin, info in master.pins.items() if info["direction"] == "OUTPUT"]

            # Gates: free with every input on a tie of the group and the output open
            if role.startswith("gate"):
                drivers = {pin: driver_of(net_of_pin.get((name, pin))) for pin in inputs}
                driving = [net_of_pin[(name, pin)] for pin in outputs
                           if (name, pin) in net_of_pin and len(layout.nets[net_of_pin[(name, pin)]]) > 1]
                if any(driver not in ties for driver in drivers.values()) or driving:
                    entry["used"].append((name, master.name))
                    for pin, driver in drivers.items():
                        if driver is None:
                            problems.append(f"{name}/{pin} floats, held by no driver")
                else:
                    entry["free_cells"] += 1
                    free_boxes.append(box)
            elif role == "flop":
                entry["flops"] += 1
                if not master.name.startswith("SDFH"):
                    problems.append(f"{name} is {master.name}, not a scan flop")
                driver = driver_of(net_of_pin.get((name, "D")))
                if driver is None:
                    problems.append(f"{name}/D floats, held by no driver")
                if driver == members.get("tie_low"):
                    entry["free_cells"] += 1
                    entry["free_flops"] += 1
                    free_boxes.append(box)
                else:
                    entry["used"].append((name, master.name))

                # A flop on another tree would need its clock rewired, which a metal change
                # cannot do for a flop in the wrong place.
                clock = root(net_of_pin.get((name, "CLK")))
                if clock != entry["clock"]:
                    problems.append(f"{name} is clocked from {clock or 'no clock port'}, not {entry['clock']}")
                else:
                    entry["flop_boxes"].append(box)
                    if driver == members.get("tie_low"):
                        entry["free_flop_boxes"].append(box)
        if not {"tie_low", "tie_high"} <= set(members):
            problems.append(f"group {group} lacks a tie")
        entry["boxes"][group] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                 max(b[2] for b in boxes), max(b[3] for b in boxes))
        if free_boxes:
            free_boxes += [box for role, box in zip(members, boxes) if role.startswith("tie")]
            entry["free_boxes"][group] = (min(b[0] for b in free_boxes), min(b[1] for b in free_boxes),
                                          max(b[2] for b in free_boxes), max(b[3] for b in free_boxes))

    # Each register's distance to the nearest group and to the nearest spare flop of its clock,
    # for the population as placed and for the spares still free. The level's own groups serve
    # every register, since their gates have no clock.
    for entry in figures.values():
        entry["reach"] = {"group": 0.0, "flop": 0.0, "register": None, "flop_register": None, "registers": 0,
                          "free_group": 0.0, "free_flop": 0.0}
    main = figures["main"]
    unclocked = 0
    for name, component in layout.components.items():
        if SPARE.match(name) or not REGISTER.match(component["master"]) or component["x"] is None:
            continue
        clock = root(net_of_pin.get((name, "CLK")))
        serving = [entry for entry in figures.values() if entry["clock"] == clock]
        if not serving:
            unclocked += 1
            serving = [main]
        x1, y1, x2, y2 = box_of(component, masters[component["master"]])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        for entry in serving:
            reach = entry["reach"]
            reach["registers"] += 1
            for kind, group_key, flop_key in (("", "boxes", "flop_boxes"), ("free_", "free_boxes", "free_flop_boxes")):
                group_boxes = list(entry[group_key].values()) + ([] if entry is main else list(main[group_key].values()))
                nearest = min((distance_to_box(x, y, box) for box in group_boxes), default=math.inf)
                if nearest > reach[f"{kind}group"]:
                    reach[f"{kind}group"] = nearest
                    if not kind:
                        reach["register"] = name
                nearest = min((distance_to_box(x, y, box) for box in entry[flop_key]), default=math.inf)
                if nearest > reach[f"{kind}flop"]:
                    reach[f"{kind}flop"] = nearest
                    if not kind:
                        reach["flop_register"] = name
    if unclocked:
        problems.append(f"{unclocked} registers hang on no clock of the settings")
    return figures, problems


def mapped_spares(path):
    """Spare instances that an ECO's map puts to use."""
    names = set()

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key == "spare" and isinstance(value, str):
                    names.add(value)
                else:
                    walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)
    walk(json.loads(Path(path).read_text()))
    return names


def used_against_map(figures, expected):
    """Problems where the spares in use are not exactly those of the map."""
    used = {name for entry in figures.values() for name, _ in entry["used"]}
    problems = [f"{name} is in use but not in the map" for name in sorted(used - expected)]
    problems += [f"{name} is in the map but not in use" for name in sorted(expected - used)]
    return problems


def domain_clocks(settings):
    """Clock port of each spare domain of a level's settings."""
    clocks = {"main": settings["spare_clock_port"]}
    if "spare_fabric_groups" in settings:
        clocks["fabric"] = settings["spare_fabric_clock_port"]
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--map", help="an ECO's map, which names every spare it uses; without one no spare may be in use")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tech = read_tech_setup(args.tech)
    masters = read_lef(tech["tech_cell_lefs"] + tech["tech_macro_lefs"] + args.block_lef)
    figures, problems = measure(read_def(args.def_file), masters, domain_clocks(settings))
    expected = mapped_spares(args.map) if args.map else set()
    if args.map and not expected:
        problems.append(f"{args.map} names no spare")
    problems += used_against_map(figures, expected)

    # Each domain against its settings. The level's own groups are held to a reach from every
    # register, the fabric groups to a reach from every fabric register to a fabric spare flop.
    bounds = {"main": ("spare_groups", "spare_flops", "spare_reach", "group"),
              "fabric": ("spare_fabric_groups", "spare_fabric_flops", "spare_fabric_reach", "flop")}
    summary = []
    for domain, entry in figures.items():
        groups_key, flops_key, reach_key, kind = bounds[domain]
        groups, flops, bound = int(settings[groups_key]), int(settings[flops_key]), float(settings[reach_key])
        reach = entry["reach"]
        clock = entry["clock"]
        if entry["groups"] != groups:
            problems.append(f"{entry['groups']} groups on {clock}, the settings ask for {groups}")
        if entry["flops"] != flops:
            problems.append(f"{entry['flops']} flops in the {clock} groups, the settings ask for {flops}")
        if reach["registers"] == 0:
            problems.append(f"no placed register on {clock}")
        elif reach[kind] > bound:
            register = reach["register" if kind == "group" else "flop_register"]
            target = "group" if kind == "group" else f"{clock} spare flop"
            problems.append(f"{register} lies {reach[kind]:.1f} um from the nearest {target}, over {bound:g} um")
        summary.append(f"{clock}: {entry['groups']} groups, {entry['cells']} cells, {entry['flops']} flops, "
                       f"{entry['area']:.3f} um2, {reach['registers']} registers within {reach['group']:.1f} um of a "
                       f"group and {reach['flop']:.1f} um of a spare flop on {clock} (bound {bound:g} um, "
                       f"{'to a group' if kind == 'group' else 'to a flop'})"
                       + (f", {len(entry['used'])} in use, the free ones within {reach['free_group']:.1f} um of a "
                          f"group and {reach['free_flop']:.1f} um of a flop" if entry["used"] else ""))

        for group, box in sorted(entry["boxes"].items()):
            print(f"group {group:>9s}  ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")
        for master, count in sorted(entry["masters"].items()):
            print(f"{clock:10s} {master:24s} {count}")
        for name, master in sorted(entry["used"]):
            print(f"{clock:10s} in use: {name} ({master})")
        if entry["used"]:
            print(f"{clock:10s} free: {entry['free_cells']} cells, {entry['free_flops']} flops, every register within "
                  f"{reach['free_group']:.1f} um of a free cell's group and {reach['free_flop']:.1f} um of a free flop")
    for problem in problems[:20]:
        print(f"problem: {problem}")
    passed = not problems
    print(f"spare_cells: {'PASS' if passed else 'FAIL'}: " + "; ".join(summary)
          + (f"; {len(problems)} problems" if problems else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
