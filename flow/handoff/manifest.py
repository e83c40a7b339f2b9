"""Manifest of the hand-off folder: size and SHA-256 of every file."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    out = Path(args.out)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path != out)
    if not files:
        sys.exit(f"manifest: {folder} holds no files")
    lines = ["sha256\tbytes\tfile"]
    total = 0
    for path in files:
        size = path.stat().st_size
        if size == 0:
            sys.exit(f"manifest: {path} is empty")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        lines.append(f"{digest.hexdigest()}\t{size}\t{path.relative_to(folder)}")
        total += size
    out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(files)} files, {total / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
