"""Scan chains of the block as a reStructuredText table."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN = re.compile(r"^chain (\d+): (\d+) flops, (not inverting|inverting)")
TABLE = re.compile(r"^\s*(\d+)\s+\w+\s+(\d+)\s+(yes|no)\s+(\S+) own")
SUMMARY = re.compile(r"^scan_shift (\S+): (PASS|FAIL)")


def read_check(path, level):
    chains = {}
    verdict = None
    for line in Path(path).read_text().splitlines():
        if match := CHAIN.match(line):
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverting")
        elif (match := TABLE.match(line)) and match.group(4) == level:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3) == "yes")
        elif (match := SUMMARY.match(line)) and match.group(1) == level:
            verdict = match.group(2)
    if verdict != "PASS" or not chains:
        sys.exit(f"scan_table: {path} holds no passing scan shift check of {level}")
    return chains


def chain_clocks(settings):
    match = re.search(r"^set scan_chains \{([^}]*)\}", Path(settings).read_text(), re.M)
    if not match:
        sys.exit(f"scan_table: {settings} sets no scan_chains")
    words = match.group(1).split()
    return [clock for clock, count in zip(words[0::2], words[1::2]) for _ in range(int(count))]


# Nets of the top's netlist: for each net its loads, and for each one-input buffer or inverter
# its output net
def read_netlist(path):
    text = Path(path).read_text()
    loads = defaultdict(list)
    stages = {}
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if re.match(r"(BUF|HB\d|INV)", master) and set(pins) == {"A", "Y"}:
            stages[instance] = (master.startswith("INV"), pins["Y"].strip())
            loads[pins["A"].strip()].append((instance, "A"))
        elif master == "cpr_partition":
            for pin in ("scan_in", "scan_out"):
                nets = [net.strip() for net in pins.get(pin, "").strip(" {}").split(",")]
                for index, net in enumerate(reversed(nets)):
                    if pin == "scan_in":
                        loads[net].append((instance, f"scan_in[{index}]"))
                    else:
                        stages[f"{instance}/scan_out[{index}]"] = (False, net)
    return loads, stages


# Walk from a net through one-input buffers and inverters until the goal holds, counting inversions.
def follow(net, loads, stages, goal):
    inverted = False
    for _ in range(200):
        if goal(net):
            return inverted
        next_stages = [instance for instance, pin in loads.get(net, []) if instance in stages]
        if len(next_stages) != 1:
            return None
        invert, net = stages[next_stages[0]]
        inverted ^= invert
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-check", required=True)
    parser.add_argument("--partition-check", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--partition-settings", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--earlier", nargs="+", metavar="RELEASE LENGTH",
                        help="an earlier release and the length of each chain of the table in its order, "
                             "with i where the chain inverts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_check(args.top_check, "cpr_top")
    partition = read_check(args.partition_check, "cpr_partition")
    top_clocks = chain_clocks(args.top_settings)
    partition_clocks = chain_clocks(args.partition_settings)
    if len(top) != len(top_clocks) or len(partition) != len(partition_clocks):
        sys.exit("scan_table: the checks and the settings count different chains")
    loads, stages = read_netlist(args.top_netlist)

    rows = [("top", index, top_clocks[index], "the top's own flops", *top[index]) for index in sorted(top)]
    # Partition chains are wired from the top's pins; their inversion adds that of the top's wires.
    for copy in range(4):
        for index in sorted(partition):
            port = len(top) + copy * len(partition) + index
            instance = f"u_partition{copy}"
            into = follow(f"scan_in[{port}]", loads, stages,
                          lambda net: (instance, f"scan_in[{index}]") in loads.get(net, []))
            out_net = stages.get(f"{instance}/scan_out[{index}]", (False, ""))[1]
            out = follow(out_net, loads, stages, lambda net: net in (f"scan_out[{port}]", f"\\scan_out[{port}]"))
            if into is None or out is None:
                sys.exit(f"scan_table: chain {port} does not run through {instance} chain {index} by buffers alone")
            flops, inverting = partition[index]
            rows.append(("top", port, partition_clocks[index], f"{instance} chain {index}", flops, inverting ^ into ^ out))
    rows += [("partition", index, partition_clocks[index], "the partition's flops", *partition[index])
             for index in sorted(partition)]

    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 12 20 14 30 10 14", "",
             "   * - Level", "     - Ports", "     - Clock", "     - Flops of", "     - Length", "     - Inverting"]
    for level, index, clock, owner, flops, inverting in rows:
        lines += [f"   * - {level}", f"     - ``scan_in[{index}]``, ``scan_out[{index}]``", f"     - ``{clock}``",
                  f"     - {owner}", f"     - {flops}", f"     - {'yes' if inverting else 'no'}"]

    # Chains whose length or inversion differs from the earlier release
    if args.earlier:
        release, lengths = args.earlier[0], args.earlier[1:]
        if len(lengths) != len(rows):
            sys.exit(f"scan_table: {len(lengths)} chains of release {release} against {len(rows)} in the table")
        changes = []
        for (level, index, clock, owner, flops, inverting), earlier in zip(rows, lengths):
            earlier_flops, earlier_inverting = int(earlier.rstrip("i")), earlier.endswith("i")
            if (flops, inverting) == (earlier_flops, earlier_inverting):
                continue
            pins = f"``scan_in[{index}]``, ``scan_out[{index}]``"
            name = f"Chain {index} of the top ({pins})" if level == "top" else f"Chain {index} of the partition"
            changes.append(f"{name} has {flops} flops and {'inverts' if inverting else 'does not invert'}, where "
                           f"release {release} had {earlier_flops} flops and "
                           f"{'inverted' if earlier_inverting else 'did not invert'}.")
        lines.append("")
        if changes:
            lines += [" ".join(changes) + f" Every other chain keeps its length and inversion of release {release}."]
        else:
            lines += [f"Every chain keeps its length and inversion of release {release}."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(rows)} chains")


if __name__ == "__main__":
    main()
