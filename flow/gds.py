#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells and of any hardened blocks."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M)


def same_shapes(layout, first, second):
    for index in layout.layer_indexes():
        difference = db.Region(first.begin_shapes_rec(index)) ^ db.Region(second.begin_shapes_rec(index))
        if not difference.is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", required=True, help="cell and block layouts; later files win")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are named here with full paths, since the technology file counts its own
    # from the DEF's folder and the vias go missing, with a warning only, where that fails.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} holds no cell {args.top}")

    # Every master of the DEF takes its drawn layout, in place of the LEF view the reader made.
    masters = {name for lef in args.lef for name in lef_macros(lef)}
    used = {layout.cell(index).name for index in top.called_cells()} & masters
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name in sorted(used):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            drawn.add(name)

    # The cells inside a block came along as copies (NAME$1). Each becomes the cell of its name
    # where the two draw the same shapes.
    for copy in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$\d+", copy.name)
        original = layout.cell(match.group(1)) if match else None
        if original is None or not same_shapes(layout, copy, original):
            continue
        for parent_index in list(copy.each_parent_cell()):
            for instance in layout.cell(parent_index).each_inst():
                if instance.cell_index == copy.cell_index():
                    instance.cell_index = original.cell_index()
        layout.delete_cell(copy.cell_index())

    missing = sorted(name for name in used - drawn if not re.fullmatch(args.allow_empty or "(?!)", name))
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing)}")
    for name in sorted(used - drawn):
        layout.cell(name).clear()
        print(f"gds: {name} left empty, as a black box")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    # No time stamps, so that a rebuild from the same DEF gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(drawn)} masters drawn, {len(used - drawn)} left empty")


if __name__ == "__main__":
    main()
