#!/usr/bin/env python3
# Threshold flavour share of the standard cells

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def say(text):
    print(f"vt_share: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def def_masters(path):
    masters = []
    declared = None
    section = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if not section:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters.append(match.group(2))
            elif line.strip().startswith("-"):
                fail(f"cannot read component line '{line.strip()[:80]}'")
    if declared is None or not ended:
        fail(f"{path} has no complete COMPONENTS section")
    if declared != len(masters):
        fail(f"{path} declares {declared} components but lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share, in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"{args.design} is missing")
    say(f"reading {args.design}")
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    else:
        try:
            masters = [cell for cell, _ in Netlist(args.design).instances.values()]
        except NetlistError as error:
            fail(f"{args.design}: {error}")

    # Sort the instances into flavours, leaving out macros and physical-only cells
    counts = Counter()
    macros = 0
    physical = 0
    unknown = Counter()
    for master in masters:
        if MACRO.match(master):
            macros += 1
            continue
        match = FLAVOUR.search(master)
        if not match:
            unknown[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    if unknown:
        fail(f"{sum(unknown.values())} instances of unknown flavour, such as {unknown.most_common(1)[0][0]}")
    total = sum(counts.values())
    if not total:
        fail("no standard cells found")
    say(f"{total} standard cells counted; {macros} macros and {physical} tap, fill and decap cells left out")
    for flavour in ("SL", "L", "R"):
        say(f"{NAMES[flavour]:4s} {counts[flavour]:8d} cells {100.0 * counts[flavour] / total:6.2f}%")

    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        fail(f"SLVT share {share:.2f}% exceeds {args.limit:.0f}%")
    say(f"PASS, SLVT share {share:.2f}% within {args.limit:.0f}%")


if __name__ == "__main__":
    main()
