#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

from lefdef import read_def, read_lef, read_settings, read_tech_setup, tcl_words
from utilization import measure

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]
CHAIN_CELLS = ("BUF", "INV", "HB")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


def edges_of(polygon):
    """Each edge of a rectilinear die, named by the side it faces; inner edges are notch edges."""
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    edges = []
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if x1 == x2:
            name = "west" if x1 == left else "east" if x1 == right else "notch"
        else:
            name = "south" if y1 == bottom else "north" if y1 == top else "notch"
        edges.append((name, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return edges


def edge_of_pin(pin, edges, tolerance=0.1):
    for name, x1, y1, x2, y2 in edges:
        if x1 - tolerance <= pin["x"] <= x2 + tolerance and y1 - tolerance <= pin["y"] <= y2 + tolerance:
            return name
    return "inside"


def inside_polygon(x, y, polygon):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def check_utilization(report, layout, masters, settings, floorplan):
    if "target_utilization" not in settings:
        return
    figures = measure(layout, masters)
    predicted = json.loads((floorplan / "size.json").read_text())["placed_utilization"]
    band = float(settings["placed_utilization_band"])
    target = float(settings["target_utilization"])
    low, high = predicted - band, min(predicted + band, target)
    report.result("utilization", low <= figures["utilization"] <= high,
                  f"{figures['utilization']:.1f}% placed, band {low:.1f} to {high:.1f}% "
                  f"(predicted {predicted:.1f}%, routed target {target:.0f}%)")


def macro_box(component, master, halo=0.0):
    turned = component["orient"] in ("E", "W", "FE", "FW")
    width, height = (master.height, master.width) if turned else (master.width, master.height)
    return (component["x"] - halo, component["y"] - halo, component["x"] + width + halo, component["y"] + height + halo)


def check_macros(report, layout, masters, memories, settings):
    halo = float(settings["macro_halo"])
    plan = tcl_words(settings["macro_plan"])
    intents = list(zip(plan[0::3], plan[2::3]))
    soft = [blockage["box"] for blockage in layout.blockages if blockage["kind"] == "PLACEMENT" and blockage["soft"]]
    for name, component in sorted(layout.components.items()):
        master = masters[component["master"]]
        if not master.is_block:
            continue
        orientation = ORIENTATIONS.get(component["orient"], component["orient"])
        wanted = [intent for pattern, intent in intents if fnmatch.fnmatch(name, pattern)]
        report.result(f"orientation {name}", len(wanted) == 1 and orientation == wanted[0],
                      f"{orientation}, planned {wanted[0] if wanted else 'nothing'}")
        outline = macro_box(component, master)
        corners = [(outline[0], outline[1]), (outline[2], outline[1]), (outline[2], outline[3]), (outline[0], outline[3])]
        inside = all(inside_polygon(x, y, layout.die) or on_outline(x, y, layout.die) for x, y in corners)
        report.result(f"outline {name}", inside, "inside the die" if inside else "outside the die")
        halo_ok = component["halo"] is not None and min(component["halo"]) >= halo - 1e-6
        box = macro_box(component, master, halo)
        rows_inside = [row for row in layout.rows
                       if row[0] < box[2] - 1e-6 and row[2] > box[0] + 1e-6 and box[1] - 1e-6 <= row[1] < box[3] - 1e-6]
        report.result(f"keep-out {name}", halo_ok and not rows_inside,
                      f"halo {component['halo']}, {len(rows_inside)} rows inside the halo")
        if master.name in memories:
            strip = [b for b in soft if abs(b[2] - box[0]) < 1e-3 and b[1] <= component["y"] + 1e-3]
            report.result(f"pin keep-out {name}", bool(strip),
                          "soft blockage west of the pins" if strip else "no soft blockage west of the pins")


def check_pins(report, layout, settings):
    edges = edges_of(layout.die)
    rules = tcl_words(settings["pin_edges"])
    order = {}
    for edge, prefixes in zip(rules[0::2], rules[1::2]):
        order[edge] = prefixes.split()
    misplaced = []
    notch = []
    positions = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = edge_of_pin(pin, edges)
        if side == "notch":
            notch.append(name)
        group = None
        for edge, prefixes in order.items():
            for prefix in prefixes:
                if name.startswith(prefix) and (group is None or len(prefix) > len(group[1])):
                    group = (edge, prefix)
        if group is None or side != group[0]:
            misplaced.append(f"{name} on {side}, wanted {group[0] if group else 'no edge'}")
            continue
        along = pin["x"] if side in ("north", "south") else -pin["y"]
        positions.setdefault(group, []).append(along)
    report.result("pin edges", not misplaced,
                  f"{sum(len(group) for group in positions.values())} signal pins on their edges"
                  + (f", misplaced: {'; '.join(misplaced[:6])}" if misplaced else ""))
    report.result("notch pins", not notch, f"{len(notch)} pins on notch edges")
    for edge, prefixes in order.items():
        spans = [(min(positions[(edge, prefix)]), max(positions[(edge, prefix)]), prefix)
                 for prefix in prefixes if (edge, prefix) in positions]
        ordered = all(first[1] < second[0] for first, second in zip(spans, spans[1:]))
        direction = "west to east" if edge in ("north", "south") else "north to south"
        report.result(f"pin order {edge}", ordered,
                      f"{' '.join(span[2] for span in spans)} from {direction}")


def on_outline(x, y, polygon, tolerance=0.01):
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (min(x1, x2) - tolerance <= x <= max(x1, x2) + tolerance
                and min(y1, y2) - tolerance <= y <= max(y1, y2) + tolerance):
            return True
    return False


def check_grid(report, layout):
    outside = sum(1 for x, y in layout.special_points
                  if not inside_polygon(x, y, layout.die) and not on_outline(x, y, layout.die))
    report.result("grid", bool(layout.special_points) and not outside,
                  f"{len(layout.special_points)} supply wire points, {outside} outside the die outline")


def check_rows(report, layout):
    outside = [row for row in layout.rows
               if not inside_polygon(row[0] + 0.01, row[1] + 0.01, layout.die)
               or not inside_polygon(row[2] - 0.01, row[1] + 0.26, layout.die)]
    report.result("rows", bool(layout.rows) and not outside,
                  f"{len(layout.rows)} rows, {len(outside)} outside the die outline")


def check_layers(report, layout, settings, limits, level):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer", top_layer)
    report.result("routing layer setting", settings["route_max_layer"] == top_layer,
                  f"flow routes up to {settings['route_max_layer']}, {level} allows {top_layer}")
    high_pins = [name for name, pin in layout.pins.items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"]
                 and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer)]
    report.result("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer}")
    if "supply_pin_layer" in settings:
        supply_pins = {pin["layer"] for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")}
        report.result("supply pins", supply_pins == {settings["supply_pin_layer"]},
                      f"supply pins on {' '.join(sorted(str(layer) for layer in supply_pins)) or 'nothing'}")
    high_supply = sorted(layer for layer in layout.special_layers
                         if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_layer))
    report.result("supply layers", not high_supply,
                  f"grid on {' '.join(sorted(layout.special_layers))}, limit {supply_layer}")


def check_scan(report, layout, masters, settings):
    pins_of_net = layout.nets
    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net

    def master_of(instance):
        return masters[layout.components[instance]["master"]]

    def is_output(instance, pin):
        return instance != "PIN" and master_of(instance).pins[pin]["direction"] == "OUTPUT"

    def passes_through(instance):
        return instance != "PIN" and master_of(instance).name.startswith(CHAIN_CELLS)

    def next_elements(net, seen):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        for instance, pin in pins_of_net.get(net, []):
            if instance == "PIN":
                if pin.startswith(settings["scan_out_port"]):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((instance, pin))
            elif passes_through(instance) and not is_output(instance, pin):
                output = next(p for p in master_of(instance).pins if is_output(instance, p))
                following = net_of_pin.get((instance, output))
                if following and following not in seen:
                    seen.add(following)
                    found += next_elements(following, seen)
        return found

    def clock_of(instance):
        net = net_of_pin.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = next(((i, p) for i, p in pins_of_net[net] if i == "PIN" or is_output(i, p)), None)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            name = master_of(driver[0]).name
            source = "CLK" if name.startswith("ICG") else "A" if name.startswith(CHAIN_CELLS) else None
            if source is None:
                return None
            net = net_of_pin.get((driver[0], source))
        return None

    plan = tcl_words(settings["scan_chains"])
    domains = []
    for clock, count in zip(plan[0::2], plan[1::2]):
        domains += [clock] * int(count)
    scan_flops = {name for name, component in layout.components.items()
                  if component["master"].startswith("SDFH")}
    chained = set()
    chains = 0
    for index, clock in enumerate(domains):
        port = f"{settings['scan_in_port']}[{index}]"
        net = net_of_pin.get(("PIN", port))
        flops = []
        problems = []
        seen = {net}
        while net is not None:
            following = next_elements(net, seen)
            if len(following) != 1:
                problems.append(f"{len(following)} successors after {flops[-1] if flops else port}")
                break
            instance, pin = following[0]
            if instance == "PIN":
                if pin != f"{settings['scan_out_port']}[{index}]":
                    problems.append(f"ends on {pin}")
                break
            if instance in chained or instance in flops:
                problems.append(f"{instance} twice")
                break
            flops.append(instance)
            net = net_of_pin.get((instance, "QN"))
        clocks = {clock_of(flop) for flop in flops}
        if clocks != {clock}:
            problems.append(f"clocks {sorted(str(c) for c in clocks)}")
        if flops and fnmatch.fnmatch(flops[-1], settings["synchronizer_first_stage"]):
            problems.append(f"ends on the synchronizer first stage {flops[-1]}")
        chained.update(flops)
        chains += not problems
        report.result(f"scan chain {index}", not problems and bool(flops),
                      f"{len(flops)} flops on {clock}" + (f", {'; '.join(problems)}" if problems else ""))
    report.result("scan chains", chains == len(domains) and chained == scan_flops,
                  f"{chains} of {len(domains)} chains whole, {len(chained)} of {len(scan_flops)} scan flops chained")
    plain = [name for name, component in layout.components.items()
             if re.match(r"(DFF|SDFL|DHL|DLL)", component["master"])]
    report.result("scan swap", not plain, f"{len(plain)} flops without scan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="the level's floorplan folder, with size.json")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", action="append", default=[])
    args = parser.parse_args()

    tech = read_tech_setup(args.tech)
    masters = read_lef(tech["tech_cell_lefs"] + tech["tech_macro_lefs"] + args.block_lef)
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(f"signoff/{args.level}.limits.toml").read_text())
    layout = read_def(args.def_file)
    floorplan = Path(args.floorplan)

    report = Report()
    check_utilization(report, layout, masters, settings, floorplan)
    memories = set(read_lef(tech["tech_macro_lefs"]))
    check_macros(report, layout, masters, memories, settings)
    check_rows(report, layout)
    check_grid(report, layout)
    check_pins(report, layout, settings)
    check_layers(report, layout, settings, limits, args.level)
    check_scan(report, layout, masters, settings)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
