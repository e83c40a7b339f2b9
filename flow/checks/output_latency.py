#!/usr/bin/env python3
"""Output latency of every subcarrier, from the testbench's logs."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^sc(\d) first marker latency (\d+) cycles", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--subcarriers", type=int, default=4)
    args = parser.parse_args()

    latencies = {}
    for path in args.logs:
        for subcarrier, cycles in LINE.findall(Path(path).read_text()):
            latencies.setdefault(int(subcarrier), set()).add(int(cycles))
    for subcarrier in range(args.subcarriers):
        seen = ", ".join(str(value) for value in sorted(latencies.get(subcarrier, ()))) or "none"
        print(f"sc{subcarrier}  {seen}")

    values = set().union(*latencies.values()) if latencies else set()
    missing = [subcarrier for subcarrier in range(args.subcarriers) if subcarrier not in latencies]
    passed = not missing and len(values) == 1
    figure = f"{values.pop()} cycles" if len(values) == 1 else "latencies " + ", ".join(str(v) for v in sorted(values))
    print(f"output_latency: {'PASS' if passed else 'FAIL'}: {figure} on {args.subcarriers - len(missing)} of "
          f"{args.subcarriers} subcarriers, from {len(args.logs)} logs")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
