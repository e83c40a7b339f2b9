"""Constraints for the top's timing models: no port driver or load, and resets without an arc."""

import argparse
import re
import sys
from pathlib import Path

# A model writes every check arc against a clock pin, so a bound that ignores clock latency
# comes out optimistic by the insertion delay. The resets are modelled as the asynchronous
# inputs they are, with no arc, and the hand-off carries their bound separately.
RESET_BOUND = re.compile(r"^set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^}]*)\}\]\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kept = []
    replaced = []
    for line in Path(args.sdc).read_text().splitlines():
        if re.match(r"^(set_driving_cell|set_load)\b", line):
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
    Path(args.out).write_text("\n".join(kept) + "\n")
    print(f"{args.out}: resets {' '.join(args.resets)} without an arc")


if __name__ == "__main__":
    main()
