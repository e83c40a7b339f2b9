#!/usr/bin/env python3
"""Cells that a level gains from synthesis to routing, by stage and cause, from the stage DEFs."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["floorplan", "scan", "place_global", "place_detail", "cts", "route_global", "final"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Instance name prefixes that the flow's stages give their cells, and what each one is
CAUSES = [
    ("load_slew", "slew and crosstalk buffers"),
    ("max_length", "long-wire buffers"),
    ("rebuffer", "timing buffers (placement and setup repair)"),
    ("split", "timing buffers (placement and setup repair)"),
    ("hold", "hold buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_enable_tree", "scan-enable tree"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("remap", "logic rebuilt by setup repair"),
    ("clone", "logic rebuilt by setup repair"),
]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"growth_report: no COMPONENTS in {path}")
    found = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            found[words[1].replace("\\", "")] = words[2]
    return found


def nets(path):
    text = Path(path).read_text()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    found = {}
    for statement in section.group(1).split(";"):
        head = statement.strip().split("+", 1)[0]
        if head.startswith("-"):
            name = head.split()[1].replace("\\", "")
            found[name] = [(a.replace("\\", ""), b.replace("\\", ""))
                           for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return found


def cause(name, master, synthesized):
    if master.startswith(PHYSICAL) or "_ASAP7_75t_" not in master:
        return None
    if name in synthesized:
        return "synthesized"
    if master.startswith("TIE"):
        return "tie cells"
    for prefix, label in CAUSES:
        if name.startswith(prefix):
            return label
    return "other"


def buffer_loads(stage_def, cells):
    """What the buffers of the final layout drive, followed through chains of buffers."""
    connections = nets(stage_def)
    driver, loads, input_net = {}, defaultdict(list), {}
    for net, pins in connections.items():
        for instance, pin in pins:
            master = cells.get(instance, "")
            if instance != "PIN" and (pin in OUTPUT_PINS or pin.startswith("rd_out")):
                driver[net] = instance
            else:
                loads[net].append((instance, pin))
                if instance != "PIN":
                    input_net.setdefault(instance, net)
    output_net = {instance: net for net, instance in driver.items()}

    def is_buffer(instance):
        return re.match(r"(BUF|HB)", cells.get(instance, "")) is not None

    def ends(instance, seen):
        found = []
        for load, pin in loads.get(output_net.get(instance), []):
            if is_buffer(load) and load not in seen:
                seen.add(load)
                found += ends(load, seen)
            else:
                found.append((load, pin))
        return found

    def kind(instance, pin):
        master = cells.get(instance, "")
        if instance == "PIN":
            return "port"
        if master == "cpr_partition":
            return "partition bus"
        if master.startswith("fake"):
            return "memory"
        if pin == "SI":
            return "scan wire"
        if pin == "SE":
            return "scan enable"
        return "logic"

    classes = {}
    for instance in cells:
        if not is_buffer(instance) or instance.startswith("clk"):
            continue
        source = driver.get(input_net.get(instance))
        while source is not None and is_buffer(source):
            source = driver.get(input_net.get(source))
        kinds = {kind(load, pin) for load, pin in ends(instance, {instance})}
        if source is None:
            kinds.add("port")
        elif cells.get(source) == "cpr_partition":
            kinds.add("partition bus")
        for label in ("scan enable", "partition bus", "port", "memory", "scan wire", "logic"):
            if label in kinds:
                classes[instance] = label
                break
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    args = parser.parse_args()

    stages = {stage: components(Path(args.build) / stage / f"{args.level}.def") for stage in STAGES}
    synthesized = {name for name, master in stages["floorplan"].items()
                   if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)}
    counts = {stage: Counter(filter(None, (cause(name, master, synthesized) for name, master in cells.items())))
              for stage, cells in stages.items()}

    labels = sorted(set().union(*counts.values()), key=lambda label: (label != "synthesized", label))
    width = max(len(label) for label in labels) + 2
    print(f"{'Cause':<{width}}" + "".join(f"{stage:>14}" for stage in STAGES))
    for label in labels:
        print(f"{label:<{width}}" + "".join(f"{counts[stage][label]:>14}" for stage in STAGES))
    print(f"{'total':<{width}}" + "".join(f"{sum(counts[stage].values()):>14}" for stage in STAGES))

    final = stages["final"]
    classes = buffer_loads(Path(args.build) / "final" / f"{args.level}.def", final)
    table = defaultdict(Counter)
    for instance, label in classes.items():
        table[cause(instance, final[instance], synthesized)][label] += 1
    kinds = ["partition bus", "port", "memory", "scan wire", "scan enable", "logic"]
    print()
    print(f"Buffers of the final layout by what they drive or carry")
    print(f"{'Cause':<{width}}" + "".join(f"{kind:>15}" for kind in kinds))
    for label in sorted(table):
        print(f"{label:<{width}}" + "".join(f"{table[label][kind]:>15}" for kind in kinds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
