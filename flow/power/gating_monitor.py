#!/usr/bin/env python3
"""Register groups of cpr_top and a simulator monitor that counts their activity."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT_CLOCKS = ("dsp_clk", "fabric_clk")
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"
MACRO_MODELS = ("fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_64x64")
PARTITION_INSTANCE = re.compile(r"^u_partition(\d+)$")
RESET_TEST = re.compile(r"\bif\s*\(\s*(!\s*\w*(?:rst|reset|clear)\w*|clear)\s*\)")
CROSSING_FILES = ("cpr_sync.sv", "cpr_reset_sync.sv", "cpr_control_reset.sv")


def split_path(name):
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "["
        depth -= char == "]"
        current += char
    parts.append(current)
    return parts


def elaborate(design, work, yosys):
    files = design["files"]
    models = [f"rtl/models/{name}.v" for name in (CLOCK_GATE_CELL,) + MACRO_MODELS]
    script = work / "elaborate.ys"
    elaborated = work / "elaborated.json"

    # The clock gate and the memories stay cells, so their outputs are not taken for registers.
    script.write_text(
        f"read_verilog -lib {' '.join(models)}\n"
        f"read_slang --top {design['top']} {' '.join(files)}\n"
        f"hierarchy -top {design['top']}\n"
        "proc\n"
        f"write_json {elaborated}\n")
    result = subprocess.run([yosys, "-q", "-s", str(script)], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    (work / "elaborate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not elaborated.exists():
        sys.exit(f"gating_monitor: elaboration failed, see {work / 'elaborate.log'}")
    return json.loads(elaborated.read_text())["modules"][design["top"]]


class Netlist:
    def __init__(self, module):
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.names.setdefault(bit, []).append(name)
        self.driver = {}
        for name, cell in module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (cell, port, index)

    def origins(self, bit):
        """The bit and the bits it is buffered from, nearest first."""
        chain = [bit]
        while bit in self.driver and self.driver[bit][0]["type"] == "$buf":
            cell, _, index = self.driver[bit]
            bit = cell["connections"]["A"][index]
            chain.append(bit)
        return chain

    def root_clock(self, bit):
        for origin in self.origins(bit):
            for name in self.names.get(origin, []):
                if name in ROOT_CLOCKS:
                    return name
        return None

    def holds(self, bit, target, depth=10):
        """True when a mux path of bit leads back to target, the register's own output."""
        if bit == target:
            return True
        if depth == 0 or bit not in self.driver:
            return False
        cell, _, index = self.driver[bit]
        kind = cell["type"]
        inputs = cell["connections"]
        if kind == "$buf":
            return self.holds(inputs["A"][index], target, depth - 1)
        if kind == "$mux":
            return any(self.holds(inputs[port][index], target, depth - 1) for port in ("A", "B"))
        if kind == "$pmux":
            width = len(inputs["A"])
            candidates = [inputs["A"][index]]
            candidates += inputs["B"][index::width]
            return any(self.holds(candidate, target, depth - 1) for candidate in candidates)
        return False


BLOCKS = {}


def always_blocks(path):
    """Lines of a source file and the first and last line of each always_ff block in it."""
    if path in BLOCKS:
        return BLOCKS[path]
    lines = Path(path).read_text().splitlines()
    blocks = []
    for number, line in enumerate(lines):
        if not re.search(r"\balways_ff\b", line):
            continue
        if not re.search(r"\bbegin\b", line):
            sys.exit(f"gating_monitor: {path}:{number + 1}: an always_ff without begin on its line")
        depth = 0
        for end in range(number, len(lines)):
            text = re.sub(r"//.*", "", lines[end])
            depth += len(re.findall(r"\bbegin\b", text)) - len(re.findall(r"\bend\b", text))
            if depth == 0:
                break
        blocks.append((number + 1, end + 1))
    BLOCKS[path] = (lines, blocks)
    return BLOCKS[path]


def block_of(path, line=None, signal=None):
    lines, blocks = always_blocks(path)
    if line is not None:
        for start, end in blocks:
            if start <= line <= end:
                return start, "\n".join(lines[start - 1:end])
    if signal is not None:
        written = re.compile(rf"\b{re.escape(signal)}\s*(\[[^;]*?\])?\s*<=")
        for start, end in blocks:
            text = "\n".join(lines[start - 1:end])
            if written.search(text):
                return start, text
    return None, ""


def reset_branch(text):
    """Text of the reset branch of an always_ff block, or an empty string."""
    match = RESET_TEST.search(text)
    if not match:
        return ""
    rest = text[match.end():]
    if re.match(r"\s*begin\b", rest):
        depth = 0
        for token in re.finditer(r"\bbegin\b|\bend\b", rest):
            depth += 1 if token.group() == "begin" else -1
            if depth == 0:
                return rest[:token.end()]
        return rest
    return rest.split(";", 1)[0] + ";"


