#!/usr/bin/env python3
"""Register groups by clock gating potential, from the monitor's counts in the steady window."""

import argparse
import json
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (steady_start_ns|steady_end_ns) ([0-9.]+)\s*$")


def fail(message):
    sys.exit(f"gating_table: FAIL: {message}")


def bench_window(path):
    lines = Path(path).read_text().splitlines()
    if "BENCH PASS" not in (line.strip() for line in lines):
        fail(f"{path} has no BENCH PASS")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        fail(f"{path} gives no steady window")
    return figures["steady_start_ns"], figures["steady_end_ns"], lines


def monitor_counts(lines, groups, gates):
    window, cycles, changes, gate_counts = None, {}, {}, {}
    for line in lines:
        if not line.startswith("GATING "):
            continue
        words = line.split()
        if words[1] == "window" and len(words) == 4:
            window = (float(words[2]), float(words[3]))
        elif words[1] == "cycles" and len(words) == 4:
            cycles[words[2]] = int(words[3])
        elif words[1] == "group" and len(words) == 4:
            changes[int(words[2])] = int(words[3])
        elif words[1] == "gate" and len(words) == 5:
            gate_counts[int(words[2])] = (int(words[3]), int(words[4]))
        else:
            fail(f"unparsed monitor line: {line}")
    if window is None:
        fail("the monitor printed no window")
    if set(changes) != {g["id"] for g in groups}:
        fail(f"the monitor counted {len(changes)} groups of {len(groups)}")
    if set(gate_counts) != {g["id"] for g in gates}:
        fail(f"the monitor counted {len(gate_counts)} clock gates of {len(gates)}")
    for clock in {g["clock"] for g in groups}:
        if cycles.get(clock, 0) <= 0:
            fail(f"no {clock} cycle in the window")
    return window, cycles, changes, gate_counts


