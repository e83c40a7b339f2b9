"""Both synthesized tops with the patch's new registers cut out, for a register-by-register comparison.

A register-by-register comparison cannot pair a new register, and every point that rests on one
stays undecided. Each new register of the patched netlist is therefore replaced by an input port
that drives its output net, and the released netlist gets the same port, unread. The points that
then differ are exactly the registers whose next state the patch changes.
"""

import argparse
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"\n(\s*)(DFF\w+|SDF\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S)


def fail(message):
    sys.exit(f"cut_registers: {message}")


def base(name):
    return re.sub(r"\$_[A-Z0-9_]+_(_\d+)?$", "", name.lstrip("\\"))


def registers(text):
    return {base(match.group(3)): match for match in FLOP.finditer(text)}


def add_ports(text, ports, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not header or not ports:
        return text if ports == [] else fail(f"no module {top}")
    text = text[:header.end()] + "".join(f"{port}, " for port in ports) + text[header.end():]
    declaration = re.search(r"\n(\s*)input\b", text[header.end():])
    if not declaration:
        fail(f"module {top} declares no input")
    at = header.end() + declaration.start()
    return text[:at] + "".join(f"\n{declaration.group(1)}input {port};" for port in ports) + text[at:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", default="cpr_top")
    parser.add_argument("--out", required=True, help="folder for released.v, patched.v and new_registers.json")
    args = parser.parse_args()

    released = Path(args.released).read_text()
    patched = Path(args.patched).read_text()
    new = sorted(set(registers(patched)) - set(registers(released)))
    found = registers(patched)
    ports = []
    cuts = {}
    for index, name in enumerate(new):
        match = found[name]
        output = re.search(r"\.QN?\s*\(\s*([^)]*?)\s*\)", match.group(4))
        if not output:
            fail(f"new register {name} has no output net")
        port = f"eco_cut_{index}"
        ports.append(port)
        cuts[name] = {"instance": match.group(3).lstrip("\\").strip(), "port": port, "net": output.group(1)}
        patched = patched.replace(match.group(0), f"\n{match.group(1)}assign {output.group(1)} = {port};", 1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "released.v").write_text(add_ports(released, ports, args.top))
    (out / "patched.v").write_text(add_ports(patched, ports, args.top))
    (out / "new_registers.json").write_text(json.dumps(cuts, indent=1) + "\n")
    print(f"cut_registers: {len(new)} new registers cut: {', '.join(new) or 'none'}")


if __name__ == "__main__":
    main()
