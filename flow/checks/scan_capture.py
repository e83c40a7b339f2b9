#!/usr/bin/env python3
"""Scan capture through every clock gate of a placed or routed netlist, in the simulator."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from lefdef import read_settings  # noqa: E402
from netlist import port_bits, read_module, read_modules  # noqa: E402
from scan_shift import CLOCK_GATE, INVERTING, PASS_THROUGH, chain_plan, connection_bits, next_stage, simulate  # noqa: E402

CONSTANT = re.compile(r"^\d*'[bh]([01])$")
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")
BUS_BIT = re.compile(r"^([A-Za-z_]\w*)\[(\d+)\]$")
PRIMITIVE = re.compile(r"^\s*(and|or|not|buf|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;", re.M)

# A level whose clock gates still take their test enable from test_mode gets it with scan_en,
# high in shift and low in capture, so that the enables decide in the capture cycle.
TEST_ENABLES = ("test_mode",)

# Share of ones in the random loads, taken in turn. Skewed loads reach enables that need many
# ones or many zeros at once.
DENSITIES = (0.5, 0.1, 0.9, 0.25, 0.75, 0.5, 0.02, 0.98)


def chain_flops(module, loads, chain, scan_in_port, scan_out_port):
    """Flops of one chain from scan input to scan output, each with the parity of the inversions
    from the scan input port to its QN, and the parity of the whole chain."""
    net = f"{scan_in_port}[{chain}]"
    flops = []
    parity = 0
    while True:
        ends = next_stage(module, loads, {}, net, scan_out_port)
        if len(ends) != 1:
            raise ValueError(f"chain {chain} does not trace after {len(flops)} flops")
        kind, name, inversions = ends[0]
        parity ^= inversions % 2
        if kind == "port":
            if name != f"{scan_out_port}[{chain}]":
                raise ValueError(f"chain {chain} ends on {name}")
            return flops, parity
        if any(name == flop for flop, _ in flops):
            raise ValueError(f"chain {chain} loops at {name}")
        parity ^= 1
        flops.append((name, parity))
        net = module.instances[name][1].get("QN")


def clock_path(module, drivers, net):
    """Clock gates between a clock pin and its root, nearest first."""
    gates = []
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return gates
        instance, input_net = driver
        if CLOCK_GATE.match(module.instances[instance][0]):
            gates.append(instance)
        net = input_net
    raise ValueError(f"clock net {net} runs through more than 64 cells")


def reference(module, net):
    """A net of the level as the testbench names it through the instance dut, or its constant."""
    constant = CONSTANT.match(net)
    if constant:
        return f"1'b{constant.group(1)}"
    if PLAIN.match(net):
        return f"dut.{net}"
    bus = BUS_BIT.match(net)
    if bus and bus.group(1) in module.ports:
        return f"dut.{net}"
    return f"dut.\\{net} "


def registered_outputs(block):
    """Output ports of a block whose every bit comes from a flop through buffers and inverters."""
    drivers = {}
    for instance, (master, pins) in block.instances.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (master, pins)
    registered = []
    for name, (direction, _) in block.ports.items():
        if direction != "output":
            continue
        flops = 0
        for bit in port_bits(block, name):
            net = bit
            for _ in range(16):
                master, pins = drivers.get(net, ("", {}))
                if master.startswith("SDFH"):
                    flops += 1
                    break
                if not (PASS_THROUGH.match(master) or INVERTING.match(master)):
                    break
                net = pins.get("A")
        if flops == len(port_bits(block, name)):
            registered.append(name)
    return registered


def capture_stub(block, registered):
    """A hardened block reduced to its ports. Its registered outputs are left to the bench, which
    loads them as the block's own chains would."""
    lines = [f"module {block.name} ("]
    lines.append(",\n".join(f"    {name}" for name in block.ports))
    lines.append(");")
    for name, (direction, width) in block.ports.items():
        span = f" [{width[0]}:{width[1]}]" if width else ""
        if direction == "output":
            lines.append(f"    output logic{span} {name};")
            if name not in registered:
                lines.append(f"    assign {name} = '0;")
        else:
            lines.append(f"    {direction}{span} {name};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_functions(paths):
    """Output pins and primitive gates of every combinational cell model. A model that declares a
    reg holds state and is left out."""
    functions = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\([^)]*\)\s*;(.*?)\bendmodule", text, re.S):
            if re.search(r"^\s*reg\b", body, re.M):
                continue
            gates = [(kind, [word.strip() for word in pins.split(",")]) for kind, pins in PRIMITIVE.findall(body)]
            if gates:
                outputs = [word.strip() for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                           for word in line.split(",")]
                functions[name] = (outputs, gates)
    return functions


