#!/usr/bin/env python3
"""Derive the ASAP7 cell lists of every flow stage, without the SLVT flavour."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
KEPT_VTS = ("RVT", "LVT")
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_LEFS = {"RVT": "asap7sc7p5t_28_R_1x_220121a.lef", "LVT": "asap7sc7p5t_28_L_1x_220121a.lef"}

# The top's layout holds the partition's cells too.
LEVEL_MACROS = {
    "cpr_partition": ["fakeregfile_64x64", "fakeregfile_32x46"],
    "cpr_top": ["fakeregfile_64x64", "fakeregfile_32x46", "fakeram7_256x32", "cpr_partition"],
}
KIT_MACROS = ["fakeregfile_64x64", "fakeregfile_32x46", "fakeram7_256x32"]

STAGES = ("synth", "place", "cts", "eco")

# Each rule bars the cells that match, at the stages named, for the reason given
RULES = [
    ("*_ASAP7_75t_SL", STAGES, "SLVT flavour, dropped with its mask"),
    ("*_ASAP7_75t_SRAM", STAGES, "SRAM-array flavour, no logic use"),
    ("*V2X*", STAGES, "multi-bit flop with no layout in the kit"),
    ("*V4X*", STAGES, "multi-bit flop with no layout in the kit"),
    ("SDFL*", STAGES, "captures on the falling edge"),
    ("DFFL*", STAGES, "captures on the falling edge"),
    ("DFFHQx4*", STAGES, "no scan twin"),
    ("DFFASRHQN*", STAGES, "asynchronous set and reset, no scan twin"),
    ("DHL*", STAGES, "latch with no use in this design"),
    ("DLL*", ("synth", "place", "cts"), "latch, kept only as a scan lockup at ECO"),
    ("SDFH*", ("synth",), "scan flop, swapped in after the floorplan"),
    ("HB*", ("synth", "place"), "delay cell, for hold repair only"),
    ("*xp*_ASAP7_75t_*", STAGES, "fractional drive, kept out to ease congestion"),
    ("*x1p*_ASAP7_75t_*", STAGES, "fractional drive, kept out to ease congestion"),
    ("DECAP*", ("synth", "cts"), "physical cell"),
    ("FILLER*", ("synth", "cts"), "physical cell"),
    ("TAPCELL*", ("synth", "cts"), "physical cell"),
]

# The hold buffers are fractional-drive cells too, so they come back after the rule above. So
# does the one-site filler, without which gaps of one site stay open in the filled rows.
ALLOWED_AGAIN = [("HB*xp67_ASAP7_75t_*", ("cts", "eco")), ("FILLERxp5_ASAP7_75t_*", ("place", "eco"))]


def cell_vt(name):
    suffix = name.rsplit("_", 1)[-1]
    return VT_OF_SUFFIX.get(suffix, "macro")


def liberty_cells(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", handle.read(), re.M)


def lef_macros(path):
    with open(path) as handle:
        return re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M)


def find_libraries(lib_dir):
    pattern = re.compile(r"asap7sc7p5t_(\w+?)_(RVT|LVT|SLVT|SRAM)_(SS|TT|FF)_nldm_(\w+)\.lib(\.gz)?$")
    found = {}
    for path in sorted(lib_dir.iterdir()):
        match = pattern.match(path.name)
        if not match:
            continue
        family, vt, corner, _, _ = match.groups()
        # The kit ships two identical RVT FF files of SIMPLE; the older name is taken.
        found.setdefault((family, vt, corner), path)
    return found


def stage_allowed(name, stage):
    allowed = True
    for pattern, stages, _ in RULES:
        if stage in stages and fnmatch.fnmatchcase(name, pattern):
            allowed = False
    for pattern, stages in ALLOWED_AGAIN:
        if stage in stages and fnmatch.fnmatchcase(name, pattern):
            allowed = True
    return allowed


def reasons(name):
    return "; ".join(sorted({reason for pattern, _, reason in RULES if fnmatch.fnmatchcase(name, pattern)}))


def write_lines(path, lines):
    path.write_text("".join(f"{line}\n" for line in lines))


def unzipped_copy(source, folder):
    target = folder / source.name.removesuffix(".gz")
    opener = gzip.open if source.name.endswith(".gz") else open
    with opener(source, "rb") as handle:
        text = handle.read()
    if not target.exists() or target.read_bytes() != text:
        target.write_bytes(text)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    lib_out = out / "lib"
    lib_out.mkdir(parents=True, exist_ok=True)

    # Liberty files by corner, RVT ahead of LVT
    libraries = find_libraries(platform / "lib" / "NLDM")
    corner_files = {}
    logic_cells = {}
    for corner in CORNERS:
        files = []
        for vt in KEPT_VTS:
            for family in FAMILIES:
                source = libraries.get((family, vt, corner))
                if source is None:
                    sys.exit(f"derive_cells: no {family} {vt} {corner} library in {platform}")
                files.append(unzipped_copy(source, lib_out))
                for cell in liberty_cells(source):
                    logic_cells.setdefault(cell, family)
        corner_files[corner] = files

    # Every master the kit offers, for the dont-use lists
    kit_cells = set(logic_cells)
    for source in libraries.values():
        kit_cells.update(liberty_cells(source))
    physical_cells = set()
    for lef in CELL_LEFS.values():
        macros = lef_macros(platform / "lef" / lef)
        physical_cells.update(name for name in macros if name not in logic_cells)
        kit_cells.update(macros)
    for lef in (platform / "lef").glob("asap7sc7p5t_*.lef"):
        kit_cells.update(lef_macros(lef))

    # Stage lists
    candidates = sorted(set(logic_cells) | physical_cells)
    stage_cells = {stage: [name for name in candidates if stage_allowed(name, stage)] for stage in STAGES}
    for stage in STAGES:
        barred = sorted(name for name in kit_cells if name not in stage_cells[stage])
        write_lines(out / f"{stage}_cells.txt", stage_cells[stage])
        write_lines(out / f"{stage}_dont_use.txt", barred)
        leaked = [name for name in stage_cells[stage] if cell_vt(name) not in KEPT_VTS]
        if leaked:
            sys.exit(f"derive_cells: {stage} list holds {leaked[:5]}")

    allowed = sorted(set().union(*stage_cells.values()))
    write_lines(out / "allowed_cells.txt", allowed)
    for level, macros in LEVEL_MACROS.items():
        write_lines(out / f"allowed_{level}.txt", allowed + macros)

    # Clock tree cells
    clock_cells = [name for name in stage_cells["cts"] if re.match(r"(BUFx\d+f?|CKINVDCx[\dp]+|INVx\d+)_ASAP7", name)]
    write_lines(out / "clock_cells.txt", clock_cells)

    # One row per master with its stages and the reason it is barred
    rows = ["cell\tvt\tfamily\t" + "\t".join(STAGES) + "\treason"]
    for name in sorted(kit_cells):
        flags = "\t".join("yes" if name in stage_cells[stage] else "no" for stage in STAGES)
        family = logic_cells.get(name, "physical" if name in physical_cells else "-")
        rows.append(f"{name}\t{cell_vt(name)}\t{family}\t{flags}\t{reasons(name) or '-'}")
    write_lines(out / "cells.tsv", rows)

    # Make and Tcl views of the same sets
    macro_libs = [str(platform / "lib" / "NLDM" / f"{name}.lib") for name in KIT_MACROS]
    macro_lefs = [str(platform / "lef" / f"{name}.lef") for name in KIT_MACROS]
    settings = {
        "TECH_LIBS_SS": [str(path) for path in corner_files["SS"]],
        "TECH_LIBS_TT": [str(path) for path in corner_files["TT"]],
        "TECH_LIBS_FF": [str(path) for path in corner_files["FF"]],
        "TECH_MACRO_LIBS": macro_libs,
        "TECH_MACRO_LEFS": macro_lefs,
        "TECH_LEF": [str(platform / "lef" / "asap7_tech_1x_201209.lef")],
        "TECH_CELL_LEFS": [str(platform / "lef" / lef) for lef in CELL_LEFS.values()],
        "TECH_CELL_GDS": [str(platform / "gds" / "asap7sc7p5t_28_R_220121a.gds"),
                          str(platform / "gds" / "asap7sc7p5t_28_L_220121a.gds")],
    }
    for stage in STAGES:
        settings[f"TECH_DONT_USE_{stage.upper()}"] = (out / f"{stage}_dont_use.txt").read_text().split()
    settings["TECH_CLOCK_CELLS"] = clock_cells

    with open(out / "tech.mk", "w") as handle:
        for key, values in settings.items():
            handle.write(f"{key} := {' '.join(values)}\n")
    with open(out / "tech.tcl", "w") as handle:
        for key, values in settings.items():
            handle.write(f"set ::{key.lower()} {{{' '.join(values)}}}\n")

    for corner in CORNERS:
        write_lines(out / f"libs_{corner.lower()}.txt", [str(path) for path in corner_files[corner]])

    counts = ", ".join(f"{stage} {len(stage_cells[stage])}" for stage in STAGES)
    print(f"derive_cells: {len(kit_cells)} kit masters; allowed per stage: {counts}")


if __name__ == "__main__":
    main()
