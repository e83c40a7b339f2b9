"""Instance and master readers for netlists, DEF and GDS, shared by the technology checks."""

import re
from pathlib import Path

VERILOG_WORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify",
}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def netlist_instances(path):
    """(instance, master) pairs of a structural Verilog netlist; own modules are returned apart."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    pairs = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
        if not match:
            continue
        master, _, instance = match.groups()
        if master in VERILOG_WORDS:
            continue
        pairs.append((instance.lstrip("\\"), master.lstrip("\\")))
    return pairs, {name.lstrip("\\") for name in modules}


def def_instances(path):
    """(instance, master) pairs of the COMPONENTS section of a DEF."""
    pairs = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if inside and words[0] == "-" and len(words) >= 3:
                pairs.append((words[1].replace("\\", ""), words[2]))
    return pairs


def gds_instances(path, is_master):
    """(instance path, master) pairs of a GDS: cells that is_master accepts end the descent."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = list(layout.top_cells())
    pairs = []

    def walk(cell, prefix):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            where = f"{prefix}/{child.name}"
            if is_master(child.name):
                pairs.extend([(where, child.name)] * instance.cell_inst.size())
            else:
                walk(child, where)

    for top in tops:
        walk(top, top.name)
    return pairs


def read_instances(path, is_master=lambda name: True):
    """Instance and master pairs of a .v, .def or .gds file, with the design's own module names."""
    path = Path(path)
    suffix = "".join(path.suffixes[-2:]) if path.suffix == ".gz" else path.suffix
    if suffix in (".v", ".sv"):
        return netlist_instances(path)
    if suffix == ".def":
        return def_instances(path), set()
    if suffix in (".gds", ".gds2", ".gds.gz", ".oas"):
        return gds_instances(path, is_master), set()
    raise ValueError(f"{path}: expected a .v, .def or .gds file")


def vt_class(master):
    suffix = master.rsplit("_", 1)[-1]
    if "_ASAP7_75t_" not in master:
        return "macro"
    if master.startswith(PHYSICAL_PREFIXES):
        return "physical"
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}.get(suffix, "other")
