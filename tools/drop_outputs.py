#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into internal wires.

The scan outputs exist in the RTL tied low and in the netlist driven by the chains, so the
equivalence check compares the design without them.
"""
import re
import sys


def drop_outputs(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py TOP NETLIST PORT... > COPY")
    top, netlist, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(netlist) as source:
        sys.stdout.write(drop_outputs(source.read(), top, ports))