def group_key(driver, keep_indices=False):
    parts = split_path(driver)
    copy = ""
    if PARTITION_INSTANCE.match(parts[0]) and len(parts) > 1:
        copy, parts = parts[0], parts[1:]
    if len(parts) == 1:
        unit, rest = "(cpr_partition)" if copy else "(cpr_top)", parts
    else:
        unit, rest = parts[0], parts[1:]
    if not keep_indices:
        rest = [re.sub(r"\[\d+\]$", "[*]", part) for part in rest[:-1]] + rest[-1:]
    rest = rest[:-1] + [re.sub(r"(\[\d+\])+$", "", rest[-1])]
    return copy, unit, ".".join(rest)


def collect(module, scope):
    netlist = Netlist(module)
    cells = module["cells"]

    # clock gates
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != CLOCK_GATE_CELL:
            continue
        if not name.endswith(".u_icg"):
            sys.exit(f"gating_monitor: clock gate {name} is not the u_icg of cpr_clock_gate")
        instance = name[:-len(".u_icg")]
        connections = cell["connections"]
        root = netlist.root_clock(connections["CLK"][0])
        if root is None:
            sys.exit(f"gating_monitor: clock gate {instance} is not on a root clock")
        enable_names = sorted(netlist.names.get(connections["ENA"][0], ["(logic)"]), key=len)
        gates[connections["GCLK"][0]] = {"instance": instance, "clock": root, "enable": enable_names[0]}

    def clock_of(bit, what):
        root = netlist.root_clock(bit)
        if root:
            return root, None
        for origin in netlist.origins(bit):
            if origin in gates:
                return gates[origin]["clock"], gates[origin]["instance"]
        sys.exit(f"gating_monitor: no root clock or clock gate found for {what}")

    elements = []

    # flops
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in ("$dlatch", "$adff", "$adffe", "$aldff", "$dffsr", "$sr"):
            sys.exit(f"gating_monitor: {name} is a {kind}, which the monitor does not count")
        if kind != "$dff":
            continue
        if not name.startswith("$driver$"):
            sys.exit(f"gating_monitor: flop {name} has no driver name")
        driver = name[len("$driver$"):]
        connections = cell["connections"]
        if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
            sys.exit(f"gating_monitor: {driver} is clocked on a falling edge")
        clock, gate = clock_of(connections["CLK"][0], driver)
        source = cell["attributes"]["src"].split(":")
        held = sum(netlist.holds(d, q) for d, q in zip(connections["D"], connections["Q"]))
        elements.append({"driver": driver, "bits": len(connections["Q"]), "held_bits": held,
                         "clock": clock, "gate": gate, "file": source[0],
                         "line": int(source[1].split(".")[0]), "array": False})

    # arrays written in always_ff
    writers = {}
    for cell in cells.values():
        if cell["type"] == "$memwr_v2":
            writers.setdefault(cell["parameters"]["MEMID"].lstrip("\\"), []).append(cell)
    for memid, memory in module.get("memories", {}).items():
        memid = memid.lstrip("\\")
        if memid not in writers:
            continue
        driver = memid
        clocks = {clock_of(cell["connections"]["CLK"][0], driver) for cell in writers[memid]}
        if len(clocks) != 1:
            sys.exit(f"gating_monitor: array {driver} is written on more than one clock")
        always_enabled = all(set(cell["connections"]["EN"]) == {"1"} for cell in writers[memid])
        size, offset, width = memory["size"], memory.get("start_offset", 0), memory["width"]
        clock, gate = clocks.pop()
        elements.append({"driver": driver, "bits": size * width,
                         "held_bits": 0 if always_enabled else None,
                         "clock": clock, "gate": gate,
                         "file": memory["attributes"]["src"].split(":")[0], "line": None,
                         "array": True, "indices": list(range(offset, offset + size))})

    # One group a signal and partition copy. The copies of a generate loop join it, unless they sit
    # behind different clock gates.
    clocking = {}
    for element in elements:
        key = group_key(element["driver"]) + (element["file"],)
        clocking.setdefault(key, set()).add((element["clock"], element["gate"]))
    groups = {}
    for element in elements:
        key = group_key(element["driver"]) + (element["file"],)
        if len(clocking[key]) > 1:
            key = group_key(element["driver"], keep_indices=True) + (element["file"],)
        copy, unit, signal, _ = key
        group = groups.setdefault(key, {
            "copy": copy, "unit": unit, "signal": signal, "file": element["file"],
            "clock": element["clock"], "gate": element["gate"], "bits": 0, "held_bits": 0,
            "members": [], "line": None, "sync_reset": False})
        if (group["clock"], group["gate"]) != (element["clock"], element["gate"]):
            sys.exit(f"gating_monitor: {element['driver']} is clocked apart from the rest of its group")
        group["bits"] += element["bits"]
        if group["held_bits"] is not None:
            group["held_bits"] = None if element["held_bits"] is None else group["held_bits"] + element["held_bits"]
        if element["array"]:
            group["members"] += [f"{scope}.{element['driver']}[{index}]" for index in element["indices"]]
        else:
            group["members"].append(f"{scope}.{element['driver']}")
        base = split_path(element["driver"])[-1]
        base = re.sub(r"(\[\d+\])+$", "", base)
        line, text = block_of(element["file"], element["line"], base)
        if line is None:
            sys.exit(f"gating_monitor: no always_ff found for {element['driver']} in {element['file']}")
        group["line"] = line if group["line"] is None else min(group["line"], line)
        written = re.compile(rf"\b{re.escape(base)}\s*(\[[^;]*?\])?\s*<=")
        group["sync_reset"] |= bool(written.search(reset_branch(text)))

    ordered = sorted(groups.values(), key=lambda g: (g["copy"], g["unit"], g["file"], g["signal"]))
    for index, group in enumerate(ordered):
        group["id"] = index
        path = f"{group['copy']}.{group['unit']}.{group['signal']}"
        group["crossing"] = ("crossing" in path or "reset_sync" in path
                             or Path(group["file"]).name in CROSSING_FILES)
    gate_list = sorted(gates.values(), key=lambda g: g["instance"])
    for index, gate in enumerate(gate_list):
        gate["id"] = index
        gate["groups"] = [g["id"] for g in ordered if g["gate"] == gate["instance"]]
    return ordered, gate_list


