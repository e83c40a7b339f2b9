#!/usr/bin/env python3
"""Holds the scan chains of a placed or routed netlist to the flow's plan and shifts a pattern
through each of them in the simulator."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from lefdef import read_settings, tcl_words  # noqa: E402
from netlist import read_module, read_modules  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def connection_bits(text, width):
    """Per-bit nets of a bus pin, most significant first, from a concatenation or a bus name."""
    if text.startswith("{"):
        return [name.strip().lstrip("\\").strip() for name in text.strip("{}").split(",")]
    if width is None:
        return [text]
    high, low = width
    return [f"{text}[{bit}]" for bit in range(high, low - 1, -1)]


def block_pins(module, blocks, scan_in_port, scan_out_port):
    """Scan pins of every block instance: the loads on its scan input bits and the nets that its
    scan output bits drive."""
    loads = {}
    drivers = {}
    for instance, (master, pins) in module.instances.items():
        if master not in blocks:
            continue
        for port in (scan_in_port, scan_out_port):
            if port not in pins or port not in blocks[master].ports:
                continue
            width = blocks[master].ports[port][1]
            bits = range(width[0], width[1] - 1, -1) if width else [0]
            for bit, net in zip(bits, connection_bits(pins[port], width)):
                if port == scan_out_port:
                    drivers[(instance, f"{port}[{bit}]")] = net
                else:
                    loads.setdefault(net, []).append((instance, f"{port}[{bit}]"))
    return loads, drivers


def clock_drivers(module):
    """Net to the buffer, inverter or clock gate that drives it, and that cell's input net."""
    drivers = {}
    for instance, (master, pins) in module.instances.items():
        if (PASS_THROUGH.match(master) or INVERTING.match(master)) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = pins["A"]
        elif CLOCK_GATE.match(master) and "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = pins["CLK"]
    return drivers


def clock_port(module, drivers, net):
    """The input port at the root of a clock net, or None."""
    for _ in range(64):
        if net in module.ports:
            return net
        net = drivers.get(net)
        if net is None:
            return None
    return None


def next_stage(module, loads, block_loads, net, scan_out_port):
    """Where the scan path from NET ends: the scan input of a flop or of a block, or a scan
    output port. Buffers and inverters are followed, and the inversions on the way are counted."""
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith(f"{scan_out_port}["):
            ends.append(("port", net, inversions))
        for instance, pin in block_loads.get(net, []):
            ends.append(("block", (instance, pin), inversions))
        for instance, pin in loads.get(net, []):
            master, pins = module.instances[instance]
            if master.startswith("SDFH") and pin == "SI":
                ends.append(("flop", instance, inversions))
            elif pin == "A" and "Y" in pins and (PASS_THROUGH.match(master) or INVERTING.match(master)):
                pending.append((pins["Y"], inversions + (1 if INVERTING.match(master) else 0)))
    return ends


def trace_chain(module, loads, chain, scan_in_port, scan_out_port):
    """Flops of one chain in shift order, and whether the chain inverts from input to output."""
    scan_out = f"{scan_out_port}[{chain}]"
    net = f"{scan_in_port}[{chain}]"
    flops = []
    inversions = 0
    while True:
        ends = next_stage(module, loads, {}, net, scan_out_port)
        if len(ends) != 1:
            names = ", ".join(str(name) for _, name, _ in ends) or "nothing"
            raise ValueError(f"chain {chain} after {len(flops)} flops reaches {names}")
        kind, name, stage_inversions = ends[0]
        inversions += stage_inversions
        if kind == "port":
            if name != scan_out:
                raise ValueError(f"chain {chain} after {len(flops)} flops ends on {name}")
            return flops, inversions % 2 == 1
        if name in flops:
            raise ValueError(f"chain {chain} loops at {name}")
        flops.append(name)
        # SDFH drives QN alone, so every flop inverts.
        inversions += 1
        net = module.instances[name][1].get("QN")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no QN net")


