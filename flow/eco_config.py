#!/usr/bin/env python3
"""The names that an ECO's sign-off configuration takes from the ECO's map: writes them in, or
checks that the committed configuration and the ECO's constraints agree with the map."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

CLEAR_DATA = "u_control.u_status_crossing.request_clear*"
FABRIC_FLOP = re.compile(r"^spare_fabric_\d+_flop$")
QUOTED_FLOP = re.compile(r'"spare_fabric_\d+_flop"')
REASON = ("held from before the request toggle moves until the acknowledge returns, taken on dsp_clk once the "
          "toggle is synchronized; the clear bit of STATUS bit 10 is held the same way in {flop}, the fabric "
          "spare flop that the metal-only change took for it, which keeps its name")


def clear_flop(map_path):
    """The fabric spare flop that holds the new clear bit, as the map names it among the spares it uses."""
    plan = json.loads(Path(map_path).read_text())
    flop = plan.get("clear_flop")
    used = {entry.get("spare") for entry in plan.get("functions", [])}
    if not isinstance(flop, str) or not FABRIC_FLOP.match(flop):
        raise ValueError(f"{map_path} names no fabric spare flop as clear_flop ({flop})")
    if flop not in used:
        raise ValueError(f"{map_path} names {flop} as clear_flop but uses it for no function")
    return flop


def write(toml_path, flop):
    """Puts the flop into the qualified crossing of the other clear bits, with its reason."""
    lines = Path(toml_path).read_text().splitlines()
    entries = [index for index, line in enumerate(lines) if line.startswith("from = [") and f'"{CLEAR_DATA}"' in line]
    if len(entries) != 1:
        sys.exit(f"eco_config: {toml_path} has {len(entries)} crossings of {CLEAR_DATA}, not one")
    index = entries[0]
    line = QUOTED_FLOP.sub("", lines[index]).replace(", ,", ",").replace(", ]", "]")
    lines[index] = line.replace(f'"{CLEAR_DATA}"', f'"{CLEAR_DATA}", "{flop}"')
    reasons = [number for number in range(index + 1, min(index + 4, len(lines))) if lines[number].startswith("reason = ")]
    if not reasons:
        sys.exit(f"eco_config: the crossing of {CLEAR_DATA} in {toml_path} has no reason")
    lines[reasons[0]] = f"reason = {json.dumps(REASON.format(flop=flop))}"
    Path(toml_path).write_text("\n".join(lines) + "\n")
    print(f"eco_config: {toml_path} names {flop} beside {CLEAR_DATA}")


def check(toml_path, flop, sdc_path, committed_sdc=None):
    problems = []
    configuration = tomllib.loads(Path(toml_path).read_text())
    crossings = configuration.get("crossing", [])
    entries = [entry for entry in crossings if CLEAR_DATA in entry.get("from", [])]
    if len(entries) != 1:
        problems.append(f"{len(entries)} crossings hold {CLEAR_DATA}, not one")
    for entry in entries:
        named = [name for name in entry["from"] if FABRIC_FLOP.match(name)]
        if entry.get("scheme") != "qualified":
            problems.append(f"the crossing of {CLEAR_DATA} is {entry.get('scheme')}, not qualified")
        if named != [flop]:
            problems.append(f"the crossing of {CLEAR_DATA} names {', '.join(named) or 'no spare flop'}, the map {flop}")
        if flop not in entry.get("reason", ""):
            problems.append(f"the crossing's reason does not name {flop}")
    others = [name for entry in crossings if entry not in entries for name in entry.get("from", []) if "spare" in name]
    if others:
        problems.append(f"other crossings name spare cells: {', '.join(others)}")

    # The ECO's constraints must bound the same flop as the other clear bits.
    if sdc_path:
        text = Path(sdc_path).read_text() if Path(sdc_path).is_file() else ""
        if not text:
            problems.append(f"{sdc_path} is missing or empty")
        for command in ("set_max_delay", "set_false_path -hold"):
            if not re.search(rf"^\s*{command}\b.*\b{re.escape(flop)}\b", text, re.M):
                problems.append(f"{sdc_path} has no {command} from {flop}")
    if committed_sdc:
        if not Path(committed_sdc).is_file():
            problems.append(f"{committed_sdc} is missing")
        elif not sdc_path or not Path(sdc_path).is_file() or Path(committed_sdc).read_bytes() != Path(sdc_path).read_bytes():
            problems.append(f"{committed_sdc} differs from {sdc_path}")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"eco_config: {'FAIL' if problems else 'PASS'}: {toml_path} and "
          f"{sdc_path or 'no constraints file'} against the map's {flop}"
          + (f", {len(problems)} problem{'s' if len(problems) > 1 else ''}" if problems else ""))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--sdc", help="the ECO's constraints file, checked too")
    parser.add_argument("--committed-sdc", help="the committed copy of the constraints, which must equal --sdc")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    try:
        flop = clear_flop(args.map)
    except (OSError, ValueError) as error:
        print(f"eco_config: FAIL: {error}")
        return 1
    if args.write:
        write(args.toml, flop)
        return 0
    return check(args.toml, flop, args.sdc, args.committed_sdc)


if __name__ == "__main__":
    sys.exit(main())
