#!/usr/bin/env python3
"""Bad copies of a netlist, DEF or timing view, which the own checks must reject."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import strip_comments  # noqa: E402


def scan_enable(text):
    """The first scan flop loses its scan enable, so it captures functional data while shifting."""
    match = re.search(r"SDFHx\d_ASAP7_75t_\w+\s+[^;]*?\.SE\(([^()]*)\)", text, re.S)
    if not match:
        raise ValueError("no scan flop")
    return text[:match.start(1)] + "1'b0" + text[match.end(1):]


def clock_gate_test_enable(text):
    """Every clock gate loses its test enable, so in shift it opens only when its enable is on."""
    count = 0

    def tie(match):
        nonlocal count
        count += 1
        return re.sub(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b0)", match.group(0))
    gates = len(re.findall(r"^\s*ICG\w+_ASAP7_75t_\w+\s", text, re.M))
    text = re.sub(r"\bICG\w+_ASAP7_75t_\w+\s+[^;]*?\.SE\([^()]*\)[^;]*;", tie, text, flags=re.S)
    if not count or count != gates:
        raise ValueError(f"SE found on {count} of {gates} clock gates")
    print(f"spoil: {count} clock gates with SE tied to 1'b0")
    return text


def clock_gate_pin(text, pin, value, instance=None):
    """One clock gate gets PIN tied to VALUE: the named gate, or else the first in the netlist."""
    for match in re.finditer(r"\bICG\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(([^;]*)\)\s*;", text, re.S):
        name = match.group(1).lstrip("\\")
        if instance and name != instance:
            continue
        connection = re.search(rf"\.{pin}\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(2), re.S)
        if not connection:
            raise ValueError(f"clock gate {name} has no {pin}")
        start = match.start(2) + connection.start(1)
        print(f"spoil: {pin} of {name} tied to 1'b{value}, was {connection.group(1).strip()}")
        return text[:start] + f"1'b{value} " + text[match.start(2) + connection.end(1):]
    raise ValueError(f"no clock gate {instance or ''}".strip())


def components(text, edit):
    """Applies EDIT to each component statement of a DEF; one that gives None is dropped."""
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M).end()
    end = text.index("END COMPONENTS", start)
    statements = text[start:end].split(";")
    edited = [edit(index, statement) for index, statement in enumerate(statements[:-1])]
    kept = [statement + ";" for statement in edited if statement is not None]
    return text[:start] + "".join(kept) + statements[-1] + text[end:]


def spare_tie(text):
    """The first spare gate's first input comes off its tie, as a metal change might leave it."""
    match = re.search(r"\(\s*(spare_\d+_gate_\d+)\s+\w+\s*\)", text[text.index("\nNETS "):])
    if not match:
        raise ValueError("no spare gate on a net")
    start = text.index("\nNETS ") + match.start()
    print(f"spoil: {match.group(1)} taken off its tie")
    return text[:start] + text[start + len(match.group(0)):]


def spare_clock(text):
    """The first fabric spare flop is clocked from the net of the first spare flop of the level's
    own clock, as a flop of the wrong tree would be."""
    nets = text.index("\nNETS ")
    fabric = re.search(r"\(\s*(spare_fabric_\d+_flop)\s+CLK\s*\)", text[nets:])
    own = re.search(r"\(\s*(spare_\d+_flop)\s+CLK\s*\)", text[nets:])
    if not fabric or not own:
        raise ValueError("no fabric spare flop, or no spare flop of the level's own clock")
    name = fabric.group(1)
    start, end = nets + fabric.start(), nets + fabric.end()
    text = text[:start] + text[end:]
    position = text.index(own.group(0), nets) + len(own.group(0))
    print(f"spoil: {name} clocked from the net of {own.group(1)}")
    return text[:position] + f" ( {name} CLK )" + text[position:]


