#!/usr/bin/env python3
# Swap the scan inputs of two flops in a netlist

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=5000)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    found = list(SCAN_INPUT.finditer(text))
    if len(found) <= max(args.first, args.second):
        print(f"swap_scan_inputs: only {len(found)} scan inputs in {args.netlist}")
        sys.exit(1)

    # Exchange the nets of the two SI pins, later one first to keep the offsets
    one, two = found[args.first], found[args.second]
    if one.group(1).strip() == two.group(1).strip():
        print("swap_scan_inputs: both SI pins are on one net")
        sys.exit(1)
    text = (text[:one.start()] + two.group(0) + text[one.end():two.start()] + one.group(0) + text[two.end():])
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"swap_scan_inputs: SI nets {one.group(1).strip()} and {two.group(1).strip()} swapped in {args.output}")


if __name__ == "__main__":
    main()
