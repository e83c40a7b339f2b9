#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        names.remove(port)
        declared = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        if not declared.search(body):
            sys.exit(f"drop_ports: no output declaration of {port}")
        if re.search(rf"^\s*wire\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", body, re.M):
            body = declared.sub("", body, count=1)
        else:
            body = declared.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire ', '')}{port};", body, count=1)

    new_header = f"module {args.top}({', '.join(names)});"
    Path(args.output).write_text(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
