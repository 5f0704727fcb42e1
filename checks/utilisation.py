#!/usr/bin/env python3
# Placed utilisation against the outline

import argparse
import os
import re
import sys
from collections import Counter

EXCLUDED = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def say(text):
    print(f"utilisation: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    sites = {}
    clash = set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif words[:1] == ["SIZE"] and name:
                    match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                    if not match:
                        fail(f"{path}: cannot read '{line.strip()}'")
                    size = (float(match.group(1)), float(match.group(2)))
                    table = sizes if kind == "MACRO" else sites
                    if name in table and table[name] != size:
                        clash.add(name)
                    table[name] = size
                elif len(words) == 2 and words[0] == "END" and words[1] == name:
                    kind = name = None
    return sizes, sites, clash


def read_def(path):
    units = None
    die = None
    rows = []
    masters = Counter()
    declared = None
    listed = 0
    section = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if section:
                if line.startswith("END COMPONENTS"):
                    section = False
                    ended = True
                    continue
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] += 1
                    listed += 1
                elif line.strip().startswith("-"):
                    fail(f"cannot read component line '{line.strip()[:80]}'")
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"cannot read '{line.strip()}' (only a rectangle is taken)")
                die = numbers
            elif line.startswith("ROW "):
                match = re.match(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", line)
                if not match:
                    fail(f"cannot read '{line.strip()}'")
                rows.append(match.groups())
            else:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    section = True
    if units is None or die is None or not rows or not ended:
        fail(f"{path} lacks units, die area, rows or a complete COMPONENTS section")
    if declared != listed:
        fail(f"{path} declares {declared} components but lists {listed}")
    return units, die, rows, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=56.0)
    parser.add_argument("--window", type=float, nargs=2, default=(54.0, 62.0))
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file} is missing")
    say(f"reading {len(args.lef)} LEFs and {args.def_file}")
    sizes, sites, clash = lef_sizes(args.lef)
    units, die, rows, masters = read_def(args.def_file)

    # Take the core as the box around the rows
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            fail(f"site {site} is in no LEF")
        width, height = sites[site]
        step_x = int(step_x or 0) / units or width
        step_y = int(step_y or 0) / units or height
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + (int(columns) - 1) * step_x + width, y0 + (int(lines) - 1) * step_y + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Sum the cells by kind
    cell_area = macro_area = tap_area = 0.0
    cells = macros = taps = excluded = 0
    for master, count in masters.items():
        if master not in sizes:
            fail(f"{master} ({count} instances) is in no LEF")
        if master in clash:
            fail(f"{master} has two different sizes in the LEFs")
        width, height = sizes[master]
        area = width * height * count
        if EXCLUDED.match(master):
            excluded += count
        elif master.startswith("fakeram"):
            macro_area += area
            macros += count
        else:
            cell_area += area
            cells += count
            if TAP.match(master):
                tap_area += area
                taps += count
    used = cell_area + macro_area
    percent = 100.0 * used / core_area

    say(f"outline {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
        f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.0f} um2")
    say(f"standard cells {cell_area:.0f} um2 ({cells} cells, {taps} taps of {tap_area:.0f} um2), "
        f"macros {macro_area:.0f} um2 ({macros}), {excluded} fill and decap cells left out")
    say(f"utilisation {percent:.2f}%, target {args.target:.0f}% at the outline")
    low, high = args.window
    if not low <= percent <= high:
        fail(f"utilisation {percent:.2f}% lies outside {low:.0f}% to {high:.0f}%")
    say(f"PASS, within {low:.0f}% to {high:.0f}%")


if __name__ == "__main__":
    main()
