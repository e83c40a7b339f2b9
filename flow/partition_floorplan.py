#!/usr/bin/env python3
"""Sizes the partition core from its netlist and places its memories."""

import argparse
import fnmatch
import json
import math
import sys
from pathlib import Path

from lefdef import read_lef, read_netlist, read_settings, read_tech_setup, snap, snap_up, tcl_words

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MIN_TAPPED_ROW = 14.0
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def scan_twin(master):
    base, _, flavour = master.partition("_ASAP7_75t_")
    return f"{SCAN_TWINS[base]}_ASAP7_75t_{flavour}" if base in SCAN_TWINS else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cpr_partition")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="folder for size.tcl, macros.tcl and size.json")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = read_tech_setup(args.tech)
    masters = read_lef(tech["tech_cell_lefs"] + tech["tech_macro_lefs"])
    settings = read_settings(args.settings)
    ports, instances = read_netlist(args.netlist, args.top)

    # Areas of the synthesized netlist
    cell_area = macro_area = scan_area = 0.0
    flops = 0
    macros = []
    for master_name, name, pins in instances:
        master = masters[master_name]
        if master.is_block:
            macro_area += master.area
            macros.append((name, master, pins))
            continue
        cell_area += master.area
        twin = scan_twin(master_name)
        if twin:
            scan_area += masters[twin].area - master.area
            flops += 1

    # Growth of the scan netlist in placement (port buffers, rebuffering, the scan-enable tree)
    # and after it (clock tree, hold buffers, repair), as the last routed run measured it
    scan_netlist_area = cell_area + scan_area
    placement_area = float(settings["placement_growth"]) * scan_netlist_area
    routing_area = float(settings["routing_growth"]) * scan_netlist_area

    # Core from the routed target, taps counted on a first guess of the core
    target = float(settings.get("sizing_utilization", settings["target_utilization"])) / 100
    aspect = float(settings["aspect_ratio"])
    fixed_rows = int(settings["core_rows"]) if "core_rows" in settings else None
    tap_distance = float(settings["tap_distance"])
    tap_area = 0.0
    for _ in range(3):
        core_area = (scan_netlist_area + placement_area + routing_area + macro_area + tap_area) / target
        # Rows come in pairs, so the height takes the aspect ratio and the width the area
        rows = fixed_rows or 2 * round(math.sqrt(core_area * aspect) / ROW_HEIGHT / 2)
        width = float(settings["core_width"]) if "core_width" in settings else snap_up(core_area / (rows * ROW_HEIGHT), SITE_WIDTH)
        taps_per_row = 2 + width / (2 * tap_distance)
        tap_area = rows * taps_per_row * masters["TAPCELL_ASAP7_75t_R"].area
    height = rows * ROW_HEIGHT
    core_area = width * height
    margin = snap_up(float(settings["core_margin"]), ROW_HEIGHT)
    die_width = snap_up(width + 2 * margin, SITE_WIDTH)
    die_height = height + 2 * margin
    placed_area = scan_netlist_area + placement_area + macro_area + tap_area
    routed_area = placed_area + routing_area

    # Memories by the data-flow plan
    halo = float(settings["macro_halo"])
    plan = tcl_words(settings["macro_plan"])
    placements = []
    for pattern, point, orientation in zip(plan[0::3], plan[1::3], plan[2::3]):
        found = [macro for macro in macros if fnmatch.fnmatch(macro[0], pattern)]
        if len(found) != 1:
            sys.exit(f"partition_floorplan: {pattern} matches {len(found)} memories")
        name, master, _ = found[0]
        fraction_x, fraction_y = (float(value) for value in point.split())
        x = snap(margin + fraction_x * width, SITE_WIDTH)
        y = snap(margin + fraction_y * height, ROW_HEIGHT)
        # A row piece under the tapped width beside a macro gets no tap, so such a macro goes flush
        if 0 < x - margin - halo < MIN_TAPPED_ROW:
            x = margin
        if 0 < margin + width - (x + master.width) - halo < MIN_TAPPED_ROW:
            x = snap(margin + width - master.width, SITE_WIDTH)
        if 0 < y - margin - halo < MIN_TAPPED_ROW:
            y = margin
        if 0 < margin + height - (y + master.height) - halo < MIN_TAPPED_ROW:
            y = margin + height - snap_up(master.height, ROW_HEIGHT)
        placements.append((name, x, y, orientation, master))
    unplanned = {macro[0] for macro in macros} - {placement[0] for placement in placements}
    if unplanned:
        sys.exit(f"partition_floorplan: no plan for {sorted(unplanned)}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "size.tcl").write_text(
        f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n"
        f"set core_area {{{margin:.3f} {margin:.3f} {margin + width:.3f} {margin + height:.3f}}}\n")
    # place_macro moves each memory by less than a track so that its pins lie on the M4 tracks,
    # or the router can't reach them.
    (out / "macros.tcl").write_text("".join(
        f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}\n"
        for name, x, y, orientation, _ in placements))
    figures = {
        "die_width": die_width, "die_height": die_height, "core_width": width, "core_height": height,
        "core_area": core_area, "cell_area": cell_area, "macro_area": macro_area, "scan_area": scan_area,
        "tap_area": tap_area, "placement_area": placement_area, "routing_area": routing_area,
        "placed_utilization": 100 * placed_area / core_area,
        "routed_utilization": 100 * routed_area / core_area,
        "flops": flops,
        "macros": {name: {"x": x, "y": y, "orient": orientation} for name, x, y, orientation, _ in placements},
    }
    (out / "size.json").write_text(json.dumps(figures, indent=2) + "\n")

    rows_text = [
        ("Synthesized cells", cell_area),
        (f"Scan swap of {flops} flops", scan_area),
        ("Placement buffers", placement_area),
        ("Taps (estimate)", tap_area),
        ("Memories", macro_area),
        ("Placed total", placed_area),
        ("Clock tree, hold buffers and repair", routing_area),
        ("Routed total", routed_area),
    ]
    report = [f"Partition core from a routed target of {100 * target:.1f}% utilization"
              + (f", {fixed_rows} rows" if fixed_rows else ""), ""]
    report += [f"{label:<40} {value:10.1f} um2" for label, value in rows_text]
    report += [
        "",
        f"Core {width:.3f} x {height:.3f} um ({core_area:.0f} um2), die {die_width:.3f} x {die_height:.3f} um",
        f"Predicted utilization: placed {figures['placed_utilization']:.1f}%, routed {figures['routed_utilization']:.1f}%",
        "",
    ]
    report += [f"{name:<32} {master.name:<20} ({x:.3f}, {y:.3f}) {orientation}"
               for name, x, y, orientation, master in placements]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
