"""The ECO's except list and goals in its sign-off configuration, from the plan made before the layout run."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

GOALS_START = "# The ECO's own figures against the plan's estimate"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="summary.json of the ECO's plan")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--margin", type=float, required=True, help="fraction added to each estimate")
    parser.add_argument("--hold-buffers", type=int, required=True, help="buffers the plan allows for repair")
    args = parser.parse_args()

    plan = json.loads(Path(args.summary).read_text())
    flops = [member for members in plan["chains"].values() for member in members]
    names = sorted(plan["removed"]) + sorted(flops)
    if not names:
        sys.exit("frozen_except: the plan removes and adds no cell")
    text = Path(args.toml).read_text()
    listing = "except = [" + ", ".join(json.dumps(name) for name in names) + "]"
    text, count = re.subn(r"^except = \[.*\]$", lambda _: listing, text, flags=re.M)
    if count != 1:
        sys.exit(f"frozen_except: {args.toml} holds {count} except lists, not one")

    added = plan["cells_added_logic"] + plan["cells_added_flops"] + args.hold_buffers
    estimates = {
        "cells_moved": 0,
        "cells_added": math.ceil(added * (1 + args.margin)),
        "cells_removed": math.ceil(plan["cells_removed"] * (1 + args.margin)),
        "nets_rerouted": math.ceil((plan["nets_touched"] + 2 * args.hold_buffers) * (1 + args.margin)),
    }
    if GOALS_START not in text:
        sys.exit(f"frozen_except: {args.toml} has no goals section of the ECO")
    text = text[:text.index(GOALS_START)]
    text += (f"{GOALS_START} ({plan['cells_added_logic']} logic cells, {plan['cells_added_flops']} flops and up to\n"
             f"# {args.hold_buffers} repair buffers added, {plan['cells_removed']} cells removed, {plan['nets_touched']} "
             f"nets touched, and {args.margin:.0%} margin), written by make eco-frozen\n")
    for figure, bound in estimates.items():
        text += f'[[goal]]\nfigure = "{figure}"\nmax = {bound}\n\n'
    Path(args.toml).write_text(text.rstrip("\n") + "\n")
    print(f"frozen_except: {len(names)} cells excepted; goals {estimates}")


if __name__ == "__main__":
    main()