def share(numerator, denominator):
    return numerator / denominator if denominator else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True, help="groups.json of gating_monitor.py")
    parser.add_argument("--bench-log", required=True, help="the workload run without the monitor")
    parser.add_argument("--monitor-log", required=True, help="the same run with the monitor")
    parser.add_argument("--seldom", type=float, default=0.25,
                        help="change share below which an always-clocked group is a candidate")
    parser.add_argument("--busy", type=float, default=0.95,
                        help="clock share from which a group counts as clocked every cycle")
    parser.add_argument("--top", type=int, default=30, help="rows of the candidate table")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.groups).read_text())
    groups, gates = design["groups"], design["gates"]

    # The monitor must not move the run, and must count the bench's own window.
    start, end, _ = bench_window(args.bench_log)
    monitored_start, monitored_end, lines = bench_window(args.monitor_log)
    if (monitored_start, monitored_end) != (start, end):
        fail(f"the monitored run's window {monitored_start}..{monitored_end} differs from {start}..{end}")
    window, cycles, changes, gate_counts = monitor_counts(lines, groups, gates)
    if abs(window[0] - start) > 1e-3 or abs(window[1] - end) > 1e-3:
        fail(f"the monitor counted {window[0]}..{window[1]}, the bench printed {start}..{end}")

    gate_by_instance = {g["instance"]: g for g in gates}
    for gate in gates:
        edges, changed = gate_counts[gate["id"]]
        if changed > edges:
            fail(f"{gate['instance']}: registers changed in {changed} cycles but the clock ran in {edges}")
        if edges > cycles[gate["clock"]]:
            fail(f"{gate['instance']}: {edges} enabled cycles of {cycles[gate['clock']]}")

    # One row a unit and signal, with the partition copies folded
    rows = {}
    for group in groups:
        total = cycles[group["clock"]]
        if changes[group["id"]] > total:
            fail(f"{group['unit']}.{group['signal']}: {changes[group['id']]} changes in {total} cycles")
        if group["gate"]:
            clock_share = share(gate_counts[gate_by_instance[group["gate"]]["id"]][0], total)
        else:
            clock_share = 1.0
        level = "cpr_partition" if group["copy"] else "cpr_top"
        key = (level, group["unit"], group["file"], group["signal"])
        row = rows.setdefault(key, {
            "level": level, "unit": group["unit"], "file": group["file"], "line": group["line"],
            "signal": group["signal"], "bits": group["bits"], "held_bits": group["held_bits"],
            "clock": group["clock"], "gate": re.sub(r"^u_partition\d+\.", "", group["gate"] or "") or None,
            "sync_reset": group["sync_reset"], "crossing": group["crossing"], "copies": [],
        })
        row["copies"].append({"copy": group["copy"] or "cpr_top", "change_share": share(changes[group["id"]], total),
                              "clock_share": clock_share})

    table = []
    for row in rows.values():
        copies = row["copies"]
        row["change_share"] = sum(c["change_share"] for c in copies) / len(copies)
        row["clock_share"] = sum(c["clock_share"] for c in copies) / len(copies)
        row["change_share_range"] = [min(c["change_share"] for c in copies), max(c["change_share"] for c in copies)]
        row["instances"] = len(copies)
        row["saving_bits"] = row["bits"] * len(copies) * (row["clock_share"] - row["change_share"])
        row["candidate"] = (row["clock_share"] >= args.busy and row["change_share"] < args.seldom
                            and not row["crossing"])
        table.append(row)
    table.sort(key=lambda r: (-r["saving_bits"], r["level"], r["unit"], r["signal"]))
    for rank, row in enumerate(table, 1):
        row["rank"] = rank

    gate_rows = []
    for gate in gates:
        edges, changed = gate_counts[gate["id"]]
        total = cycles[gate["clock"]]
        gate_rows.append({
            "instance": gate["instance"], "clock": gate["clock"],
            "registers": sum(g["bits"] for g in groups if g["id"] in gate["groups"]),
            "enabled_share": share(edges, total), "changed_share": share(changed, total),
            "efficiency": share(changed, edges) if edges else None})

    units = {}
    for row in table:
        unit = units.setdefault((row["level"], row["unit"]), {
            "level": row["level"], "unit": row["unit"], "bits": 0, "gated_bits": 0,
            "candidate_bits": 0, "saving_bits": 0.0})
        unit["bits"] += row["bits"]
        unit["gated_bits"] += row["bits"] if row["gate"] else 0
        unit["candidate_bits"] += row["bits"] if row["candidate"] else 0
        unit["saving_bits"] += row["saving_bits"] / row["instances"]

    Path(args.json).write_text(json.dumps({
        "window_ns": [start, end], "cycles": cycles, "seldom": args.seldom,
        "groups": table, "gates": gate_rows, "units": list(units.values())}, indent=1))

    # report
    def flags(row):
        marks = []
        if row["candidate"]:
            marks.append("candidate")
        if row["sync_reset"]:
            marks.append("reset")
        if row["crossing"]:
            marks.append("crossing")
        if row["held_bits"]:
            marks.append(f"hold {100 * row['held_bits'] / row['bits']:.0f}%")
        if row["gate"]:
            marks.append(f"gated by {row['gate'].split('.')[-1]}")
        return ", ".join(marks)

    print(f"Steady window {start:.3f} to {end:.3f} ns: {cycles.get('dsp_clk', 0)} dsp_clk and "
          f"{cycles.get('fabric_clk', 0)} fabric_clk cycles")
    print(f"Partition rows are one copy's bits, with shares averaged over the {max(r['instances'] for r in table)} "
          f"copies; saving is bits x copies x (clock share - change share).")
    print(f"A candidate is clocked in at least {100 * args.busy:.0f}% of cycles and changes in under "
          f"{100 * args.seldom:.0f}%, outside the crossings. Every flop is a scan flop after layout, so a new gate "
          f"takes scan_en on its test enable.")
    print()
    header = f"{'rank':>4}  {'level':13}  {'unit':20}  {'bits':>5}  {'x':>1}  {'change':>7}  {'clock':>7}  " \
             f"{'saving':>7}  {'file:signal':60}  notes"
    print(header)
    print("-" * len(header))
    for row in table[:args.top]:
        print(f"{row['rank']:>4}  {row['level']:13}  {row['unit']:20}  {row['bits']:>5}  {row['instances']:>1}  "
              f"{100 * row['change_share']:6.1f}%  {100 * row['clock_share']:6.1f}%  {row['saving_bits']:7.0f}  "
              f"{row['file'] + ':' + row['signal']:60}  {flags(row)}")

    print()
    print("Clock gates")
    print(f"{'instance':50}  {'clock':10}  {'bits':>5}  {'enabled':>8}  {'changed':>8}  {'efficiency':>10}")
    for gate in gate_rows:
        print(f"{gate['instance']:50}  {gate['clock']:10}  {gate['registers']:>5}  {100 * gate['enabled_share']:7.1f}%  "
              f"{100 * gate['changed_share']:7.1f}%  " +
              (f"{100 * gate['efficiency']:9.1f}%" if gate["efficiency"] is not None else f"{'never on':>10}"))

    print()
    print("Units (one copy)")
    print(f"{'level':13}  {'unit':20}  {'bits':>5}  {'gated':>5}  {'candidate':>9}  {'saving':>7}")
    for unit in sorted(units.values(), key=lambda u: -u["saving_bits"]):
        print(f"{unit['level']:13}  {unit['unit']:20}  {unit['bits']:>5}  {unit['gated_bits']:>5}  "
              f"{unit['candidate_bits']:>9}  {unit['saving_bits']:7.0f}")

    for unit in sorted(units.values(), key=lambda u: -u["saving_bits"]):
        print()
        print(f"{unit['level']} {unit['unit']}")
        for row in table:
            if (row["level"], row["unit"]) == (unit["level"], unit["unit"]):
                print(f"{row['rank']:>4}  {row['bits']:>5}  {row['instances']:>1}  {100 * row['change_share']:6.1f}%  "
                      f"{100 * row['clock_share']:6.1f}%  {row['saving_bits']:7.0f}  "
                      f"{row['file'] + ':' + row['signal']:60}  {flags(row)}")
    print()
    print(f"gating_table: PASS: {len(table)} groups, {len(gate_rows)} clock gates")


if __name__ == "__main__":
    main()
