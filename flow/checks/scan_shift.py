#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed or routed netlist in Verilator."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import port_bits, read_module, read_modules  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")


def next_stage(module, loads, net, scan_out):
    """Where the scan path from NET ends: the scan input of one flop, or the scan output port.
    Buffers and inverters are followed, and the inversions on the way are counted."""
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            ends.append(("port", scan_out, inversions))
        for instance, pin in loads.get(net, []):
            master, pins = module.instances[instance]
            if master.startswith("SDFH") and pin == "SI":
                ends.append(("flop", instance, inversions))
            elif pin == "A" and "Y" in pins and (PASS_THROUGH.match(master) or INVERTING.match(master)):
                pending.append((pins["Y"], inversions + (1 if INVERTING.match(master) else 0)))
    return ends


def trace_chain(module, loads, chain):
    """Flops of one chain in shift order, and whether the chain inverts from input to output."""
    scan_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        ends = next_stage(module, loads, net, scan_out)
        if len(ends) != 1:
            names = ", ".join(name for _, name, _ in ends) or "nothing"
            raise ValueError(f"chain {chain} after {len(flops)} flops reaches {names}")
        kind, name, stage_inversions = ends[0]
        inversions += stage_inversions
        if kind == "port":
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


def bench(module, chains, lengths, inverted, clocks, patterns, cycles):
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
        else:
            value = "'1" if name in ("scan_en", "test_mode") else "'0"
            lines.append(f"    logic {span}{name} = {value};")
    lines.append(f"    {module.name} dut (.*);")
    lines.append("")

    # Shift
    lines += [
        "    int checked [CHAINS];",
        "    int mismatches [CHAINS];",
        "    initial begin",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            checked[chain] = 0;",
        "            mismatches[chain] = 0;",
        "        end",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            for (int chain = 0; chain < CHAINS; chain++)",
        "                scan_in[PORT[chain]] = PATTERN[chain][cycle];",
        "            #4;",
        "            for (int chain = 0; chain < CHAINS; chain++)",
        "                if (cycle >= LENGTH[chain]) begin",
        "                    checked[chain]++;",
        "                    if (scan_out[PORT[chain]] !== (PATTERN[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]))",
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan port bits of this level's own chains, such as 0-3")
    parser.add_argument("--clock", action="append", required=True, help="clock ports, all driven by the shift clock")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, simulated as a stub")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    first, last = (int(value) for value in args.chains.split("-"))
    chains = list(range(first, last + 1))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Chains as the netlist has them
    module = read_module(args.netlist, args.top)
    loads = module.loads()
    traced = {}
    try:
        for chain in chains:
            traced[chain] = trace_chain(module, loads, chain)
    except ValueError as error:
        print(f"scan_shift {args.top}: FAIL: {error}")
        return 1
    scan_flops = {name for name, (master, _) in module.instances.items() if master.startswith("SDFH")}
    chained = set().union(*(set(flops) for flops, _ in traced.values()))
    outside = sorted(scan_flops - chained)
    for chain in chains:
        flops, inverted = traced[chain]
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
              f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
    for name in outside[:10]:
        print(f"outside every chain: {name}")

    # Bench and stubs
    lengths = [len(traced[chain][0]) for chain in chains]
    cycles = 2 * max(lengths) + 1
    generator = random.Random(args.seed)
    patterns = [[str(generator.randint(0, 1)) for _ in range(cycles)] for _ in chains]
    (work / "scan_shift_tb.sv").write_text(
        bench(module, chains, lengths, [traced[chain][1] for chain in chains], args.clock, patterns, cycles))
    stubs = work / "blocks.v"
    stubs.write_text("".join(stub(block) for path in args.block for block in read_modules(path).values()))

    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--Mdir", str(build),
               "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "-CFLAGS", "-O1", "--x-assign", "unique", "--x-initial", "unique",
               str(work / "scan_shift_tb.sv"), args.netlist, str(stubs), *args.cells, *args.models]
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    log_text = (work / "build.log").read_text()
    duplicates = re.findall(r"Duplicate declaration of module: '(\w+)'", log_text)
    if built.returncode != 0 or duplicates:
        print(log_text[-3000:])
        print(f"scan_shift {args.top}: FAIL: the bench did not build (log in {work / 'build.log'})")
        return 1
    with open(work / "run.log", "w") as log:
        ran = subprocess.run([str(build / "Vscan_shift_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                             stdout=log, stderr=subprocess.STDOUT)
    results = re.findall(r"chain (\d+): (\d+) bits checked, (\d+) mismatches", (work / "run.log").read_text())
    checked = sum(int(count) for _, count, _ in results)
    mismatches = sum(int(count) for _, _, count in results)
    for chain, count, wrong in results:
        print(f"chain {chain}: {count} bits out, {wrong} wrong")

    passed = ran.returncode == 0 and len(results) == len(chains) and mismatches == 0 and not outside and all(lengths)
    print(f"scan_shift {args.top}: {'PASS' if passed else 'FAIL'}: {len(chains)} chains of "
          f"{', '.join(str(length) for length in lengths)} flops, {len(chained)} of {len(scan_flops)} scan flops "
          f"chained, {mismatches} wrong of {checked} bits shifted out")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
