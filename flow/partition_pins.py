#!/usr/bin/env python3
"""Writes the place_pin commands of the partition, each port group on its own edge."""

import argparse
import re
import sys
from pathlib import Path

from lefdef import read_netlist, read_settings, tcl_words

TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
CORNER_KEEPOUT = 3.0


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def spread(count, begin, end, layer, least_tracks):
    """Track positions for count pins, centred between begin and end."""
    offset, pitch = TRACK[layer]
    tracks = max(least_tracks, min(2 * least_tracks, int((end - begin) / (count * pitch))))
    span = (count - 1) * tracks * pitch
    if span > end - begin:
        return None
    first = round(((begin + end - span) / 2 - offset) / pitch) * pitch + offset
    return [first + index * tracks * pitch for index in range(count)]


def edge_commands(edge, names, width, height, settings):
    horizontal = edge in ("north", "south")
    layer = settings["pin_layer_horizontal_edges" if horizontal else "pin_layer_vertical_edges"]
    least = int(settings["pin_pitch_tracks"])
    length = width if horizontal else height
    positions = spread(len(names), CORNER_KEEPOUT, length - CORNER_KEEPOUT, layer, least)
    if positions is None:
        sys.exit(f"partition_pins: {len(names)} pins do not fit on the {edge} edge")
    if not horizontal:
        positions.reverse()
    commands = []
    for name, position in zip(names, positions):
        x, y = {
            "north": (position, height), "south": (position, 0.0),
            "west": (0.0, position), "east": (width, position),
        }[edge]
        commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                        "-force_to_die_boundary")
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cpr_partition")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--size", required=True, help="size.tcl of the floorplan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die = [float(value) for value in read_settings(args.size)["die_area"].split()]
    width, height = die[2] - die[0], die[3] - die[1]
    ports, _ = read_netlist(args.netlist, args.top)

    edges = tcl_words(settings["pin_edges"])
    assigned = {name: [] for name, _ in ports}
    commands = []
    for edge, prefixes in zip(edges[0::2], edges[1::2]):
        names = []
        for prefix in prefixes.split():
            group = sorted((name for name, _ in ports if name.startswith(prefix)), key=natural_key)
            if not group:
                sys.exit(f"partition_pins: no port starts with {prefix}")
            names += group
        for name in names:
            assigned[name].append(edge)
        commands += [f"# {edge.capitalize()} edge"]
        commands += edge_commands(edge, names, width, height, settings)
        commands += [""]

    missing = [name for name, edges_of_port in assigned.items() if len(edges_of_port) != 1]
    if missing:
        sys.exit(f"partition_pins: ports without exactly one edge: {missing[:8]}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(commands))


if __name__ == "__main__":
    main()
