"""Functional ECO of the routed top, defined by registers: which cells go, which come, and how they join.

The routed netlist is not the synthesized one, so the change is found by register. The
registers whose next state differs between the released and the patched synthesis, and the new
ones, are the endpoints. Their input logic in the routed netlist is traced back to registers,
ports and block pins, and the cells that feed nothing else are removed. Their input logic in the
patched synthesis is copied in under new names and joined to the same registers, ports and block
pins of the routed netlist.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from netlist import read_module  # noqa: E402

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


def fail(message):
    sys.exit(f"eco_plan: {message}")


def base(name):
    return re.sub(r"\$_[A-Z0-9_]+_(_\d+)?$", "", name)


# Output pins of every cell of the libraries, and which cells are sequential
def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return length


def read_libraries(paths):
    outputs = {}
    sequential = set()
    for path in paths:
        text = Path(path).read_text()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            end = text.find("\n  cell", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            pins = re.findall(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", body)
            bus_pins = re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)", body)
            outputs[name] = {pin for pin, direction in pins + bus_pins if direction == "output"}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(name)
    return outputs, sequential


class Design:
    def __init__(self, module, outputs, sequential):
        self.module = module
        self.instances = module.instances
        self.sequential = sequential
        self.drivers = {}
        self.loads = {}
        for instance, (master, pins) in list(self.instances.items()):
            if not pins:
                del self.instances[instance]
                continue
            if master not in outputs:
                fail(f"{module.name}: no library gives the cell {master} of {instance}")
            for pin, net in pins.items():
                if pin in outputs[master] or any(pin.startswith(f"{bus}[") for bus in outputs[master]):
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.inputs = {name for name, (direction, _) in module.ports.items() if direction == "input"}
        self.input_bits = set()
        for name, (direction, width) in module.ports.items():
            if direction == "input":
                if width is None:
                    self.input_bits.add(name)
                else:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.input_bits.add(f"{name}[{bit}]")

    def is_leaf_cell(self, instance):
        master = self.instances[instance][0]
        return master in self.sequential or master.startswith(("fake", "cpr_"))

    def registers(self):
        return {base(name): name for name, (master, _) in self.instances.items()
                if master in self.sequential and not master.startswith("ICG")}

    # Combinational cells behind a net, back to registers, blocks, ports and tie cells' outputs
    def cone(self, nets):
        cells = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                if net not in self.input_bits:
                    fail(f"{self.module.name}: net {net} has no driver and is no input port")
                continue
            instance = driver[0]
            if self.is_leaf_cell(instance) or instance in cells:
                continue
            cells.append(instance)
            master, pins = self.instances[instance]
            stack += [net for pin, net in pins.items() if (instance, pin) in self.loads.get(net, [])]
        return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--difference", required=True, help="report of the register comparison")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="cpr_top")
    parser.add_argument("--tcl", required=True, help="edits for the layout stage")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    outputs, sequential = read_libraries(args.liberty)
    routed = Design(read_module(args.routed, args.top), outputs, sequential)
    released = Design(read_module(args.released, args.top), outputs, sequential)
    patched = Design(read_module(args.patched, args.top), outputs, sequential)

    # Changed registers from the comparison, new and dropped ones from the names
    report = json.loads(Path(args.difference).read_text())
    if report.get("verdict") not in ("NOT-EQUIVALENT", "EQUIVALENT"):
        fail(f"{args.difference}: the comparison ended {report.get('verdict')}")
    diagnosis = report.get("diagnosis") or {}
    if report["verdict"] == "NOT-EQUIVALENT":
        if diagnosis.get("undecided") or report["comparison"].get("differences_truncated"):
            fail(f"{args.difference}: the list of differing points is incomplete")
        failing = diagnosis.get("failing", [])
        if len(failing) != diagnosis.get("failing_found"):
            fail(f"{args.difference}: {diagnosis.get('failing_found')} differing points found, {len(failing)} listed")
    else:
        failing = []

    released_registers = released.registers()
    patched_registers = patched.registers()
    routed_registers = routed.registers()
    changed = []
    for point in failing:
        name = point["candidate"]
        if not name.endswith(":data"):
            fail(f"differing point {name} is not a register's data input; the plan handles registers only")
        key = base(name[:-len(":data")])
        if key not in patched_registers or key not in routed_registers:
            fail(f"changed register {key} is not in both the patched and the routed netlist")
        changed.append(key)
    new = sorted(set(patched_registers) - set(released_registers))
    dropped = sorted(set(released_registers) - set(patched_registers))
    if dropped:
        fail(f"registers dropped by the patch: {dropped}; the plan adds and changes registers only")
    if not changed and not new:
        fail("the patch changes no register")

    # Cells of the routed netlist that feed only the changed registers' data inputs
    endpoints = {(routed_registers[key], "D") for key in changed}
    removed = set(routed.cone([routed.instances[instance][1]["D"] for instance, _ in endpoints]))
    while True:
        kept = {cell for cell in removed
                for pin, net in routed.instances[cell][1].items() if routed.drivers.get(net) == (cell, pin)
                for load in routed.loads.get(net, []) if load[0] not in removed and load not in endpoints}
        if not kept:
            break
        removed -= kept

    # The patched input logic of changed and new registers, under new names
    patched_endpoints = [patched_registers[key] for key in changed + new]
    copied = patched.cone([patched.instances[instance][1]["D"] for instance in patched_endpoints])
    cell_names = {cell: f"eco_cell_{index}" for index, cell in enumerate(sorted(copied))}
    net_names = {}
    new_nets = []

    def routed_net(net):
        """The routed netlist's net for a net of the patched one outside the copied logic."""
        driver = patched.drivers.get(net)
        if driver is None:
            if net not in routed.input_bits:
                fail(f"input {net} of the patched logic is no port of the routed netlist")
            # Ports are buffered at the pins: take the buffer's output where it is the only load.
            loads = routed.loads.get(net, [])
            if len(loads) == 1 and routed.instances[loads[0][0]][0].startswith(("BUF", "HB")):
                buffer_pins = routed.instances[loads[0][0]][1]
                return next(out for pin, out in buffer_pins.items() if routed.drivers.get(out) == (loads[0][0], pin))
            return net
        instance, pin = driver
        if instance in cell_names:
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
                new_nets.append(net_names[net])
            return net_names[net]
        key = base(instance)
        if patched.instances[instance][0] in sequential:
            if key in new:
                if net not in net_names:
                    net_names[net] = f"eco_net_{len(net_names)}"
                    new_nets.append(net_names[net])
                return net_names[net]
            if key not in routed_registers:
                fail(f"register {key} feeds the patch but is not in the routed netlist")
            routed_pins = routed.instances[routed_registers[key]][1]
            if pin not in routed_pins:
                fail(f"register {key} has no pin {pin} in the routed netlist")
            return routed_pins[pin]
        if instance not in routed.instances or pin not in routed.instances[instance][1]:
            fail(f"block pin {instance}/{pin} of the patched logic is not in the routed netlist")
        return routed.instances[instance][1][pin]

    cells = []
    connections = []
    for cell in sorted(copied):
        master, pins = patched.instances[cell]
        cells.append((cell_names[cell], master))
        for pin, net in sorted(pins.items()):
            connections.append((cell_names[cell], pin, routed_net(net)))

    # New registers become scan flops on the leaf net and scan enable of a register of the same
    # clock. Each is stitched into that register's chain right behind it.
    flops = []
    for key in new:
        instance = patched_registers[key]
        master, pins = patched.instances[instance]
        clock_loads = [load for load, _ in patched.loads.get(pins["CLK"], []) if base(load) in routed_registers
                       and patched.instances[load][0] in sequential]
        if not clock_loads:
            fail(f"no released register shares the clock of new register {key}")
        buddy_key = min((base(load) for load in clock_loads), key=lambda name: (-common_prefix(name, key), name))
        buddy = routed_registers[buddy_key]
        buddy_pins = routed.instances[buddy][1]
        flops.append((instance, SCAN_FLOP, buddy, key))
        connections.append((instance, "CLK", buddy_pins["CLK"]))
        connections.append((instance, "SE", buddy_pins["SE"]))
        connections.append((instance, "D", routed_net(pins["D"])))
        connections.append((instance, "QN", routed_net(pins["QN"])))

    # Chains: behind each buddy the new flops in turn, and the buddy's successor behind the last
    disconnections = []
    chains = {}
    for instance, _, buddy, _ in flops:
        chains.setdefault(buddy, []).append(instance)
    for buddy, members in chains.items():
        scan_net = routed.instances[buddy][1]["QN"]
        successors = [(load, pin) for load, pin in routed.loads.get(scan_net, []) if pin == "SI"]
        if len(successors) != 1:
            fail(f"register {buddy} drives {len(successors)} scan inputs, not one")
        previous = scan_net
        for member in members:
            connections.append((member, "SI", previous))
            previous = next(net for cell, pin, net in connections if cell == member and pin == "QN")
        disconnections.append(successors[0])
        connections.append((*successors[0], previous))

    # The changed registers take their new input logic
    for key in changed:
        instance = routed_registers[key]
        disconnections.append((instance, "D"))
        connections.append((instance, "D", routed_net(patched.instances[patched_registers[key]][1]["D"])))

    removed_nets = sorted({net for cell in removed for pin, net in routed.instances[cell][1].items()
                           if routed.drivers.get(net) == (cell, pin)})
    touched = set(new_nets) | {net for _, _, net in connections} | {
        net for cell in removed for net in routed.instances[cell][1].values()}
    touched -= set(removed_nets)

    def tcl_list(items):
        return " \\\n    ".join("{" + " ".join(f"{{{word}}}" for word in item) + "}" for item in items)

    lines = [
        "# Written by flow/eco/eco_plan.py: edits of the functional ECO",
        "set eco_removed {\n    " + " \\\n    ".join(f"{{{cell}}}" for cell in sorted(removed)) + "\n}",
        "set eco_removed_nets {\n    " + " \\\n    ".join(f"{{{net}}}" for net in removed_nets) + "\n}",
        "set eco_cells {\n    " + tcl_list(cells + [(instance, master) for instance, master, _, _ in flops]) + "\n}",
        "set eco_flops {\n    " + tcl_list([(instance, buddy) for instance, _, buddy, _ in flops]) + "\n}",
        "set eco_nets {\n    " + " \\\n    ".join(f"{{{net}}}" for net in new_nets) + "\n}",
        "set eco_disconnect {\n    " + tcl_list(disconnections) + "\n}",
        "set eco_connect {\n    " + tcl_list(connections) + "\n}",
    ]
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    summary = {
        "changed_registers": sorted(changed),
        "new_registers": new,
        "cells_removed": len(removed),
        "cells_added_logic": len(cells),
        "cells_added_flops": len(flops),
        "nets_touched": len(touched),
        "removed": sorted(removed),
        "chains": {buddy: members for buddy, members in chains.items()},
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"eco_plan: {len(changed)} changed and {len(new)} new registers; {len(removed)} cells removed, "
          f"{len(cells)} logic cells and {len(flops)} flops added, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
