"""Release 1.2 power targets: the steady-window figures of a build against release 1.1 restated.

Targets (specification, section Power recovery):
  - the block's standard cells, func mode at TT, at most SHARE of release 1.1;
  - each level's own standard cells, func mode at TT, not above release 1.1;
  - the block's standard cells in scan shift at TT not above release 1.1;
  - the block's leakage at SS (func mode) not above release 1.1.
Both files are the JSON that flow/power/power_groups.py writes.
"""

import argparse
import json
import sys
from pathlib import Path


def figure(data, path, mode, corner, level, *keys):
    try:
        value = data["runs"][mode][corner][level]
        for key in keys:
            value = value[key]
        return float(value)
    except (KeyError, TypeError, ValueError):
        sys.exit(f"power_targets: FAIL: {path} has no {mode} {corner} {level} {'.'.join(keys)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="release 1.1 restated in the window")
    parser.add_argument("--measured", required=True, help="this build in the window")
    parser.add_argument("--share", type=float, default=0.90, help="bound on the block's func TT figure")
    parser.add_argument("--out", help="table written here as well")
    args = parser.parse_args()

    data = {}
    for name in ("reference", "measured"):
        path = getattr(args, name)
        if not Path(path).is_file():
            sys.exit(f"power_targets: FAIL: {path} is missing")
        try:
            data[name] = json.loads(Path(path).read_text())
        except json.JSONDecodeError as error:
            sys.exit(f"power_targets: FAIL: {path}: {error}")

    targets = [
        ("block standard cells, func TT", ("func", "TT", "block", "standard_cells_mw"), args.share),
        ("partition standard cells, func TT", ("func", "TT", "cpr_partition", "standard_cells_mw"), 1.0),
        ("top standard cells, func TT", ("func", "TT", "cpr_top", "standard_cells_mw"), 1.0),
        ("block standard cells, shift TT", ("shift", "TT", "block", "standard_cells_mw"), 1.0),
        ("block leakage, func SS", ("func", "SS", "block", "groups_mw", "leakage"), 1.0),
    ]
    lines = [f"{'target':<36} {'release 1.1':>12} {'this build':>11} {'ratio':>7} {'bound':>7}  verdict"]
    missed = []
    for name, (mode, corner, level, *keys), share in targets:
        reference = figure(data["reference"], args.reference, mode, corner, level, *keys)
        measured = figure(data["measured"], args.measured, mode, corner, level, *keys)
        if reference <= 0:
            sys.exit(f"power_targets: FAIL: {args.reference}: {name} is {reference}")
        ratio = measured / reference
        verdict = "met" if ratio <= share else "MISSED"
        if verdict != "met":
            missed.append(f"{name} {measured:.3f} mW, {ratio:.3f} of release 1.1 (bound {share:.2f})")
        lines.append(f"{name:<36} {reference:>12.3f} {measured:>11.3f} {ratio:>7.3f} {share:>7.2f}  {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    if missed:
        print("power_targets: FAIL: " + "; ".join(missed))
        sys.exit(1)
    print(f"power_targets: PASS: {len(targets)} targets met")


if __name__ == "__main__":
    main()
