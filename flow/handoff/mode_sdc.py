"""A level's constraints for one mode, with the mode's choices resolved."""

import argparse
import re
import sys
from pathlib import Path

MODES = {"func": 0, "shift": 1}


def read_lines(path, depth=0):
    """The constraints' lines, with each project file that they source, by a path from the project's
    root, written in its place, so that the mode's file stands alone. A tool's own file, sourced by
    its full path, is left as a source line."""
    lines = []
    for line in Path(path).read_text().splitlines():
        sourced = re.fullmatch(r"\s*source\s+([^/\s]\S*)\s*", line)
        if sourced and depth < 4:
            lines += read_lines(sourced.group(1), depth + 1)
        elif sourced:
            sys.exit(f"{path}: sources nested too deep at {sourced.group(1)}")
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--grade", default="800", help="speed grade, which the constraints read from CPR_GRADE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shift = MODES[args.mode]
    lines = read_lines(args.sdc)
    out = []
    in_choice = False
    in_grade = False
    in_switch = False
    mode_block = None
    block_indent = 0
    block_depth = 0
    grade_values = {}
    grades_seen = []
    for number, line in enumerate(lines, 1):
        text = line.strip()

        # The block that picks the speed grade, and the figures of each grade
        if text == "set grade 800":
            in_grade = True
            continue
        if in_grade:
            if text == "}":
                in_grade = False
            continue
        if text == "switch -- $grade {":
            in_switch = True
            continue
        if in_switch:
            if text == "}":
                in_switch = False
                continue
            entry = re.fullmatch(r"(\d+) \{ (.*) \}", text)
            if entry:
                grades_seen.append(entry.group(1))
                if entry.group(1) == args.grade:
                    for name, value in re.findall(r"set (\w+) (\S+?);?(?=\s|$)", entry.group(2)):
                        grade_values[name] = value
            elif not text.startswith("default"):
                sys.exit(f"{args.sdc}:{number}: unread speed grade entry: {text}")
            continue
        if text.startswith("# Speed grade:"):
            out.append(f"# Speed grade: {args.grade}")
            continue
        for name, value in grade_values.items():
            line = re.sub(rf"\${name}\b", value, line)
        line = re.sub(r"\[expr \{\$grade == (\d+) \? (\S+) : (\S+)\}\]",
                      lambda match: match.group(2) if match.group(1) == args.grade else match.group(3), line)
        if re.search(r"\$grade\b|CPR_GRADE", line) and not text.startswith("#"):
            sys.exit(f"{args.sdc}:{number}: speed grade left unresolved: {text}")

        # The block that picks the mode from a Tcl or environment variable, and the flag made of it
        if text == "set timing_mode func":
            in_choice = True
            continue
        if in_choice:
            if text == "}":
                in_choice = False
            continue
        if re.fullmatch(r'set shift \[expr \{\$timing_mode eq "shift"\}\]', text):
            continue
        if text.startswith("# Mode:"):
            out.append(f"# Mode: {args.mode}")
            continue

        # A block that only one mode reads, such as the scan enable's case analysis or its input delays
        condition = re.fullmatch(r"if \{(!?)\$shift\} \{", text)
        if condition:
            if mode_block is not None:
                sys.exit(f"{args.sdc}:{number}: mode block inside a mode block")
            mode_block = (condition.group(1) == "") == bool(shift)
            block_indent = len(line) - len(line.lstrip())
            block_depth = 1
            continue
        if mode_block is not None:
            block_depth += line.count("{") - line.count("}")
            if block_depth == 0:
                if text != "}":
                    sys.exit(f"{args.sdc}:{number}: mode block ends inside a command: {text}")
                mode_block = None
                continue
            if not mode_block:
                continue
            line = line[block_indent + 4:] if line.startswith(" " * (block_indent + 4)) else line.lstrip()

        line = re.sub(r"\[expr \{\$shift \? (\S+) : (\S+)\}\]",
                      lambda match: match.group(1) if shift else match.group(2), line)
        line = re.sub(r"(set_case_analysis) \$shift\b", rf"\g<1> {shift}", line)
        if re.search(r"\$shift\b|timing_mode|SIGNOFF_MODE", line):
            sys.exit(f"{args.sdc}:{number}: mode choice left unresolved: {text}")
        out.append(line)

    if in_choice:
        sys.exit(f"{args.sdc}: the mode choice never ends")
    if mode_block is not None:
        sys.exit(f"{args.sdc}: a mode block never ends")
    if in_grade or in_switch:
        sys.exit(f"{args.sdc}: the speed grade choice never ends")
    if grades_seen and args.grade not in grades_seen:
        sys.exit(f"{args.sdc}: no figures for speed grade {args.grade}")
    if not any(line.startswith("# Mode:") for line in out):
        sys.exit(f"{args.sdc}: no mode choice found")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{args.out}: {args.mode} mode of {args.sdc}")


if __name__ == "__main__":
    main()
