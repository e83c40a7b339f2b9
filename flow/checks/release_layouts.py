#!/usr/bin/env python3
"""Holds a grade's release databases to the checksums of the release build."""

import argparse
import hashlib
import sys
from pathlib import Path

# Files that come out byte for byte the same from every build of the release commit. The SPEF
# files carry their date and the logs their times, so neither is listed.
RELEASE_FILES = [
    "cpr_partition/synth/cpr_partition.v",
    "cpr_partition/final/cpr_partition.def",
    "cpr_partition/final/cpr_partition.odb",
    "cpr_partition/final/cpr_partition.v",
    "cpr_partition/final/cpr_partition_supplies.v",
    "cpr_partition/final/cpr_partition.gds",
    "cpr_partition/abstract/cpr_partition.lef",
    "cpr_partition/abstract/cpr_partition_ss.lib",
    "cpr_partition/abstract/cpr_partition_tt.lib",
    "cpr_partition/abstract/cpr_partition_ff.lib",
    "cpr_top/synth/cpr_top.v",
    "cpr_top/final/cpr_top.def",
    "cpr_top/final/cpr_top.odb",
    "cpr_top/final/cpr_top.v",
    "cpr_top/final/cpr_top_supplies.v",
    "cpr_top/final/cpr_top.gds",
]

# Abstracts of the hand-off, which a metal-only change must leave as the release handed them off
HANDOFF_FILES = [
    "handoff/cpr_partition/cpr_partition.lef",
    "handoff/cpr_top/cpr_top.lef",
]

SETS = {"databases": RELEASE_FILES, "abstracts": HANDOFF_FILES}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(list_path, builds, release):
    lines = [f"# Checksums of the release {release} databases and hand-off abstracts of both grades, written",
             "# by flow/checks/release_layouts.py --write (make release-layouts-list) from the release build;",
             "# never edited by hand.",
             "# grade  sha256  file under the grade's build folder"]
    names = RELEASE_FILES + HANDOFF_FILES
    for grade, folder in builds:
        for name in names:
            lines.append(f"{grade}  {digest(Path(folder) / name)}  {name}")
    Path(list_path).write_text("\n".join(lines) + "\n")
    print(f"release_layouts: wrote {len(builds) * len(names)} checksums to {list_path}")
    return 0


def check(list_path, grade, folder, release, wanted):
    expected = {}
    for number, line in enumerate(Path(list_path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or len(words[1]) != 64:
            print(f"release_layouts: FAIL: {list_path} line {number} is not 'grade sha256 file'")
            return 1
        if words[0] == grade and words[2] in wanted:
            expected[words[2]] = words[1]

    problems = []
    if sorted(expected) != sorted(wanted):
        problems.append(f"the list holds {len(expected)} of the {len(wanted)} files of grade {grade} that the script names")
    for name, sha in sorted(expected.items()):
        path = Path(folder) / name
        if not path.is_file():
            problems.append(f"{path} is missing")
            continue
        found = digest(path)
        print(f"{'same' if found == sha else 'DIFFERS'}  {path}")
        if found != sha:
            problems.append(f"{path} differs from release {release}")
    for problem in problems:
        print(f"problem: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"release_layouts {grade}: {verdict}: {len(expected) - len(problems)} of {len(expected)} files in {folder} "
          f"equal release {release}'s ({', '.join(sorted({Path(name).suffix.lstrip('.') for name in wanted}))})")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--release", default="1.5")
    parser.add_argument("--grade", nargs=2, action="append", metavar=("GRADE", "BUILD"), required=True,
                        help="a grade and its build folder; one to check, each to write")
    parser.add_argument("--set", choices=sorted(SETS), default="databases", help="the files to check")
    parser.add_argument("--write", action="store_true", help="write the list from the builds given")
    args = parser.parse_args()

    if args.write:
        return write(args.list, args.grade, args.release)
    if len(args.grade) != 1:
        parser.error("check one grade at a time")
    return check(args.list, *args.grade[0], args.release, SETS[args.set])


if __name__ == "__main__":
    sys.exit(main())
