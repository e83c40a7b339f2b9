"""Tables of the integration notes, from the sign-off reports, the own checks and the hand-off."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"notes_tables: {message}")


def read(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


def rst_table(header, rows, left=1):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells, aligned_left):
        return "  ".join(cell.ljust(width) if index < aligned_left else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header, len(header)), rule, *(line(row, left) for row in rows), rule]) + "\n"


ACCEPTED = {"PASS"}


def report(path):
    data = json.loads(read(path))
    if data.get("verdict") not in ACCEPTED:
        fail(f"{path}: the sign-off verdict is {data.get('verdict')}, not {' or '.join(sorted(ACCEPTED))}")
    return data


def figure(data, name, path):
    if name not in data["figures"]:
        fail(f"{path} has no figure {name}")
    return data["figures"][name]


# Clock-tree check report: rows of clock, owner, pins, count, min, max, mean, skew
def clock_tree(path):
    rows = {}
    for line in read(path).splitlines()[2:]:
        words = line.split()
        if len(words) < 8:
            fail(f"{path}: unreadable line: {line}")
        try:
            rows[(words[0], words[1], words[2])] = (int(words[3]), *map(float, words[4:8]))
        except ValueError:
            fail(f"{path}: unreadable line: {line}")
    if not rows:
        fail(f"{path} holds no arrivals")
    return rows


def insertion(args):
    trees = {corner: clock_tree(path) for corner, path in args.clock_tree}
    if sorted(trees) != sorted(CORNERS):
        fail("the clock-tree reports must cover SS, TT and FF")
    groups = [
        ("dsp_clk", "the top's own flops", [("cpr_top", "flop")]),
        ("dsp_clk", "the top's memories", [("cpr_top", "memory")]),
        ("dsp_clk", "the partitions' flops", [(f"u_partition{copy}", "flop") for copy in range(4)]),
        ("dsp_clk", "the partitions' memories", [(f"u_partition{copy}", "memory") for copy in range(4)]),
        ("fabric_clk", "the top's own flops", [("cpr_top", "flop")]),
    ]
    rows = []
    for clock, label, keys in groups:
        for corner in CORNERS:
            found = [trees[corner].get((clock, owner, pins)) for owner, pins in keys]
            if None in found:
                fail(f"the {corner} clock-tree report lacks {clock} at {label}")
            count = sum(row[0] for row in found)
            low = min(row[1] for row in found)
            high = max(row[2] for row in found)
            mean = sum(row[0] * row[3] for row in found) / count
            rows.append([f"``{clock}``", label, corner, str(count), f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}",
                         f"{high - low:.1f}"])
    return rst_table(["Clock", "Clock pins", "Corner", "Pins", "Min (ps)", "Max (ps)", "Mean (ps)", "Spread (ps)"],
                     rows, left=3)


def arrivals(args):
    data = report(args.top_report)
    rows = []
    for clock in ("dsp_clk", "fabric_clk"):
        cells = [f"``{clock}``"]
        for corner in CORNERS:
            cells.append(f"{1000 * figure(data, f'clock_arrival_{clock}_func_{corner}_ns', args.top_report):.1f}")
        rows.append(cells)
    return rst_table(["Clock", "SS (ps)", "TT (ps)", "FF (ps)"], rows)


def reset_bounds(args):
    sdc = read(args.sdc)
    match = re.search(r"^set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^}]*)\}\]",
                      sdc, re.M)
    if not match:
        fail(f"{args.sdc} holds no bound of the resets")
    bound = float(match.group(1))
    table = {}
    for corner, path in args.reset_bounds:
        lines = read(path).splitlines()
        if not lines or lines[0].split("\t") != ["port", "endpoint", "endpoints", "delay_ps", "required_ps",
                                                 "slack_ps"]:
            fail(f"{path} is not a reset bounds table")
        for line in lines[1:]:
            port, endpoint, endpoints, delay, required, slack = line.split("\t")
            table.setdefault(port, {})[corner] = (endpoint, int(endpoints), float(delay), float(slack))
    ports = match.group(2).split()
    rows = []
    for port in ports:
        if sorted(table.get(port, {})) != sorted(CORNERS):
            fail(f"the reset bounds do not give {port} at every corner")
        endpoints = {table[port][corner][0] for corner in CORNERS}
        if len(endpoints) != 1 or any(table[port][corner][1] != 1 for corner in CORNERS):
            fail(f"{port} reaches more than its synchronizer's first stage")
        endpoint = endpoints.pop().replace("$_DFF_P_", "")
        rows.append([f"``{port}``", f"``{endpoint}``", f"{bound:,.0f}"]
                    + [f"{table[port][corner][2]:.1f}" for corner in CORNERS]
                    + [f"{min(table[port][corner][3] for corner in CORNERS):.1f}"])
    return rst_table(["Port", "First stage, pin D", "Bound (ps)", "Delay SS (ps)", "Delay TT (ps)",
                      "Delay FF (ps)", "Worst slack (ps)"], rows, left=2)


def model_comparison(args):
    rows = []
    lines = read(args.model_compare).splitlines()
    if not lines or not lines[0].startswith("corner"):
        fail(f"{args.model_compare} is not a model comparison")
    for line in lines[1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) >= 8 and words[4] == "no":
            rows.append([words[0], words[1], words[2], words[3], "no arc", "", "-", "no arc", ""])
        elif len(words) == 9:
            rows.append([words[0], words[1], words[2] if words[2] == "resets" else f"``{words[2]}``", *words[3:]])
        else:
            fail(f"{args.model_compare}: unreadable line: {line}")
    return rst_table(["Corner", "Mode", "Ports", "Setup, layout", "Setup, model", "Diff", "Hold, layout",
                      "Hold, model", "Diff"], rows, left=3)


def block(args):
    top = report(args.top_report)
    partition = report(args.partition_report)
    size = json.loads(read(args.floorplan))
    die = size["die"]
    notch_x = max(x for x, y in die if 0 < x < size["width"])
    notch_y = max(y for x, y in die if 0 < y < size["height"])
    l_area = size["width"] * size["height"] - (size["width"] - notch_x) * (size["height"] - notch_y)
    channels = re.search(r"channels: PASS: .* (\d+\.\d+) to (\d+\.\d+) um", read(args.channels))
    if not channels:
        fail(f"{args.channels} holds no passing channel check")

    drops = {}
    for name, data, path in (("cpr_top", top, args.top_report), ("cpr_partition", partition, args.partition_report)):
        for item in data["checks"]["ir"]["items"]:
            found = re.match(r"drop/(\w+)", item["name"])
            value = re.match(r"([\d.]+) %", item["text"])
            if found and value and item["status"] == "pass":
                drops[(name, found.group(1))] = float(value.group(1))
        if (name, "VDD") not in drops or (name, "VSS") not in drops:
            fail(f"{path} gives no passing drop on VDD and VSS")
    points = re.findall(r"(\w+) at the (\d+) points of power.sources", " ".join(top["checks"]["ir"]["notes"]))
    if sorted(rail for rail, _ in points) != ["VDD", "VSS"]:
        fail(f"{args.top_report}: the drop check names no feed points of each rail")

    rows = [
        ["Bounding box of the top", f"{size['width']:.3f} x {size['height']:.3f} um"],
        ["Notch", f"above y = {notch_y:.3f} um and east of x = {notch_x:.3f} um"],
        ["Area of the L", f"{l_area:,.0f} um²"],
        ["Partition die", f"{figure(partition, 'die_width_um', args.partition_report):.3f} x "
                          f"{figure(partition, 'die_height_um', args.partition_report):.3f} um"],
        ["Partition core", f"{figure(partition, 'core_width_um', args.partition_report):.3f} x "
                           f"{figure(partition, 'core_height_um', args.partition_report):.3f} um"],
        ["Channels between partitions", f"{channels.group(1)} to {channels.group(2)} um"],
        ["Sign-off power, func mode at TT", f"{figure(top, 'power_mw', args.top_report):.1f} mW for the block, "
                                            f"{figure(partition, 'power_mw', args.partition_report):.1f} mW "
                                            f"for each partition"],
        ["Feed points per rail", ", ".join(f"{count} ({rail})" for rail, count in sorted(points))],
        ["Static drop, top", f"{drops[('cpr_top', 'VDD')]:.2f}% VDD, {drops[('cpr_top', 'VSS')]:.2f}% VSS"],
        ["Static drop, partition", f"{drops[('cpr_partition', 'VDD')]:.2f}% VDD, "
                                   f"{drops[('cpr_partition', 'VSS')]:.2f}% VSS"],
        ["Static drop, both levels", f"{max(drops[('cpr_top', rail)] + drops[('cpr_partition', rail)] for rail in ('VDD', 'VSS')):.2f}% "
                                     f"at most"],
    ]
    return rst_table(["Figure", "Value"], rows, left=2)


def notch(args):
    text = read(args.notch).strip()
    if not re.match(r"notch_placement \S+: PASS", text):
        fail(f"{args.notch} holds no passing notch check")
    return "::\n\n" + "".join(f"   {line}\n" for line in text.splitlines())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True, help="sign-off report.json of the top")
    parser.add_argument("--accept-open", action="store_true",
                        help="take a run whose verdict is OPEN, every failure on the pending list")
    parser.add_argument("--partition-report", required=True, help="sign-off report.json of the partition")
    parser.add_argument("--clock-tree", nargs=2, action="append", required=True, metavar=("CORNER", "REPORT"))
    parser.add_argument("--reset-bounds", nargs=2, action="append", required=True, metavar=("CORNER", "TABLE"))
    parser.add_argument("--sdc", required=True, help="the top's hand-off constraints of func mode")
    parser.add_argument("--model-compare", required=True)
    parser.add_argument("--floorplan", required=True, help="size.json of the top's floorplan")
    parser.add_argument("--channels", required=True)
    parser.add_argument("--notch", required=True)
    parser.add_argument("--out", required=True, help="folder of the tables")
    args = parser.parse_args()
    if args.accept_open:
        ACCEPTED.add("OPEN")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, make in (("insertion_delays", insertion), ("port_arrivals", arrivals), ("reset_bounds", reset_bounds),
                       ("model_against_layout", model_comparison), ("block_figures", block), ("notch", notch)):
        (out / f"{name}.rst").write_text(make(args))
        print(f"notes_tables: {out / name}.rst")


if __name__ == "__main__":
    main()
