#!/usr/bin/env python3
"""Derives the L-shaped top outline from the partition's size and places its blocks and memories."""

import argparse
import fnmatch
import json
import math
import sys
from pathlib import Path

from lefdef import read_lef, read_netlist, read_settings, read_tech_setup, snap, snap_up, tcl_words

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Block origins on these steps keep the partition's pins on the top's M4 and M5 tracks and its
# edges on the sites and rows.
BLOCK_STEP_X = 0.432
BLOCK_STEP_Y = 2.16


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cpr_top")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = read_tech_setup(args.tech)
    masters = read_lef(tech["tech_cell_lefs"] + tech["tech_macro_lefs"] + [args.block_lef])
    settings = read_settings(args.settings)
    value = {name: float(settings[name]) for name in
             ("aspect_ratio", "channel", "side_margin", "south_strip", "spine", "arm_gap", "north_strip",
              "core_margin", "macro_halo")}
    _, instances = read_netlist(args.netlist, args.top)
    macros = {name: masters[master] for master, name, _ in instances if masters[master].is_block}
    partition = masters["cpr_partition"]
    w, h = partition.width, partition.height

    # Bounding box: three partitions, two channels and two side margins wide, 3:2, and tall
    # enough for the south strip, a partition and the spine in each half
    width = 3 * w + 2 * value["channel"] + 2 * value["side_margin"]
    height = max(width / value["aspect_ratio"],
                 2 * (value["south_strip"] + h + value["spine"]),
                 2 * (value["arm_gap"] + h + value["north_strip"]))
    height = snap_up(height, 2 * BLOCK_STEP_Y)
    lower_y = snap_up(value["south_strip"], BLOCK_STEP_Y)
    # Block origins on their grid can cost a step, so the box grows until both halves fit.
    while (lower_y + h > height / 2 - value["spine"]
           or snap_up(height / 2 + value["arm_gap"], BLOCK_STEP_Y) + h > height - value["north_strip"]):
        height += 2 * BLOCK_STEP_Y
    width = snap_up(max(width, value["aspect_ratio"] * height), 2 * BLOCK_STEP_X)
    half_x, half_y = width / 2, height / 2
    # u_partition0 sits one channel above u_partition1, so the spine is a plain channel
    arm_y = snap_down(lower_y + h + value["channel"], BLOCK_STEP_Y)
    margin = value["core_margin"]
    die = [(0, 0), (width, 0), (width, half_y), (half_x, half_y), (half_x, height), (0, height)]
    core = [(margin, margin), (width - margin, margin), (width - margin, half_y - margin),
            (half_x - margin, half_y - margin), (half_x - margin, height - margin), (margin, height - margin)]

    # Partitions: three in the lower half at most one channel apart, u_partition0 in the west arm
    pitch = snap_down(w + value["channel"], BLOCK_STEP_X)
    row_width = 3 * w + 2 * (pitch - w)
    first_x = snap((width - row_width) / 2, BLOCK_STEP_X)

    # Memory region: the arm east of u_partition0, below the north strip
    region = (first_x + w + value["channel"], arm_y, half_x - margin, height - value["north_strip"])

    plan = tcl_words(settings["macro_plan"])
    placements = []
    for pattern, rule, orientation in zip(plan[0::3], plan[1::3], plan[2::3]):
        found = [name for name in macros if fnmatch.fnmatch(name, pattern)]
        if len(found) != 1:
            sys.exit(f"top_floorplan: {pattern} matches {len(found)} macros")
        name = found[0]
        master = macros[name]
        words = rule.split()
        if words[0] == "lower":
            x, y = first_x + int(words[1]) * pitch, lower_y
        elif words[0] == "arm":
            x, y = first_x, arm_y
        else:
            fraction_x, fraction_y = float(words[1]), float(words[2])
            x = snap(region[0] + fraction_x * (region[2] - region[0] - master.width), SITE_WIDTH)
            y = snap(region[1] + fraction_y * (region[3] - region[1] - master.height), ROW_HEIGHT)
        placements.append((name, round(x, 3), round(y, 3), orientation, master))
    unplanned = set(macros) - {placement[0] for placement in placements}
    if unplanned:
        sys.exit(f"top_floorplan: no plan for {sorted(unplanned)}")

    halo = value["macro_halo"]
    for index, (name, x, y, _, master) in enumerate(placements):
        for other, ox, oy, _, other_master in placements[index + 1:]:
            if (x - halo < ox + other_master.width and ox - halo < x + master.width
                    and y - halo < oy + other_master.height and oy - halo < y + master.height):
                sys.exit(f"top_floorplan: {name} and {other} overlap with their halos")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    points = " ".join(f"{x:.3f} {y:.3f}" for x, y in die)
    core_points = " ".join(f"{x:.3f} {y:.3f}" for x, y in core)
    (out / "size.tcl").write_text(f"set die_area {{{points}}}\nset core_area {{{core_points}}}\n"
                                  f"set notch {{{half_x:.3f} {half_y:.3f} {width:.3f} {height:.3f}}}\n")
    # The partitions stand exactly on their steps. A memory is left to place_macro, which moves it
    # by less than a track so that its pins lie on the M4 tracks, or the router can't reach them.
    (out / "macros.tcl").write_text("".join(
        f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}"
        + (" -exact\n" if master.name == "cpr_partition" else "\n")
        for name, x, y, orientation, master in placements))
    figures = {
        "width": width, "height": height, "die": die, "core": core, "partition": [w, h],
        "channel": pitch - w, "memory_region": region,
        "macros": {name: {"x": x, "y": y, "orient": orientation, "width": master.width, "height": master.height}
                   for name, x, y, orientation, master in placements},
    }
    (out / "size.json").write_text(json.dumps(figures, indent=2) + "\n")

    report = [
        f"Partition {w:.3f} x {h:.3f} um",
        f"Bounding box {width:.3f} x {height:.3f} um (3 partitions, channels of {pitch - w:.3f} um, "
        f"side margins of {first_x:.3f} um), notch above y = {half_y:.3f} and east of x = {half_x:.3f}",
        f"Die area {width * height - half_x * half_y:.0f} um2",
        "",
    ]
    report += [f"{name:<28} {master.name:<20} ({x:.3f}, {y:.3f}) {orientation}"
               for name, x, y, orientation, master in placements]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
