#!/usr/bin/env python3
"""Run-time additions to the kit's cell models: LVT shells, and plain scan flops for Verilator."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = """module SDFH{drive}_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="*", help="RVT cell models to give LVT shells")
    parser.add_argument("--out", help="file of LVT shells")
    parser.add_argument("--scan-flops", help="file of plain SDFH models")
    parser.add_argument("--clock-gates", help="file of the other clock-gate drives, as shells around ICGx1")
    parser.add_argument("--kit-sequential", help="the kit's sequential models, for the clock-gate names")
    args = parser.parse_args()

    # Verilator updates the kit's sequential tables at once rather than as non-blocking
    # assignments, so a flop in a chain can take its neighbor's new value at the same edge.
    # The scan flops get plain models of the same function for that simulator.
    if args.scan_flops:
        text = "// SDFH: QN takes the inverse of SI in shift and of D otherwise\n`timescale 1ns/10ps\n\n"
        text += "\n".join(SCAN_FLOP.format(drive=drive) for drive in ("x1", "x2", "x3", "x4"))
        Path(args.scan_flops).parent.mkdir(parents=True, exist_ok=True)
        Path(args.scan_flops).write_text(text)
        args.models.append(args.scan_flops)

    # Every clock-gate drive takes the function of our ICGx1 model.
    if args.clock_gates:
        names = re.findall(r"\bmodule\s+(ICG\w+)_ASAP7_75t_R\b", Path(args.kit_sequential).read_text())
        text = "// Clock gates of every drive, on the ICGx1 model\n`timescale 1ns/10ps\n\n"
        for name in sorted(set(names) - {"ICGx1"}):
            text += (f"module {name}_ASAP7_75t_R (GCLK, ENA, SE, CLK);\n    output GCLK;\n    input ENA, SE, CLK;\n"
                     f"    ICGx1_ASAP7_75t_R twin (.*);\nendmodule\n\n")
        Path(args.clock_gates).parent.mkdir(parents=True, exist_ok=True)
        Path(args.clock_gates).write_text(text)
        args.models.append(args.clock_gates)
    if not args.out:
        return 0

    # The kit ships its cell models for RVT alone. An LVT cell has the same function, so each
    # gets a shell of the same ports around its RVT twin.
    lines = ["// LVT shells around RVT cell models", "`timescale 1ns/10ps", ""]
    count = 0
    for path in args.models:
        text = Path(path).read_text()
        for name, ports, body in re.findall(r"\bmodule\s+(\w+_ASAP7_75t_)R\s*(\([^)]*\))?\s*;(.*?)\bendmodule", text, re.S):
            lines.append(f"module {name}L {ports.strip()};" if ports else f"module {name}L;")
            for direction in ("output", "input"):
                for match in re.findall(rf"^\s*{direction}\s+(?:reg\s+)?([^;]+);", body, re.M):
                    lines.append(f"    {direction} {match.strip()};")
            if ports:
                lines.append(f"    {name}R twin (.*);")
            lines += ["endmodule", ""]
            count += 1
    if not count:
        print(f"cell_models: no RVT model in {' '.join(args.models)}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
