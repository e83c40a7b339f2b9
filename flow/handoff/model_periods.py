"""The top's model with scan_en free, with the minimum period of each clock from the model written
with scan_en at 0."""

import argparse
import re
import sys
from pathlib import Path

MINIMUM_PERIOD = re.compile(r"(timing_type\s*:\s*minimum_period\s*;.*?)(?=\btiming\s*\(\s*\)|\Z)", re.S)


def fail(message):
    sys.exit(f"model_periods: FAIL: {message}")


# Each pin's body in a Liberty file, by name
def pins(text, path):
    bodies = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        depth = 1
        end = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            if not brace:
                fail(f"{path}: pin {match.group(1)} never ends")
            end = brace.end()
            depth += 1 if text[end - 1] == "{" else -1
        bodies[match.group(1)] = (match.end(), end)
    if not bodies:
        fail(f"{path} has no pins")
    return bodies


def same(text):
    return re.sub(r"\btemplate_\d+\b", "template", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--free", required=True, help="model written with the pin free")
    parser.add_argument("--held", required=True, help="model written with the pin at its func-mode constant")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    free = Path(args.free).read_text()
    held = Path(args.held).read_text()
    free_pins = pins(free, args.free)
    held_pins = pins(held, args.held)
    if sorted(free_pins) != sorted(held_pins):
        fail(f"{args.free} and {args.held} have different pins")

    # Take each clock's minimum period from the held model, last in the file first
    periods = []
    for clock in sorted(args.clocks, key=lambda name: free_pins[name][0], reverse=True):
        start, end = free_pins[clock]
        body = free[start:end]
        free_period = MINIMUM_PERIOD.search(body)
        held_period = MINIMUM_PERIOD.search(held[slice(*held_pins[clock])])
        if not free_period or not held_period:
            fail(f"{clock} has no minimum period in both models")
        values = [re.findall(r'values\s*\(\s*"([^"]*)"', period.group(1)) for period in (free_period, held_period)]
        body = body[:free_period.start()] + held_period.group(1) + body[free_period.end():]
        free = free[:start] + body + free[end:]
        periods.append(f"{clock} {values[0][0]} ps with {args.pin} free, {values[1][0]} ps at its constant")
    free_pins = pins(free, args.free)

    # Every other arc must be the held model's, and the pin must gain setup and hold
    differ = [name for name in held_pins if name != args.pin
              and same(free[slice(*free_pins[name])]) != same(held[slice(*held_pins[name])])]
    if differ:
        fail(f"the models differ on {', '.join(differ[:10])} besides {args.pin}")
    kinds = set(re.findall(r"timing_type\s*:\s*(\w+)\s*;", free[slice(*free_pins[args.pin])]))
    if not any(kind.startswith("setup") for kind in kinds) or not any(kind.startswith("hold") for kind in kinds):
        fail(f"{args.free} has no setup and hold on {args.pin}")

    Path(args.out).write_text(free)
    print(f"{args.out}: {args.pin} with {', '.join(sorted(kinds))}; minimum period of " + "; ".join(periods))
    print(f"model_periods: PASS: {args.out}")


if __name__ == "__main__":
    main()