def monitor_text(groups, gates, scope):
    out = ["// Register activity by group in a window of the bench run, written by flow/power/gating_monitor.py",
           "`timescale 1ns/1ps", "", "module gating_monitor;", "",
           "  real start_ns;", "  real end_ns;", "  longint cycles [string];", "",
           "  initial begin",
           '    if (!$value$plusargs("gating_start_ns=%f", start_ns) || !$value$plusargs("gating_end_ns=%f", end_ns))',
           '      $fatal(1, "gating_monitor: +gating_start_ns and +gating_end_ns are needed");',
           "  end", ""]

    # state
    for group in groups:
        concatenation = ", ".join(group["members"])
        out += [f"  // {group['copy'] or 'top'} {group['unit']} {group['signal']}",
                f"  logic [{group['bits'] - 1}:0] previous_{group['id']};",
                f"  bit changed_{group['id']};",
                f"  longint changes_{group['id']};",
                f"  wire [{group['bits'] - 1}:0] current_{group['id']} = {{{concatenation}}};",
                f"  initial if ($bits({{{concatenation}}}) != {group['bits']})",
                f'    $fatal(1, "gating_monitor: group {group["id"]} is not {group["bits"]} bits wide");']
    out.append("")
    for gate in gates:
        out += [f"  bit gate_enabled_{gate['id']};", f"  longint gate_edges_{gate['id']};",
                f"  longint gate_changes_{gate['id']};"]
    out.append("")

    # counting per root clock
    for clock in ROOT_CLOCKS:
        members = [g for g in groups if g["clock"] == clock]
        out += [f"  always @(posedge {scope}.{clock}) begin",
                "    if ($realtime >= start_ns && $realtime <= end_ns) begin",
                f'      cycles["{clock}"]++;']
        for group in members:
            out += [f"      changed_{group['id']} = current_{group['id']} !== previous_{group['id']};",
                    f"      changes_{group['id']} += changed_{group['id']};"]
        own_gates = [gate for gate in gates if gate["clock"] == clock]
        for gate in own_gates:
            anyone = " | ".join(f"changed_{i}" for i in gate["groups"]) or "1'b0"
            out += [f"      gate_edges_{gate['id']} += gate_enabled_{gate['id']};",
                    f"      gate_changes_{gate['id']} += {anyone};"]
        out.append("    end")
        for group in members:
            out.append(f"    previous_{group['id']} = current_{group['id']};")

        # A change seen at this edge was taken at the previous one, so the enable is kept a cycle.
        for gate in own_gates:
            instance = f"{scope}.{gate['instance']}"
            out.append(f"    gate_enabled_{gate['id']} = {instance}.enable | {instance}.test_enable;")
        out += ["  end", ""]

    # report at the end of the run
    out += ["  final begin",
            '    $display("GATING window %0.3f %0.3f", start_ns, end_ns);']
    for clock in ROOT_CLOCKS:
        out.append(f'    $display("GATING cycles {clock} %0d", cycles["{clock}"]);')
    for group in groups:
        out.append(f'    $display("GATING group {group["id"]} %0d", changes_{group["id"]});')
    for gate in gates:
        out.append(f'    $display("GATING gate {gate["id"]} %0d %0d", gate_edges_{gate["id"]}, '
                   f'gate_changes_{gate["id"]});')
    out += ["  end", "", "endmodule", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/cpr_top.json")
    parser.add_argument("--scope", default="cpr_top_tb.dut", help="the design's instance in the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    module = elaborate(design, work, args.yosys)
    groups, gates = collect(module, args.scope)
    if not groups:
        sys.exit("gating_monitor: no register found")

    (work / "gating_monitor.sv").write_text(monitor_text(groups, gates, args.scope))
    (work / "groups.json").write_text(json.dumps({"groups": groups, "gates": gates}, indent=1))
    bits = sum(g["bits"] for g in groups)
    print(f"gating_monitor: {len(groups)} groups, {bits} register bits, {len(gates)} clock gates")


if __name__ == "__main__":
    main()
