"""Wrap a level's model in a top module with the same ports, for timing the model as a cell."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the level, whose port declarations are copied")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    start = text.find(f"module {args.module} ")
    if start < 0:
        sys.exit(f"{args.netlist}: no module {args.module}")
    body = text[start:text.index("endmodule", start)]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not ports:
        sys.exit(f"{args.netlist}: module {args.module} declares no ports")

    names = [name for _, _, name in ports]
    lines = [f"module {args.module}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.module} u_block (\n    {connections});", "endmodule"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(names)} ports of {args.module}")


if __name__ == "__main__":
    main()
