"""Generated tables of the integration notes: write them into the document, or check that it holds them."""

import argparse
import difflib
import re
import sys
from pathlib import Path

BEGIN = re.compile(r"^\.\. generated table: (\w+)$")
END = ".. end of generated table"
GRADE_PREFIX = "grade_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document")
    parser.add_argument("--tables", required=True, help="folder of NAME.rst tables")
    parser.add_argument("--update", action="store_true", help="write the tables into the document")
    parser.add_argument("--out", help="report of the check")
    parser.add_argument("--prefix", default="", help="the document names these tables with this prefix (a grade's)")
    parser.add_argument("--names", nargs="*", help="only these tables of the folder")
    args = parser.parse_args()

    tables = {args.prefix + path.stem: path.read_text() for path in sorted(Path(args.tables).glob("*.rst"))
              if args.names is None or path.stem in args.names}
    if args.names is not None and len(tables) != len(set(args.names)):
        sys.exit(f"integration_tables: FAIL: {args.tables} lacks some of {' '.join(args.names)}")
    lines = Path(args.document).read_text().splitlines(keepends=True)
    written = []
    seen = []
    index = 0
    while index < len(lines):
        written.append(lines[index])
        match = BEGIN.match(lines[index].rstrip("\n"))
        index += 1
        if not match:
            continue
        name = match.group(1)
        # another grade's tables, or the main ones while a grade's are written
        if not name.startswith(args.prefix) or (not args.prefix and name.startswith(GRADE_PREFIX)):
            continue
        if name not in tables:
            sys.exit(f"integration_tables: FAIL: {args.document} asks for table {name}, which {args.tables} lacks")
        end = next((position for position in range(index, len(lines)) if lines[position].rstrip("\n") == END), None)
        if end is None:
            sys.exit(f"integration_tables: FAIL: table {name} in {args.document} has no end marker")
        written += ["\n", tables[name], "\n"]
        index = end
        seen.append(name)
    missing = sorted(set(tables) - set(seen))
    if missing:
        sys.exit(f"integration_tables: FAIL: {args.document} holds no place for {', '.join(missing)}")

    text = "".join(written)
    old = "".join(lines)
    if args.update:
        Path(args.document).write_text(text)
        print(f"integration_tables: {len(seen)} tables written into {args.document}")
        return
    difference = list(difflib.unified_diff(old.splitlines(), text.splitlines(), args.document, "build", lineterm=""))
    summary = (f"integration_tables: PASS: {len(seen)} tables in {args.document} equal the build's" if not difference
               else f"integration_tables: FAIL: {args.document} differs from the build's tables ('make integration-notes')")
    if args.out:
        Path(args.out).write_text("\n".join(difference + [summary]) + "\n")
    print("\n".join(difference[:40] + [summary]))
    sys.exit(1 if difference else 0)


if __name__ == "__main__":
    main()
