#!/usr/bin/env python3
"""Design description of a speed grade, written from the 800 MHz one with the grade's clocks."""

import argparse
import json
import re
import sys
from pathlib import Path

GRADES = {
    # dsp_clk and fabric_clk in ns. The fabric follows the bench, which clocks it at twice the
    # dsp_clk period; the 900 MHz part's own fabric runs at 2.5 ns, which this covers.
    "900": {"dsp_clk": 1.111, "fabric_clk": 2.222},
}

# The bench's second cases move the fabric clock off the exact ratio. At 800 MHz they take
# 2.513 ns, so that the phase walks, and the faster grade takes its product's 2.5 ns (9 to 4).
FABRIC_CASE_PERIODS = {
    "900": {"2.513": "2.5"},
}


def grade_design(base, grade):
    periods = GRADES[grade]
    design = json.loads(json.dumps(base))
    seen = set()
    for clock in design["clocks"]:
        port = clock["port"]
        if port not in periods:
            raise ValueError(f"no {grade} period for clock port {port}")
        clock["period_ns"] = periods[port]
        clock["target_ns"] = periods[port]
        seen.add(port)
    if "dsp_clk" not in seen:
        raise ValueError("design has no dsp_clk")
    design = json.loads(re.sub(r"\+fabric_period_ns=([0-9.]+)", lambda m: "+fabric_period_ns="
                               + fabric_case_period(m.group(1), grade), json.dumps(design)))
    return design


def fabric_case_period(period, grade):
    periods = FABRIC_CASE_PERIODS[grade]
    if period not in periods:
        raise ValueError(f"no {grade} fabric period for a bench case at {period} ns")
    return periods[period]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path)
    parser.add_argument("--grade", required=True, choices=sorted(GRADES))
    parser.add_argument("--out", type=Path, help="write here; without it, compare with --check")
    parser.add_argument("--check", type=Path, help="fail unless this file equals the generated one")
    args = parser.parse_args()

    text = json.dumps(grade_design(json.loads(args.base.read_text()), args.grade), indent=2) + "\n"
    if args.out:
        args.out.write_text(text)
        print(f"grade_design: wrote {args.out}")
        return 0
    if args.check:
        if not args.check.exists() or args.check.read_text() != text:
            print(f"grade_design: FAIL: {args.check} differs from {args.base} at grade {args.grade}; "
                  "run make grade-designs")
            return 1
        print(f"grade_design: PASS: {args.check} follows {args.base}")
        return 0
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