def stub(module):
    """A hardened block reduced to its ports; its own chains are simulated at its own level."""
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"    {name}" for name in module.ports))
    lines.append(");")
    for name, (direction, width) in module.ports.items():
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"    {direction}{span} {name};")
        if direction == "output":
            lines.append(f"    assign {name} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench(module, ports, resets, chains, lengths, inverted, clocks, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append(f"    localparam int CHAINS = {len(chains)};")
    lines.append(f"    localparam int CYCLES = {cycles};")
    lines.append(f"    localparam int PORT [CHAINS] = '{{{', '.join(str(chain) for chain in chains)}}};")
    lines.append(f"    localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    lines.append(f"    localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(flag)) for flag in inverted)}}};")
    words = ", ".join(f"{cycles}'h{int(''.join(reversed(pattern)), 2):x}" for pattern in patterns)
    lines.append(f"    localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{{{words}}};")
    lines.append("")

    # Ports
    lines.append("    logic clock = 1'b0;")
    for name, (direction, width) in module.ports.items():
        span = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            lines.append(f"    wire {span}{name};")
        elif name in clocks:
            lines.append(f"    wire {name};")
            lines.append(f"    assign {name} = clock;")
        elif name in resets:
            lines.append(f"    logic {name};")
        else:
            value = "'1" if name == ports["enable"] else "'0"
            lines.append(f"    logic {span}{name} = {value};")
    lines.append(f"    {module.name} dut (.*);")
    lines.append("")

    # Shift
    lines += [
        "    int checked [CHAINS];",
        "    int mismatches [CHAINS];",
        "    bit reset_level;",
        "    initial begin",
        "        if (!$value$plusargs(\"reset_level=%b\", reset_level)) begin",
        "            $display(\"no +reset_level given\");",
        "            $fatal;",
        "        end",
    ]
    lines += [f"        {name} = reset_level;" for name in resets]
    lines += [
        "        $display(\"resets held at %0d\", reset_level);",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            checked[chain] = 0;",
        "            mismatches[chain] = 0;",
        "        end",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            for (int chain = 0; chain < CHAINS; chain++)",
        f"                {ports['in']}[PORT[chain]] = PATTERN[chain][cycle];",
        "            #4;",
        "            for (int chain = 0; chain < CHAINS; chain++)",
        "                if (cycle >= LENGTH[chain]) begin",
        "                    checked[chain]++;",
        f"                    if ({ports['out']}[PORT[chain]] !== (PATTERN[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]))",
        "                        mismatches[chain]++;",
        "                end",
        "            #1 clock = 1'b1;",
        "            #5 clock = 1'b0;",
        "        end",
        "        for (int chain = 0; chain < CHAINS; chain++)",
        "            $display(\"chain %0d: %0d bits checked, %0d mismatches\", PORT[chain], checked[chain], mismatches[chain]);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def chain_plan(settings):
    """Clock of each of the level's own chains, in the order of their port bits."""
    words = tcl_words(settings["scan_chains"])
    plan = []
    for clock, count in zip(words[0::2], words[1::2]):
        plan += [clock] * int(count)
    return plan


def bus_width(module, name):
    if name not in module.ports:
        return 0
    width = module.ports[name][1]
    return abs(width[0] - width[1]) + 1 if width else 1


def bit_of(pin):
    return int(pin[pin.index("[") + 1:-1])


def simulate(template, files, top, plusargs, log_path):
    """One compile and run of a bench. TEMPLATE is the simulator's command line from the make
    include, with {files} and {top} in place of the file list and the bench's top."""
    command = [word.format(files=files, top=top) for word in shlex.split(template)] + plusargs
    with open(log_path, "w") as log:
        ran = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return ran.returncode, Path(log_path).read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings, which plan its own chains")
    parser.add_argument("--resets", nargs="+", required=True,
                        help="active-low reset inputs, shifted once held at 1 and once at 0")
    parser.add_argument("--block", action="append", default=[],
                        help="stitched netlist of a hardened block, simulated as a stub")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--simulator", required=True,
                        help="simulator command line, with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reference", help="netlist of the same level whose own chains each chain must equal, "
                                            "flop for flop, as after a metal-only change")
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
    loads = module.loads()
    drivers = clock_drivers(module)
    block_loads, block_drivers = block_pins(module, blocks, ports["in"], ports["out"])
    problems = []
    for name in args.resets:
        if module.ports.get(name, ("", None)) != ("input", None):
            problems.append(f"reset {name} is not a one-bit input of {args.top}")

    # Port width against the planned chains and the blocks' own
    instances = sorted(name for name, (master, _) in module.instances.items() if master in blocks)
    block_chains = sum(bus_width(blocks[module.instances[name][0]], ports["in"]) for name in instances)
    expected = len(plan) + block_chains
    for port in (ports["in"], ports["out"]):
        if bus_width(module, port) != expected:
            problems.append(f"{port} has {bus_width(module, port)} bits, the plan {len(plan)} own chains "
                            f"and {block_chains} of blocks")

    # Own chains, each on its planned clock
    traced = {}
    for chain, clock in enumerate(plan):
        try:
            flops, inverted = trace_chain(module, loads, chain, ports["in"], ports["out"])
        except ValueError as error:
            problems.append(str(error))
            continue
        found = {clock_port(module, drivers, module.instances[flop][1].get("CLK")) for flop in flops}
        if found != {clock}:
            problems.append(f"chain {chain} is planned on {clock} and has flops on {sorted(map(str, found))}")
        traced[chain] = (flops, inverted, " ".join(sorted(map(str, found))))

    # Each chain as the reference layout stitched it: the same flops in the same order
    if args.reference:
        reference = read_module(args.reference, args.top)
        reference_loads = reference.loads()
        for chain in sorted(traced):
            try:
                flops, inverted = trace_chain(reference, reference_loads, chain, ports["in"], ports["out"])
            except ValueError as error:
                problems.append(f"reference: {error}")
                continue
            found, found_inverted, _ = traced[chain]
            if found == flops and found_inverted == inverted:
                continue
            position = next((index for index, (a, b) in enumerate(zip(found, flops)) if a != b), min(len(found), len(flops)))
            problems.append(f"chain {chain} holds {len(found)} flops against the reference's {len(flops)}, first "
                            f"differing at position {position} ({found[position] if position < len(found) else 'end'} "
                            f"against {flops[position] if position < len(flops) else 'end'})")
        print(f"reference: {len(traced)} own chains compared with {args.reference}")

    # A clock's flops are shared out evenly over its chains.
    for clock in sorted(set(plan)):
        lengths = [len(traced[chain][0]) for chain in traced if plan[chain] == clock]
        limit = -(-sum(lengths) // plan.count(clock))
        if lengths and max(lengths) > limit:
            problems.append(f"the longest chain on {clock} holds {max(lengths)} flops, more than the even share of {limit}")

    # Block chains, from the block's scan input pin through its own chain to the same port bit
    inner = {}
    for master in {module.instances[name][0] for name in instances}:
        block = blocks[master]
        block_loads_inner = block.loads()
        block_clock_drivers = clock_drivers(block)
        for bit in range(bus_width(block, ports["in"])):
            try:
                flops, inverted = trace_chain(block, block_loads_inner, bit, ports["in"], ports["out"])
            except ValueError as error:
                inner[(master, bit)] = str(error)
                continue
            found = {clock_port(block, block_clock_drivers, block.instances[flop][1].get("CLK")) for flop in flops}
            inner[(master, bit)] = (len(flops), inverted, found.pop() if len(found) == 1 else None)
    through = {}
    used = set()
    for chain in range(len(plan), bus_width(module, ports["in"])):
        ends = next_stage(module, loads, block_loads, f"{ports['in']}[{chain}]", ports["out"])
        if len(ends) != 1 or ends[0][0] != "block":
            names = ", ".join(str(name) for _, name, _ in ends) or "nothing"
            problems.append(f"{ports['in']}[{chain}] reaches {names}, not one block scan input")
            continue
        (instance, pin), inversions = ends[0][1], ends[0][2]
        bit = bit_of(pin)
        if (instance, bit) in used:
            problems.append(f"{instance} chain {bit} is reached twice")
        used.add((instance, bit))
        out_net = block_drivers.get((instance, f"{ports['out']}[{bit}]"))
        out_ends = next_stage(module, loads, block_loads, out_net, ports["out"]) if out_net else []
        if len(out_ends) != 1 or out_ends[0][:2] != ("port", f"{ports['out']}[{chain}]"):
            names = ", ".join(str(name) for _, name, _ in out_ends) or "nothing"
            problems.append(f"{instance} chain {bit} leaves for {names}, not {ports['out']}[{chain}]")
            continue
        master, pins = module.instances[instance]
        if isinstance(inner[(master, bit)], str):
            problems.append(f"{instance}: {inner[(master, bit)]}")
            continue
        length, inverted, block_clock = inner[(master, bit)]
        clock = clock_port(module, drivers, pins.get(block_clock)) if block_clock else None
        if clock not in plan:
            problems.append(f"{instance} chain {bit} shifts on {clock}, not on a clock of the plan")
        through[chain] = (instance, bit, length, inverted ^ ((inversions + out_ends[0][2]) % 2 == 1), clock)

    # The longest chain at the pins sets the shift time, so the level's own chains must not
    # be longer than its blocks' chains.
    own_longest = max((len(flops) for flops, _, _ in traced.values()), default=0)
    block_longest = max((entry[2] for entry in through.values()), default=0)
    if through and own_longest > block_longest:
        problems.append(f"an own chain holds {own_longest} flops, longer than the blocks' longest, {block_longest}")

    # Chain table
    print(f"{'port':>4}  {'clock':<11} {'flops':>5}  {'inverting':<9}  chain")
    for chain in sorted(traced):
        flops, inverted, clock = traced[chain]
        print(f"{chain:>4}  {clock:<11} {len(flops):>5}  {'yes' if inverted else 'no':<9}  {args.top} own, "
              f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
    for chain in sorted(through):
        instance, bit, length, inverted, clock = through[chain]
        print(f"{chain:>4}  {str(clock):<11} {length:>5}  {'yes' if inverted else 'no':<9}  {instance} chain {bit}")
    scan_flops = {name for name, (master, _) in module.instances.items() if master.startswith("SDFH")}
    chained = set().union(*(set(flops) for flops, _, _ in traced.values()))
    outside = sorted(scan_flops - chained)
    for name in outside[:10]:
        print(f"outside every chain: {name}")
    if outside:
        problems.append(f"{len(outside)} scan flops outside every chain")
    for problem in problems:
        print(f"mismatch: {problem}")
    if problems:
        print(f"scan_shift {args.top}: FAIL: {len(problems)} mismatches against the plan of "
              f"{len(plan)} own chains ({settings['scan_chains'].strip()}) and {block_chains} block chains")
        return 1

    # Bench and stubs
    chains = sorted(traced)
    lengths = [len(traced[chain][0]) for chain in chains]
    cycles = 2 * max(lengths) + 1
    generator = random.Random(args.seed)
    patterns = [[str(generator.randint(0, 1)) for _ in range(cycles)] for _ in chains]
    (work / "scan_shift_tb.sv").write_text(
        bench(module, ports, args.resets, chains, lengths, [traced[chain][1] for chain in chains], sorted(set(plan)),
              patterns, cycles))
    stubs = work / "blocks.v"
    stubs.write_text("".join(stub(block) for block in blocks.values()))

    files = work / "files.f"
    files.write_text("\n".join([str(work / "scan_shift_tb.sv"), args.netlist, str(stubs), *args.cells, *args.models])
                     + "\n")

    # Shift once with the resets released and once asserted. A clock gate that takes a reset among
    # its enables hides a lost test enable while that reset is asserted, and on a tester the
    # partition's reset is shift data from a flop of the top. Every flop starts at X, and a chain's
    # output is compared only once the pattern has filled the chain, so an X left there is a mismatch.
    runs = []
    for level, state in ((1, "released"), (0, "asserted")):
        run_log = work / f"run_resets_{state}.log"
        status, run_text = simulate(args.simulator, files, "scan_shift_tb", [f"+reset_level={level}"], run_log)
        results = re.findall(r"chain (\d+): (\d+) bits checked, (\d+) mismatches", run_text)
        if status != 0 or len(results) != len(chains):
            print(run_text[-3000:])
            print(f"resets {state}: the simulation ended with exit {status} and {len(results)} of {len(chains)} "
                  f"chain results (log in {run_log})")
        checked = sum(int(count) for _, count, _ in results)
        mismatches = sum(int(count) for _, _, count in results)
        for chain, count, wrong in results:
            print(f"resets {state}, chain {chain}: {count} bits out, {wrong} wrong")
        passed = (status == 0 and f"resets held at {level}" in run_text and len(results) == len(chains)
                  and mismatches == 0)
        runs.append((state, passed, mismatches, checked))

    passed = all(run[1] for run in runs) and all(lengths)
    block_note = f", {len(through)} block chains of at most {block_longest} flops wired through" if through else ""
    shifted = " and ".join(f"{wrong} wrong of {checked} bits with the resets {state}" for state, _, wrong, checked in runs)
    print(f"scan_shift {args.top}: {'PASS' if passed else 'FAIL'}: {len(chains)} chains of "
          f"{', '.join(str(length) for length in lengths)} flops as planned ({settings['scan_chains'].strip()})"
          f"{', each as in the reference' if args.reference else ''}"
          f"{block_note}, {len(chained)} of {len(scan_flops)} scan flops chained, {shifted} "
          f"({' '.join(args.resets)})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
