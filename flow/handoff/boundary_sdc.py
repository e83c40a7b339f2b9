"""Constraints of a level that name only its ports and clocks, for timing its model."""

import argparse
import re
import sys
from pathlib import Path

INNER = re.compile(r"\bget_(cells|pins|nets)\b")


def commands(text):
    command = []
    depth = 0
    for line in text.splitlines():
        command.append(line)
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth <= 0 and not line.rstrip().endswith("\\"):
            yield "\n".join(command)
            command = []
            depth = 0
    if command:
        sys.exit("the constraints end inside an unfinished command")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inner_variables = set()
    kept = []
    dropped = 0
    for command in commands(Path(args.sdc).read_text()):
        words = command.split()
        uses_inner = INNER.search(command) or any(f"${name}" in command for name in inner_variables)
        if uses_inner:
            if words[:1] == ["set"] and len(words) > 1:
                inner_variables.add(words[1])
            dropped += 1
            continue
        kept.append(command)

    if not any(command.lstrip().startswith("set_input_delay") for command in kept):
        sys.exit(f"{args.sdc}: no input delay is left at the ports")
    Path(args.out).write_text("\n".join(kept) + "\n")
    print(f"{args.out}: {dropped} commands on inner objects left out")


if __name__ == "__main__":
    main()
