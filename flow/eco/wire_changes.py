#!/usr/bin/env python3
"""Nets whose pins or wires differ between two DEF files of one design."""

import argparse
import re


def read_nets(path):
    """Each signal net's pins and wiring, as text with the spacing taken out."""
    nets = {}
    inside = False
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = re.match(r"^NETS\s+\d+\s*;", stripped) is not None
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1]
                parts = []
            parts.append(" ".join(stripped.split()))
            if stripped.endswith(";") and name is not None:
                nets[name] = " ".join(parts)
                name = None
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    for name in added:
        print(f"new      {name}")
    for name in removed:
        print(f"gone     {name}")
    for name in changed:
        print(f"changed  {name}")
    print(f"{len(changed) + len(added)} nets rerouted: {len(added)} new, {len(changed)} changed, {len(removed)} gone, "
          f"of {len(after)}")


if __name__ == "__main__":
    main()
