#!/usr/bin/env python3
"""Utilization of the routed partition against its target."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from lefdef import read_def, read_lef, read_settings, read_tech_setup  # noqa: E402
from utilization import measure  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    target = float(settings["target_utilization"])
    band = float(settings["utilization_band"])
    tech = read_tech_setup(args.tech)
    figures = measure(read_def(args.def_file), read_lef(tech["tech_cell_lefs"] + tech["tech_macro_lefs"]))

    utilization = figures["utilization"]
    passed = figures["cells"] > 0 and abs(utilization - target) <= band
    print(f"partition_utilization: {'PASS' if passed else 'FAIL'}: {utilization:.1f}% "
          f"(target {target:g}% within {band:g} points), {figures['cells']} cells in "
          f"{figures['core_width']:.2f} x {figures['core_height']:.2f} um")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
