#!/usr/bin/env python3
"""Copy of the edited netlist in which one input of a mapped gate reads the wrong net."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--map", required=True, help="map.json of the change")
    parser.add_argument("--function", required=True, help="the mapped gate, by the signal it drives")
    parser.add_argument("--pin", required=True, help="the input that is moved")
    parser.add_argument("--onto", required=True, help="the input whose net it takes")
    args = parser.parse_args()

    functions = {entry["function"]: entry for entry in json.loads(Path(args.map).read_text())["functions"]}
    if args.function not in functions:
        sys.exit(f"spoil_netlist: no function {args.function} in {args.map}")
    cell = functions[args.function]["spare"]

    text = Path(args.netlist).read_text()
    instance = re.search(rf"^\s*\w+\s+{re.escape(cell)}\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        sys.exit(f"spoil_netlist: no cell {cell} in {args.netlist}")
    body = instance.group(1)
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    if args.pin not in pins or args.onto not in pins:
        sys.exit(f"spoil_netlist: {cell} has no net on {args.pin} or {args.onto}")
    spoiled = re.sub(rf"\.{args.pin}\([^()]*\)", f".{args.pin}({pins[args.onto]})", body)
    Path(args.output).write_text(text[:instance.start(1)] + spoiled + text[instance.end(1):])
    print(f"spoil_netlist: {cell}/{args.pin} moved from {pins[args.pin].strip()} to {pins[args.onto].strip()}")


if __name__ == "__main__":
    main()
