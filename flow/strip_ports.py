#!/usr/bin/env python3
# Output port removal from a flat netlist

import re
import sys


def strip(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("strip_ports: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"strip_ports: {port} is no port of the module")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text)
        if count != 1:
            raise SystemExit(f"strip_ports: {port} is not declared as one output")
    kept = ", ".join(name for name in names if name not in ports)
    return text[:header.start(1)] + kept + text[header.end(1):]


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: strip_ports.py NETLIST OUT PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as out:
        out.write(strip(text, sys.argv[3:]))
    print(f"strip_ports: {', '.join(sys.argv[3:])} removed from {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
