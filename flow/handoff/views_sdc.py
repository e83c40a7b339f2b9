"""Constraints for the top's timing models: no port driver or load, resets without an arc, and the
ports named free without their constant."""

import argparse
import re
import sys
from pathlib import Path

# A model writes every check arc against a clock pin, so a bound that ignores clock latency
# comes out optimistic by the insertion delay. The resets are modelled as the asynchronous
# inputs they are, with no arc, and the hand-off carries their bound separately.
RESET_BOUND = re.compile(r"^set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^}]*)\}\]\s*$")

# A model written with a port held constant has no arc on it, so a port that func mode holds
# (scan_en) can be left free. The chip's functional constraints then apply the constant.
CONSTANT = re.compile(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^]}]*)\}?\]\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--free", nargs="+", default=[], help="ports whose case analysis is left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kept = []
    replaced = []
    freed = []
    for line in Path(args.sdc).read_text().splitlines():
        if re.match(r"^(set_driving_cell|set_load)\b", line):
            continue
        if (match := CONSTANT.match(line)) and set(match.group(1).split()) <= set(args.free):
            freed += match.group(1).split()
            continue
        if match := RESET_BOUND.match(line):
            ports = match.group(1).split()
            if sorted(ports) != sorted(args.resets):
                sys.exit(f"views_sdc: {args.sdc}: the reset bound names {ports}, not {args.resets}")
            kept.append(f"set_false_path -from [get_ports {{{' '.join(ports)}}}]")
            replaced += ports
            continue
        kept.append(line)

    if sorted(replaced) != sorted(args.resets):
        sys.exit(f"views_sdc: {args.sdc} holds no bound of the resets {args.resets} that ignores clock latency")
    if sorted(freed) != sorted(args.free):
        sys.exit(f"views_sdc: {args.sdc} holds no constant on {' '.join(sorted(set(args.free) - set(freed)))}")
    Path(args.out).write_text("\n".join(kept) + "\n")
    print(f"{args.out}: resets {' '.join(args.resets)} without an arc"
          + (f", {' '.join(args.free)} free" if args.free else ""))


if __name__ == "__main__":
    main()