def model_outputs(paths):
    """Output buses of the memory models, by module."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for name, header in re.findall(r"\bmodule\s+(\w+)\s*(\(.*?\))\s*;", text, re.S):
            ports = {}
            for high, low, port in re.findall(r"output\s+(?:reg\s+|logic\s+|wire\s+|bit\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
                ports[port] = (int(high), int(low)) if high else None
            outputs[name] = ports
    return outputs


def constant_term(text):
    constant = CONSTANT.match(text)
    return ("true" if constant.group(1) == "1" else "false") if constant else None


class Logic:
    """The capture cycle's combinational logic as SMT-LIB terms over the loaded flops, the driven
    inputs and the block outputs. Memory outputs and undriven nets stay free."""

    def __init__(self, module, functions, memories, blocks, registered, controls, fixed, resets):
        self.module = module
        self.resets = resets
        self.functions = functions
        self.controls = controls
        self.fixed = fixed
        self.drivers = {}
        for instance, (master, pins) in module.instances.items():
            if master.startswith("SDFH"):
                if "QN" in pins:
                    self.drivers[pins["QN"]] = ("flop", instance)
                continue
            kit = functions.get(re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_R", master))
            if kit:
                for pin in kit[0]:
                    if pin in pins:
                        self.drivers[pins[pin]] = ("cell", instance)
                continue
            outputs = memories.get(master) or {name: width for name, (direction, width)
                                               in getattr(blocks.get(master), "ports", {}).items()
                                               if direction == "output"}
            for port, width in outputs.items():
                if port not in pins:
                    continue
                bits = range(width[0], width[1] - 1, -1) if width else [None]
                for bit, net in zip(bits, connection_bits(pins[port], width)):
                    label = f"{instance}.{port}" + (f"[{bit}]" if bit is not None else "")
                    driven = master in blocks and port in registered.get(master, [])
                    kind = "block" if driven else ("zero" if master in blocks else "free")
                    self.drivers[net] = (kind, label)
        self.names = {}
        self.leaves = {}
        self.lines = []
        self.done = set()

    def name(self, net):
        if net not in self.names:
            self.names[net] = f"n{len(self.names)}"
            self.lines.append(f"(declare-const {self.names[net]} Bool)")
        return self.names[net]

    def term(self, net):
        """The net's term, with the cells of its cone asserted once."""
        if constant_term(net):
            return constant_term(net)
        pending = [net]
        while pending:
            current = pending.pop()
            if current in self.done or constant_term(current):
                continue
            self.done.add(current)
            symbol = self.name(current)
            kind, owner = self.drivers.get(current, (None, None))
            if kind == "flop":
                self.leaves[symbol] = ("flop", owner)
            elif kind == "block":
                self.leaves[symbol] = ("input", owner)
            elif kind == "zero":
                self.lines.append(f"(assert (not {symbol}))")
            elif kind == "cell":
                master, pins = self.module.instances[owner]
                outputs, gates = self.functions[re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_R", master)]
                local = {}
                for pin in outputs:
                    if pin in pins:
                        local[pin] = self.name(pins[pin])
                for kind_of, words in gates:
                    for word in words[1:]:
                        if word in pins and constant_term(pins[word]):
                            local[word] = constant_term(pins[word])
                        elif word in pins:
                            local[word] = self.name(pins[word])
                            pending.append(pins[word])
                        elif constant_term(word):
                            local[word] = constant_term(word)
                        elif word not in local:
                            local[word] = f"w{len(self.lines)}_{word}"
                            self.lines.append(f"(declare-const {local[word]} Bool)")
                    target = words[0]
                    if target not in local:
                        local[target] = f"w{len(self.lines)}_{target}"
                        self.lines.append(f"(declare-const {local[target]} Bool)")
                    inputs = " ".join(local[word] for word in words[1:])
                    body = {"and": f"(and {inputs})", "or": f"(or {inputs})", "not": f"(not {inputs})",
                            "buf": inputs, "nand": f"(not (and {inputs}))", "nor": f"(not (or {inputs}))",
                            "xor": f"(xor {inputs})", "xnor": f"(not (xor {inputs}))"}[kind_of]
                    if len(words) == 2 and kind_of in ("and", "or"):
                        body = inputs
                    self.lines.append(f"(assert (= {local[target]} {body}))")
            elif current in self.resets:
                if "released" not in self.leaves:
                    self.lines.append("(declare-const released Bool)")
                    self.leaves["released"] = ("reset", "released")
                self.lines.append(f"(assert (= {symbol} released))")
            elif current in self.fixed:
                self.lines.append(f"(assert (= {symbol} {self.fixed[current]}))")
            elif current in self.controls:
                self.leaves[symbol] = ("input", current)
        return self.names[net]


def solve(logic, goal, work, label, timeout):
    """A load and input values that meet GOAL, or None with the solver's answer."""
    script = work / f"{label}.smt2"
    leaves = sorted(logic.leaves)
    script.write_text("\n".join(logic.lines + [f"(assert {goal})", "(check-sat)"]
                                + ([f"(get-value ({' '.join(leaves)}))"] if leaves else [])) + "\n")
    ran = subprocess.run(["z3", "-smt2", f"-T:{timeout}", str(script)], capture_output=True, text=True)
    answer = ran.stdout.split("\n", 1)[0].strip()
    if answer != "sat":
        return None, answer or f"exit {ran.returncode}"
    values = dict(re.findall(r"\((n\d+) (true|false)\)", ran.stdout))
    return {logic.leaves[symbol]: int(values[symbol] == "true") for symbol in leaves if symbol in values}, "sat"


def bench(module, ports, resets, chains, shift, most, clocks, enables, data, held, drives):
    lines = ["`timescale 1ns/1ps", "module scan_capture_tb;"]
    lines.append(f"    localparam int CHAINS = {len(chains)};")
    lines.append(f"    localparam int SHIFT = {shift};")
    lines.append(f"    localparam int MOST = {most};")
    lines.append(f"    localparam int DRIVES = {1 + sum(len(bits) for _, bits in drives)};")
    lines.append(f"    localparam int PORT [CHAINS] = '{{{', '.join(str(chain) for chain, _ in chains)}}};")
    lines.append(f"    localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for _, length in chains)}}};")
    lines.append("    logic [CHAINS-1:0] load [MOST*SHIFT];")
    lines.append("    logic [DRIVES-1:0] drive [MOST];")
    lines.append("")

    # Ports
    lines.append("    logic clock = 1'b0;")
    lines.append(f"    logic {ports['enable']} = 1'b1;")
    for name, (direction, width) in module.ports.items():
        span = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            lines.append(f"    wire {span}{name};")
        elif name in clocks:
            lines.append(f"    wire {name};")
            lines.append(f"    assign {name} = clock;")
        elif name in TEST_ENABLES:
            lines.append(f"    wire {name};")
            lines.append(f"    assign {name} = {ports['enable']};")
        elif name in resets:
            lines.append(f"    logic {name} = 1'b1;")
        elif name != ports["enable"]:
            lines.append(f"    logic {span}{name} = '0;")
    lines.append(f"    {module.name} dut (.*);")
    lines.append("")

    # Nets sampled before the capture edge
    lines.append(f"    wire [{len(enables) - 1}:0] enables;")
    lines.append(f"    wire [{len(data) - 1}:0] data;")
    lines.append(f"    wire [{len(held) - 1}:0] held;")
    for name, values in (("enables", enables), ("data", data), ("held", held)):
        for index, value in enumerate(values):
            lines.append(f"    assign {name}[{index}] = {value};")
    lines.append("")

    # Shift, capture and unload
    lines += [
        "    logic [SHIFT-1:0] unloaded [CHAINS];",
        "    string load_file;",
        "    string drive_file;",
        "    int patterns;",
        "    initial begin",
        "        if (!$value$plusargs(\"load=%s\", load_file) || !$value$plusargs(\"drive=%s\", drive_file)",
        "                || !$value$plusargs(\"patterns=%d\", patterns) || patterns > MOST) begin",
        "            $display(\"needs +load, +drive and +patterns up to %0d\", MOST);",
        "            $fatal;",
        "        end",
        "        $readmemb(load_file, load, 0, patterns * SHIFT - 1);",
        "        $readmemb(drive_file, drive, 0, patterns - 1);",
        "        for (int pattern = 0; pattern <= patterns; pattern++) begin",
        f"            {ports['enable']} = 1'b1;",
        "            for (int cycle = 0; cycle < SHIFT; cycle++) begin",
        "                for (int chain = 0; chain < CHAINS; chain++)",
        f"                    {ports['in']}[PORT[chain]] = pattern < patterns ? load[pattern * SHIFT + cycle][chain] : 1'b0;",
        "                #4;",
        "                for (int chain = 0; chain < CHAINS; chain++)",
        f"                    unloaded[chain][cycle] = {ports['out']}[PORT[chain]];",
        "                #1 clock = 1'b1;",
        "                #5 clock = 1'b0;",
        "            end",
        "            if (pattern > 0)",
        "                for (int chain = 0; chain < CHAINS; chain++)",
        "                    $display(\"unload %0d %0d %b\", pattern - 1, PORT[chain], unloaded[chain]);",
        "            if (pattern == patterns)",
        "                break;",
        f"            {ports['enable']} = 1'b0;",
    ]
    for name in resets:
        lines.append(f"            {name} = !drive[pattern][0];")
    low = 1
    for name, bits in drives:
        lines.append(f"            {name} = drive[pattern][{low + len(bits) - 1}:{low}];")
        low += len(bits)
    lines += [
        "            #4 $display(\"capture %0d %b %b %b\", pattern, enables, data, held);",
        "            #1 clock = 1'b1;",
        "            #5 clock = 1'b0;",
    ]
    lines += [f"            {name} = 1'b1;" for name in resets]
    lines += [
        "        end",
        "        $display(\"done\");",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings, which plan its own chains")
    parser.add_argument("--resets", nargs="+", required=True, help="active-low reset inputs, released in shift")
    parser.add_argument("--block", action="append", default=[],
                        help="stitched netlist of a hardened block, simulated as a stub")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=96, help="random loads before the solver's")
    parser.add_argument("--solver-timeout", type=int, default=120, help="seconds for each solver query")
    parser.add_argument("--simulator", required=True,
                        help="simulator command line, with {files} for the file list and {top} for the bench")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    plan = chain_plan(settings)
    ports = {"in": settings["scan_in_port"], "out": settings["scan_out_port"], "enable": settings["scan_enable_port"]}
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    module = read_module(args.netlist, args.top)
    blocks = {}
    for path in args.block:
        blocks.update(read_modules(path))
    for name in args.resets + [ports["enable"]]:
        if module.ports.get(name, ("", None)) != ("input", None):
            print(f"scan_capture {args.top}: FAIL: {name} is not a one-bit input")
            return 1

    # Own chains
    loads = module.loads()
    chains = {}
    for chain in range(len(plan)):
        try:
            chains[chain] = chain_flops(module, loads, chain, ports["in"], ports["out"])
        except ValueError as error:
            print(f"scan_capture {args.top}: FAIL: {error}")
            return 1
    position = {}
    for chain, (flops, parity) in chains.items():
        for index, (flop, flop_parity) in enumerate(flops):
            position[flop] = (chain, index, flop_parity, parity)
    outside = sorted(set(name for name, (master, _) in module.instances.items() if master.startswith("SDFH")) - set(position))
    if outside:
        print(f"scan_capture {args.top}: FAIL: {len(outside)} scan flops outside the planned chains, first {outside[0]}")
        return 1

    # Gates and the scan flops behind them
    drivers = {}
    for instance, (master, pins) in module.instances.items():
        if (PASS_THROUGH.match(master) or INVERTING.match(master)) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (instance, pins["A"])
        elif CLOCK_GATE.match(master) and "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = (instance, pins["CLK"])
    gates = sorted(name for name, (master, _) in module.instances.items() if CLOCK_GATE.match(master))
    if not gates:
        print(f"scan_capture {args.top}: FAIL: no clock gate in {args.netlist}")
        return 1
    behind = {}
    for flop in sorted(position):
        path = clock_path(module, drivers, module.instances[flop][1].get("CLK"))
        if path:
            behind[flop] = path
    flops = sorted(behind)

    # Values that the bench drives in capture: the level's data inputs and the blocks' registered
    # outputs, which come straight from the blocks' own chains
    clocks = sorted(set(plan))
    registered = {name: [port for port in registered_outputs(block) if port != ports["out"]]
                  for name, block in blocks.items()}
    drives = []
    for name, (direction, _) in module.ports.items():
        if direction == "input" and name not in clocks + args.resets + [ports["enable"], ports["in"], *TEST_ENABLES]:
            drives.append((name, port_bits(module, name)))
    for instance, (master, _) in sorted(module.instances.items()):
        if master in blocks:
            path = reference(module, instance)
            for port in registered[master]:
                bits = [bit.replace(port, f"{instance}.{port}", 1) for bit in port_bits(blocks[master], port)]
                drives.append((f"{path}.{port}", bits))
    drive_bits = [bit for _, bits in drives for bit in bits]

    generator = random.Random(args.seed)

    def random_pattern(density):
        return ({flop: int(generator.random() < density) for flop in position},
                {bit: generator.randint(0, 1) for bit in drive_bits}, int(generator.random() < 0.25))

    # Bench and stubs, built once for every round of loads
    most = args.patterns + 4 * len(gates)
    shift = max(len(flops_of) for flops_of, _ in chains.values())
    enables = [reference(module, module.instances[gate][1].get("ENA", "1'b0")) for gate in gates]
    data = [reference(module, module.instances[flop][1].get("D", "1'b0")) for flop in flops]
    held = [reference(module, module.instances[flop][1].get("QN", "1'b0")) for flop in flops]
    chain_list = [(chain, len(chains[chain][0])) for chain in sorted(chains)]
    (work / "scan_capture_tb.sv").write_text(
        bench(module, ports, args.resets, chain_list, shift, most, clocks, enables, data, held, drives))
    stubs = work / "blocks.v"
    stubs.write_text("".join(capture_stub(block, registered[name]) for name, block in blocks.items()))

    files = work / "files.f"
    files.write_text("\n".join([str(work / "scan_capture_tb.sv"), args.netlist, str(stubs), *args.cells, *args.models])
                     + "\n")

    def load_and_capture(label, patterns):
        """Loads, captures and unloads PATTERNS; the captures and unloads, or the reason for none."""
        words = []
        for value, _, _ in patterns:
            columns = []
            for chain in sorted(chains):
                column = [0] * shift
                for index, (flop, flop_parity) in enumerate(chains[chain][0]):
                    column[shift - 1 - index] = value[flop] ^ flop_parity
                columns.append(column)
            words += ["".join(str(columns[chain][cycle]) for chain in reversed(range(len(columns))))
                      for cycle in range(shift)]
        (work / f"{label}.load").write_text("\n".join(words) + "\n")
        (work / f"{label}.drive").write_text("".join(
            "".join(str(inputs[bit]) for bit in reversed(drive_bits)) + str(reset) + "\n"
            for _, inputs, reset in patterns))
        run_log = work / f"{label}.log"
        status, run_text = simulate(args.simulator, files, "scan_capture_tb",
                                    [f"+load={work / f'{label}.load'}", f"+drive={work / f'{label}.drive'}",
                                     f"+patterns={len(patterns)}"], run_log)
        captures = {int(pattern): (enable[::-1], datum[::-1], hold[::-1]) for pattern, enable, datum, hold
                    in re.findall(r"^capture (\d+) ([01xzXZ]+) ([01xzXZ]+) ([01xzXZ]+)$", run_text, re.M)}
        unloads = {(int(pattern), int(chain)): bits for pattern, chain, bits
                   in re.findall(r"^unload (\d+) (\d+) ([01xzXZ]+)$", run_text, re.M)}
        lines = len(patterns) * (1 + len(chains))
        widths = {len(text) for capture in captures.values() for text in capture[1:]} | {len(flops)}
        if (status != 0 or not re.search(r"^done$", run_text, re.M) or len(captures) + len(unloads) != lines
                or widths != {len(flops)}):
            print(run_text[-3000:])
            return None, f"the run gave {len(captures) + len(unloads)} of {lines} result lines, exit {status} " \
                         f"(log in {run_log})"

        # Every flop starts at X and the first load fills it, so an X that reaches a sampled or an
        # unloaded bit comes from the netlist or a model, and fails the run.
        unknown = sum(len(re.sub("[01]", "", text)) for capture in captures.values() for text in capture)
        unknown += sum(len(re.sub("[01]", "", bits)) for bits in unloads.values())
        if unknown:
            return None, f"{unknown} sampled or unloaded bits are X or Z (log in {run_log})"
        return (captures, unloads), None

    # Each unloaded bit against the gate's enable and the flop's D, both taken before the edge
    gate_index = {gate: index for index, gate in enumerate(gates)}
    decided = {gate: {0: 0, 1: 0} for gate in gates}
    tally = {"captured": 0, "loaded wrong": 0}
    mismatches = []

    def judge(patterns, results, first):
        captures, unloads = results
        for pattern, (value, _, _) in enumerate(patterns):
            enable_bits, data_bits, held_bits = captures[pattern]
            deciding = {gate: set() for gate in gates}
            for index, flop in enumerate(flops):
                chain, place, flop_parity, parity = position[flop]
                loaded = value[flop]
                if int(held_bits[index]) != loaded:
                    tally["loaded wrong"] += 1
                    continue
                path = behind[flop]
                open_gates = [int(enable_bits[gate_index[gate]]) for gate in path]
                would_take = 1 - int(data_bits[index])
                expected = would_take if all(open_gates) else loaded
                length = len(chains[chain][0])
                unloaded = int(unloads[(pattern, chain)][shift - 1 - (length - 1 - place)]) ^ parity ^ flop_parity
                tally["captured"] += 1
                if unloaded != expected:
                    mismatches.append(f"pattern {first + pattern}: {flop} unloaded {unloaded}, expected {expected} "
                                      f"(enables {'/'.join(map(str, open_gates))}, D {data_bits[index]}, "
                                      f"loaded {loaded})")
                # The nearest gate decides when every gate above it is open, and it is seen only
                # where the flop would change.
                if would_take != loaded and all(open_gates[1:]):
                    deciding[path[0]].add(open_gates[0])
            for gate, seen in deciding.items():
                for way in seen:
                    decided[gate][way] += 1

    # Random loads first
    patterns = [random_pattern(DENSITIES[pattern % len(DENSITIES)]) for pattern in range(args.patterns)]
    results, problem = load_and_capture("random", patterns)
    if problem:
        print(f"scan_capture {args.top}: FAIL: {problem}")
        return 1
    judge(patterns, results, 0)
    total = len(patterns)

    # Then a solved load for each way that no random load showed. The enable and the D of the
    # gate's flops are written as logic over the loaded flops and the driven inputs, and the
    # solution goes through the same simulation and comparison as the random loads.
    answers = {}
    targeted = []
    missing = [(gate, way) for gate in gates for way in (1, 0) if not decided[gate][way]]
    if missing:
        functions = cell_functions(args.cells)
        memories = model_outputs(args.models)
        fixed = {name: "false" for name in [ports["enable"], *TEST_ENABLES, *clocks] if name in module.ports}
        controls = set(drive_bits)
        for gate, way in missing:
            logic = Logic(module, functions, memories, blocks, registered, controls, fixed, set(args.resets))
            enable = logic.term(module.instances[gate][1].get("ENA", "1'b0"))
            changes = []
            for flop in flops:
                if behind[flop][0] != gate:
                    continue
                outer = [logic.term(module.instances[outer_gate][1].get("ENA", "1'b0")) for outer_gate in behind[flop][1:]]
                datum = logic.term(module.instances[flop][1].get("D", "1'b0"))
                held_term = logic.term(module.instances[flop][1]["QN"])
                changes.append(f"(and (= {datum} {held_term}) {' '.join(outer)} true)")
            goal = f"(and (= {enable} {'true' if way else 'false'}) (or false {' '.join(changes)}))"
            label = f"solve_{gates.index(gate)}_{way}"
            solution, answer = solve(logic, goal, work, label, args.solver_timeout)
            answers[(gate, way)] = answer
            if solution is None:
                continue
            for copy in range(2):
                value, inputs, reset = random_pattern(0.5)
                for (kind, name), bit in solution.items():
                    if kind == "flop":
                        value[name] = bit
                    elif kind == "reset":
                        reset = 1 - bit
                    else:
                        inputs[name] = bit
                targeted.append((value, inputs, reset))
    if targeted:
        results, problem = load_and_capture("solved", targeted)
        if problem:
            print(f"scan_capture {args.top}: FAIL: {problem}")
            return 1
        judge(targeted, results, total)
        total += len(targeted)

    # Gate table
    flops_behind = {gate: sum(1 for flop in flops if behind[flop][0] == gate) for gate in gates}
    print(f"{'enable 1':>8}  {'enable 0':>8}  {'flops':>5}  gate")
    for gate in gates:
        print(f"{decided[gate][1]:>8}  {decided[gate][0]:>8}  {flops_behind[gate]:>5}  {gate} "
              f"({module.instances[gate][0]}, ENA {module.instances[gate][1].get('ENA')})")
    unseen = {0: [], 1: []}
    for gate in gates:
        for way in (1, 0):
            if not decided[gate][way]:
                unseen[way].append(gate)
                solver = {"unsat": "no load exists", "sat": "the solved load missed in simulation"}.get(
                    answers.get((gate, way)), f"solver: {answers.get((gate, way))}")
                print(f"gate {gate}: not exercised with enable {way} ({solver})")
    for line in mismatches[:20]:
        print(f"mismatch: {line}")
    if tally["loaded wrong"]:
        print(f"load: {tally['loaded wrong']} flop values before the capture differ from the load")

    exercised = len(gates) - len(set(unseen[0] + unseen[1]))
    passed = exercised == len(gates) and not mismatches and not tally["loaded wrong"] and tally["captured"]
    print(f"scan_capture {args.top}: {'PASS' if passed else 'FAIL'}: {exercised} of {len(gates)} clock gates exercised "
          f"both ways ({len(unseen[1])} not with enable 1, {len(unseen[0])} not with enable 0), "
          f"{len(mismatches)} wrong of {tally['captured']} gated captures in {total} patterns, "
          f"{len(targeted)} of them solved ({len(flops)} flops behind the gates, {len(position)} in {len(chains)} chains)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
