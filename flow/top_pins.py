#!/usr/bin/env python3
"""Writes the place_pin commands of the top, each group beside the block or region it serves."""

import argparse
import json
import sys
from pathlib import Path

from lefdef import read_netlist, read_settings, tcl_words
from partition_pins import natural_key

TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
CORNER_KEEPOUT = 5.0


def on_track(value):
    return round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH + TRACK_OFFSET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cpr_top")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="size.json of the top floorplan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    floorplan = json.loads(Path(args.floorplan).read_text())
    ports, _ = read_netlist(args.netlist, args.top)
    names = [name for name, _ in ports]
    width, height = floorplan["width"], floorplan["height"]
    half_x, half_y = width / 2, height / 2
    _, h = floorplan["partition"]
    macros = floorplan["macros"]
    step = int(settings["pin_pitch_tracks"]) * TRACK_PITCH

    edges = tcl_words(settings["pin_edges"])
    groups = {}
    for edge, prefixes in zip(edges[0::2], edges[1::2]):
        for prefix in prefixes.split():
            members = sorted((name for name in names if name.startswith(prefix)), key=natural_key)
            if not members:
                sys.exit(f"top_pins: no port starts with {prefix}")
            groups[prefix] = (edge, members)
    unplaced = set(names) - {name for _, members in groups.values() for name in members}
    if unplaced:
        sys.exit(f"top_pins: ports without an edge: {sorted(unplaced)[:8]}")

    def span(prefix):
        return (len(groups[prefix][1]) - 1) * step

    def run(prefixes, centre):
        """Groups laid end to end, one step apart, centred on centre."""
        total = sum(span(prefix) for prefix in prefixes) + step * (len(prefixes) - 1)
        start = centre - total / 2
        result = {}
        for prefix in prefixes:
            result[prefix] = start
            start += span(prefix) + step
        return result

    # Lower ends of each group along its edge
    lower = {}
    # West: each subcarrier's inputs face its partition's in_ pins, or for subcarriers 2 and 3
    # the south strip, which takes them east; the dsp clock and reset enter between 0 and 1.
    sc0_centre = macros["u_partition0"]["y"] + h / 2
    sc1_centre = macros["u_partition1"]["y"] + h / 2
    lower.update(run(["eq_sc0_"], sc0_centre))
    lower.update(run(["eq_sc1_"], sc1_centre))
    gap_low, gap_high = sc1_centre + span("eq_sc1_") / 2, lower["eq_sc0_"]
    lower.update(run(["dsp_rst_n", "dsp_clk"], (gap_low + gap_high) / 2))
    bottom = sc1_centre - span("eq_sc1_") / 2 - step
    lower.update(run(["eq_sc3_", "eq_sc2_"], (CORNER_KEEPOUT + bottom) / 2))
    # South: subcarriers in order, each over its quarter of the edge
    for index in range(4):
        lower.update(run([f"dm_sc{index}_"], width * (2 * index + 1) / 8))
    # North of the west arm, above the top's own logic
    region = floorplan["memory_region"]
    lower.update(run(["ahb_", "fabric_clk", "fabric_rst_n"], (region[0] + half_x - CORNER_KEEPOUT) / 2))
    # East of the lower half
    lower.update(run(["scan_"], half_y / 2))

    commands = []
    limits = {"west": (CORNER_KEEPOUT, height - CORNER_KEEPOUT), "east": (CORNER_KEEPOUT, half_y - CORNER_KEEPOUT),
              "south": (CORNER_KEEPOUT, width - CORNER_KEEPOUT), "north": (CORNER_KEEPOUT, half_x - CORNER_KEEPOUT)}
    used = {}
    for prefix, (edge, members) in groups.items():
        start = lower[prefix]
        if start < limits[edge][0] or start + span(prefix) > limits[edge][1]:
            sys.exit(f"top_pins: {prefix} does not fit on the {edge} edge")
        horizontal = edge in ("north", "south")
        layer = settings["pin_layer_horizontal_edges" if horizontal else "pin_layer_vertical_edges"]
        positions = [on_track(start + index * step) for index in range(len(members))]
        if not horizontal:
            positions.reverse()
        for position in positions:
            if position in used.setdefault(edge, set()):
                sys.exit(f"top_pins: {prefix} overlaps another group on the {edge} edge")
            used[edge].add(position)
        commands.append(f"# {prefix} on the {edge} edge")
        for name, position in zip(members, positions):
            x, y = {"north": (position, height), "south": (position, 0.0),
                    "west": (0.0, position), "east": (width, position)}[edge]
            commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                            "-force_to_die_boundary")
        commands.append("")
    Path(args.out).write_text("\n".join(commands))


if __name__ == "__main__":
    main()
