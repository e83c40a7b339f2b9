#!/usr/bin/env python3
"""Design description of the patched copy: sources, bench and model from the copy, and the
change's constraints."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the release's design description")
    parser.add_argument("--root", required=True, help="folder of the patched copy")
    parser.add_argument("--cases", required=True, help="folder of the patched model's test cases")
    parser.add_argument("--sdc", required=True, help="the change's constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    root = Path(args.root)

    def copied(path):
        if not (root / path).is_file():
            sys.exit(f"design_copy: {root / path} is missing")
        return str(root / path)

    design["files"] = [copied(path) for path in design["files"]]
    design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
    design["model"] = copied(design["model"])
    design["flow"]["sdc"] = [args.sdc]

    # The bench reads its cases from the folder that its plusarg names
    if not Path(args.cases).is_dir():
        sys.exit(f"design_copy: {args.cases} is missing")
    design["bench"]["data"] = [args.cases]
    design["bench"]["plusargs"] = [f"{plusarg} +cases={args.cases}" for plusarg in design["bench"]["plusargs"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_copy: {args.out} names {len(design['files'])} sources of {root}")


if __name__ == "__main__":
    main()
