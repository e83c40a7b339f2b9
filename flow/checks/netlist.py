"""Structural Verilog as written by the router: ports, cell instances and their pin nets."""

import re
from dataclasses import dataclass, field
from pathlib import Path

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)

    def loads(self):
        """Net name to the (instance, pin) pairs on it."""
        nets = {}
        for instance, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                nets.setdefault(net, []).append((instance, pin))
        return nets


def clean(name):
    return name.strip().lstrip("\\").strip()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_modules(path):
    """Every module of the file. A concatenated or constant connection is kept as its text."""
    text = strip_comments(Path(path).read_text())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = body.split(";")
        module = Module(clean(re.match(r"\s*" + NAME, statements[0]).group(1)))
        for statement in statements[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                width = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", statement)
                names = re.sub(r"^\s*\w+\s*(\[[^\]]*\])?", "", statement)
                for port in names.split(","):
                    module.ports[clean(port)] = (words[0], (int(width.group(1)), int(width.group(2))) if width else None)
                continue
            if words[0] in DECLARATIONS:
                continue
            match = re.match(r"\s*" + NAME + r"\s+" + NAME + r"\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, instance, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections, re.S):
                if net.strip():
                    pins[pin] = " ".join(clean(net).split()) if "{" in net else clean(net)
            module.instances[clean(instance)] = (clean(master), pins)
        modules[module.name] = module
    return modules


def read_module(path, top):
    modules = read_modules(path)
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    return modules[top]


def port_bits(module, name):
    direction, width = module.ports[name]
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]