def slow_view(text, delay):
    """Every clock-to-output arc of a Liberty view gets DELAY more, as from too much wire capacitance."""
    found = 0
    pieces = []
    position = 0
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        group = text[match.start():end + 1]
        if re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
            found += 1
            group = re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)",
                           lambda table: table.group(1) + re.sub(
                               r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?",
                               lambda number: f"{float(number.group(0)) + delay:.2f}", table.group(2)),
                           group)
        pieces.append(text[position:match.start()] + group)
        position = end + 1
    if not found:
        raise ValueError("no clock-to-output arc")
    return "".join(pieces) + text[position:]


def unchecked_scan_enable(text):
    """The scan_en pin of a Liberty view loses its timing groups, as in a view written with scan_en held at 0."""
    match = re.search(r'\bpin\s*\(\s*"?scan_en"?\s*\)\s*\{', text)
    if not match:
        raise ValueError("no pin scan_en")
    depth = 1
    end = match.end()
    while depth:
        end = re.compile(r"[{}]").search(text, end).end()
        depth += 1 if text[end - 1] == "{" else -1
    body = text[match.end():end - 1]
    first = re.search(r"\btiming\s*\(\s*\)", body)
    if not first:
        raise ValueError("scan_en has no timing group")
    return text[:match.end()] + body[:first.start()] + "\n    " + text[end - 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("how", choices=["scan-enable", "clock-gate-test-enable", "clock-gate-pin", "thin", "move",
                                        "unplace", "slvt", "slow-view", "unchecked-scan-enable", "spare-tie",
                                        "spare-clock"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", help="component to move, or clock gate to tie")
    parser.add_argument("--pin", choices=["ENA", "SE"], default="ENA", help="clock-gate pin to tie")
    parser.add_argument("--value", type=int, choices=[0, 1], default=1, help="level the clock-gate pin is tied to")
    parser.add_argument("--dx", type=float, default=10.0, help="move east by this, um")
    parser.add_argument("--delay", type=float, default=10.0, help="added to each clock-to-output arc, ps")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    if args.how == "scan-enable":
        text = scan_enable(strip_comments(text))
    elif args.how == "clock-gate-test-enable":
        text = clock_gate_test_enable(strip_comments(text))
    elif args.how == "clock-gate-pin":
        text = clock_gate_pin(strip_comments(text), args.pin, args.value, args.instance)
    elif args.how == "spare-tie":
        text = spare_tie(text)
    elif args.how == "spare-clock":
        text = spare_clock(text)
    elif args.how == "slow-view":
        text = slow_view(text, args.delay)
    elif args.how == "unchecked-scan-enable":
        text = unchecked_scan_enable(text)
    elif args.how == "thin":
        # Every second standard cell goes, which halves the utilization.
        def thin(index, statement):
            return None if index % 2 and "_ASAP7_75t_" in statement and "TAPCELL" not in statement else statement
        text = components(text, thin)
    elif args.how == "move":
        units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

        def move(index, statement):
            words = statement.split()
            if len(words) < 2 or words[1] != args.instance:
                return statement
            return re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          lambda point: f"( {int(point.group(1)) + round(args.dx * units)} {point.group(2)} )", statement, count=1)
        text = components(text, move)
    elif args.how == "slvt":
        # The first logic cell becomes its SLVT twin.
        done = []

        def slvt(index, statement):
            match = re.search(r"\s(\w+_ASAP7_75t_)(R|L)\s", statement)
            if done or not match or match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                return statement
            done.append(index)
            return statement[:match.start(2)] + "SL" + statement[match.end(2):]
        text = components(text, slvt)
    else:
        # The first standard cell loses its placement.
        done = []

        def unplace(index, statement):
            if done or "_ASAP7_75t_" not in statement or "TAPCELL" in statement:
                return statement
            done.append(index)
            return re.sub(r"\+\s+(PLACED|FIXED)\s+\([^)]*\)\s+\w+", "+ UNPLACED", statement)
        text = components(text, unplace)
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
