"""Turns output ports of a structural netlist's top module into plain wires."""

import re
import sys


def drop(text, top, ports):
    header = re.compile(rf"(module\s+{re.escape(top)}\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"no module {top} in the netlist")
    kept = [name.strip() for name in match.group(2).split(",") if name.strip() not in ports]
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if not count:
            sys.exit(f"{top} declares no output {port}")
    return text


if __name__ == "__main__":
    top, *ports = sys.argv[1:]
    sys.stdout.write(drop(sys.stdin.read(), top, ports))
