#!/usr/bin/env python3
"""Lower bound of each input pin's load in a partition timing view, from the net behind the pin."""

import argparse
import collections
import re
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15}


def read_spef_nets(path, ports):
    names = {}
    nets = {}
    farads = 1e-12
    ohms = 1.0
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            farads = float(value) * UNITS[unit]
        elif line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            ohms = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
        elif line.startswith("*NAME_MAP"):
            index += 1
            while index < len(lines) and re.match(r"^\*\d+ ", lines[index]):
                key, value = lines[index].split(None, 1)
                names[key] = value.strip()
                index += 1
            continue
        elif line.startswith("*D_NET"):
            body = []
            index += 1
            while not lines[index].startswith("*END"):
                body.append(lines[index].split())
                index += 1
            port = next((fields[1] for fields in body if fields[:1] == ["*P"]), None)
            port = names.get(port, port)
            if port in ports:
                nets[port] = (body, farads, ohms)
        index += 1
    return nets


def wire_capacitance(body, farads):
    section = None
    total = 0.0
    for fields in body:
        if fields and fields[0].startswith("*"):
            section = fields[0]
        elif fields and section == "*CAP":
            total += float(fields[-1]) * farads
    return total


def pi_model(body, farads, ohms, port, pin_load):
    """Near capacitance, resistance and far capacitance seen at the port (F, ohm, F)."""
    section = None
    capacitance = collections.defaultdict(float)
    capacitors = []
    resistors = []
    sinks = []
    for fields in body:
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            continue
        if section == "*CONN" and fields[0] == "*I":
            sinks.append(fields[1])
        elif section == "*CAP":
            capacitors.append((fields[1:-1], float(fields[-1]) * farads))
        elif section == "*RES":
            resistors.append((fields[1], fields[2], float(fields[3]) * ohms))
    neighbours = collections.defaultdict(list)
    for first, second, value in resistors:
        neighbours[first].append((second, value))
        neighbours[second].append((first, value))
    parent = {port: (None, 0.0)}
    order = [port]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)

    # A coupling capacitance counts as grounded, at whichever of its nodes is on this net.
    for nodes, value in capacitors:
        own = [node for node in nodes if node in parent]
        if not own:
            raise ValueError(f"net of {port} has capacitance on {nodes[0]}, which no resistor reaches from the pin")
        capacitance[own[0]] += value
    for sink in sinks:
        capacitance[sink] += pin_load / len(sinks)

    # Admittance moments from the leaves up (O'Brien and Savarino)
    moments = {node: [capacitance[node], 0.0, 0.0] for node in order}
    for node in reversed(order):
        above, value = parent[node]
        if above is None:
            continue
        first, second, third = moments[node]
        moments[above][0] += first
        moments[above][1] += second - value * first**2
        moments[above][2] += third - 2 * value * first * second + value**2 * first**3
    first, second, third = moments[port]
    if second == 0 or third == 0:
        return first, 0.0, 0.0
    far = second**2 / third
    return first - far, -(third**2) / second**3, far


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="view written by the timer")
    parser.add_argument("--spef", required=True, help="parasitics that the view was timed on")
    parser.add_argument("--out", required=True)
    parser.add_argument("--time-constant", type=float, default=1.0,
                        help="ps of resistance times far capacitance from which a pin's lower bound is set")
    parser.add_argument("--report", help="file for the table of pins")
    args = parser.parse_args()

    with open(args.lib) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r'\n(\s*)pin\("([^"]+)"\) \{', text):
        end = text.find("\n" + match.group(1) + "}", match.end())
        block = text[match.end():end]
        if "direction : input;" in block and "clock : true;" not in block:
            pins[match.group(2)] = (match.end(), end)
    if not pins:
        print(f"view_pin_loads: FAIL: no data input pin in {args.lib}")
        return 1
    nets = read_spef_nets(args.spef, set(pins))

    # A driver sees the far capacitance only through the net's resistance, so no driver loads
    # the pin with less than its near capacitance. That is the bound for the early (hold)
    # delays, and the total stays the late one. Where the far part charges in under a
    # picosecond, every driver's edge sees the net whole, and the range is left as written.
    lines = [f"{'pin':24} {'total fF':>9} {'near fF':>8} {'ohm':>7} {'far fF':>8}"]
    edits = []
    for pin, (start, end) in sorted(pins.items(), key=lambda item: item[1][0]):
        if pin not in nets:
            # A port that drives nothing has no net in the parasitics and no load in the model.
            if re.findall(r"capacitance_range \(([\d.]+), ([\d.]+)\)", text[start:end]) == [("0.000000", "0.000000")] * 2:
                continue
            print(f"view_pin_loads: FAIL: no parasitics for pin {pin} in {args.spef}")
            return 1
        body, farads, ohms = nets[pin]
        wire = wire_capacitance(body, farads)
        block = text[start:end]
        for edge in ("rise", "fall"):
            found = re.search(rf"{edge}_capacitance_range \(([\d.]+), ([\d.]+)\)", block)
            if not found:
                print(f"view_pin_loads: FAIL: pin {pin} has no {edge} capacitance range")
                return 1
            low, high = float(found.group(1)), float(found.group(2))
            try:
                near, resistance, far = pi_model(body, farads, ohms, pin, max(high * 1e-15 - wire, 0.0))
            except ValueError as error:
                print(f"view_pin_loads: FAIL: {error}")
                return 1
            if resistance * far < args.time_constant * 1e-12:
                continue
            edits.append((start + found.start(1), start + found.end(1), f"{min(low, near * 1e15):.6f}"))
            if edge == "rise":
                lines.append(f"{pin:24} {high:9.2f} {near * 1e15:8.2f} {resistance:7.0f} {far * 1e15:8.2f}")

    for begin, finish, value in sorted(edits, reverse=True):
        text = text[:begin] + value + text[finish:]
    with open(args.out, "w") as handle:
        handle.write(text)
    table = "\n".join(lines)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(table + "\n")
    print(table)
    print(f"view_pin_loads: done, {len(pins)} input pins, {len(lines) - 1} bounded by their near capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
