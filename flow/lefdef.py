"""Small readers for the LEF, DEF, netlist and settings files that the floorplan scripts use."""

import math
import os
import re
from dataclasses import dataclass, field
from pathlib import Path


@dataclass
class Master:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                master.pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


def read_tech_setup(path):
    """The Tcl variables of the technology set-up, as lists of words."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set\s+::(\w+)\s+\{(.*)\}\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    return values


def read_settings(path):
    """The 'set name value' lines of a settings file; braced values stay as text."""
    text = Path(path).read_text()
    values = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            values[match.group(1)] = text[start + 1:index]
            position = index + 1
        else:
            end = text.find("\n", start)
            values[match.group(1)] = text[start:end].strip()
            position = end

    # A speed grade's own value, NAME_900 for the 900 MHz grade, stands in for NAME
    grade = os.environ.get("CPR_GRADE", "800")
    suffix = f"_{grade}"
    for name in [name for name in values if name.endswith(suffix)]:
        values[name[:-len(suffix)]] = values[name]
    return values


def tcl_words(text):
    """Splits a Tcl list one level deep, keeping braced words whole."""
    words = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
                current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def read_netlist(path, top):
    """Ports of the top module and its leaf instances with their connections, hierarchy flattened."""
    modules = {}
    module = None
    statement = ""
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
    for line in text.splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        statement += " " + line
        if not (statement.rstrip().endswith(";") or statement.strip() == "endmodule"):
            continue
        text = statement.strip()
        statement = ""
        if text.startswith("module"):
            name = text.split()[1].split("(")[0]
            module = {"ports": [], "instances": []}
            modules[name] = module
            continue
        if text == "endmodule" or module is None:
            continue
        keyword = text.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\])?\s*(.*);", text)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        module["ports"].append((f"{name}[{bit}]", keyword))
                else:
                    module["ports"].append((name, keyword))
            continue
        if keyword in ("wire", "assign", "reg", "supply0", "supply1", "tri"):
            continue
        match = re.match(r"(\S+)\s+(?:#\(.*?\)\s*)?(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*;$", text)
        if match:
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = value
            module["instances"].append((match.group(1), match.group(2).lstrip("\\"), pins))

    def flatten(name, prefix):
        for master, instance, pins in modules[name]["instances"]:
            if master in modules:
                yield from flatten(master, prefix + instance + ".")
            else:
                yield master, prefix + instance, pins

    return modules[top]["ports"], list(flatten(top, ""))


@dataclass
class Def:
    units: int = 1000
    die: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special_layers: set = field(default_factory=set)
    special_points: list = field(default_factory=list)


def read_def(path):
    """DIEAREA, ROWS, COMPONENTS, PINS, BLOCKAGES, NETS and the layers of SPECIALNETS."""
    result = Def()
    section = None
    statement = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                result.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                result.die = [(int(x) / result.units, int(y) / result.units) for x, y in points]
                if len(result.die) == 2:
                    (x1, y1), (x2, y2) = result.die
                    result.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            elif words[0] == "ROW":
                x, y = int(words[3]) / result.units, int(words[4]) / result.units
                count, step = int(words[7]), int(words[11]) / result.units
                result.rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text = statement.strip()
        statement = ""
        if section == "COMPONENTS":
            parts = text.split()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", text)
            result.components[parts[1].replace("\\", "")] = {
                "master": parts[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / result.units if place else None,
                "y": int(place.group(3)) / result.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / result.units for value in halo.groups()] if halo else None,
            }
        elif section == "PINS":
            name = text.split()[1].replace("\\", "")
            layer = re.search(r"\+\s+LAYER\s+(\w+)", text)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
            use = re.search(r"\+\s+USE\s+(\w+)", text)
            result.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / result.units if place else None,
                "y": int(place.group(3)) / result.units if place else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            name = text.split()[1].replace("\\", "")
            result.nets[name] = [(inst.replace("\\", ""), pin)
                                 for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])]
        elif section == "SPECIALNETS":
            result.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
            for path in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                x = y = 0
                for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
                    x = x if px == "*" else int(px) / result.units
                    y = y if py == "*" else int(py) / result.units
                    result.special_points.append((x, y))
        elif section == "BLOCKAGES":
            box = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            kind = "PLACEMENT" if "PLACEMENT" in text else "LAYER"
            density = re.search(r"PARTIAL\s+([\d.]+)", text)
            for x1, y1, x2, y2 in box:
                result.blockages.append({
                    "kind": kind,
                    "box": [int(value) / result.units for value in (x1, y1, x2, y2)],
                    "density": float(density.group(1)) if density else None,
                    "soft": "SOFT" in text,
                })
    return result


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step
