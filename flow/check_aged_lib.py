#!/usr/bin/env python3
# Aged library check

import argparse
import gzip
import re
import sys
from pathlib import Path

SCALED = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
KEPT = {"rise_constraint", "fall_constraint", "rise_power", "fall_power"}
SAMPLE_CELLS = {
    "AO": ["AO21x1", "AOI22xp5"],
    "INVBUF": ["INVx1", "BUFx4"],
    "OA": ["OA21x2", "OAI22xp5"],
    "SEQ": ["DFFHQNx1", "SDFHx1", "ICGx1", "DFFASRHQNx1"],
    "SIMPLE": ["NAND2xp5", "XOR2xp5", "FAx1"],
}
SUFFIX = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path, "r")


def read_tables(path, cells):
    """Map (cell, pin, related pin, kind, index) to its numbers, for the cells named."""
    tables = {}
    capacitances = {}
    stack = []
    related = ""
    values = None
    with open_text(path) as text:
        for line in text:
            match = GROUP.match(line)
            if match:
                stack.append((match.group(1), match.group(2).strip()))
            cell = next((name for kind, name in stack if kind == "cell"), None)
            if cell in cells:
                pin = next((name for kind, name in reversed(stack) if kind == "pin"), "")
                stripped = line.strip()
                if stripped.startswith("related_pin"):
                    related = stripped.split(":", 1)[1].strip(' ";')
                if stripped.startswith("capacitance") and pin:
                    capacitances[(cell, pin)] = float(stripped.split(":", 1)[1].strip(" ;"))
                kind = stack[-1][0] if stack else ""
                if (kind in SCALED or kind in KEPT) and stripped.startswith("values"):
                    values = []
                if values is not None:
                    for quoted in re.findall(r'"([^"]*)"', line):
                        values.extend(float(n) for n in NUMBER.findall(quoted))
                    if ");" in line:
                        key = (cell, pin, related, kind, len([k for k in tables if k[:4] == (cell, pin, related, kind)]))
                        tables[key] = values
                        values = None
            for _ in range(line.count("{") - (1 if match else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack:
                    popped = stack.pop()
                    if popped[0] == "timing":
                        related = ""
    return tables, capacitances


def compare(kit_path, aged_path, cells, factor, tolerance):
    kit_tables, kit_caps = read_tables(kit_path, cells)
    aged_tables, aged_caps = read_tables(aged_path, cells)
    faults = []
    if not kit_tables:
        faults.append(f"no tables of {sorted(cells)} in {kit_path.name}")
    if set(kit_tables) != set(aged_tables):
        faults.append(f"{aged_path.name}: tables differ in number or name from the kit's")
    scaled = kept = 0
    for key, kit_values in kit_tables.items():
        aged_values = aged_tables.get(key)
        if aged_values is None or len(aged_values) != len(kit_values):
            continue
        expected = factor if key[3] in SCALED else 1.0
        for kit_value, aged_value in zip(kit_values, aged_values):
            if abs(aged_value - kit_value * expected) > tolerance * max(1.0, abs(kit_value * expected)):
                faults.append(f"{aged_path.name} {'/'.join(key[:4])}: {aged_value} where {kit_value} x {expected} was due")
                break
        if key[3] in SCALED:
            scaled += 1
        else:
            kept += 1
    if kit_caps != aged_caps:
        faults.append(f"{aged_path.name}: pin capacitances differ from the kit's")
    if scaled == 0:
        faults.append(f"{aged_path.name}: no delay or transition table compared")
    print(f"check_aged_lib: {aged_path.name}: {scaled} scaled and {kept} kept tables compared, {len(kit_caps)} capacitances")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare sample tables of the aged library with the kit's")
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--aged", required=True, type=Path)
    parser.add_argument("--factor", type=float, default=1.07)
    parser.add_argument("--tolerance", type=float, default=2e-5)
    parser.add_argument("--flavours", nargs="+", default=["LVT", "SLVT", "RVT"])
    args = parser.parse_args()

    faults = []
    for flavour in args.flavours:
        for family, cells in SAMPLE_CELLS.items():
            names = {f"{cell}_ASAP7_75t_{SUFFIX[flavour]}" for cell in cells}
            kit = sorted(args.kit.glob(f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*"))
            aged = args.aged / f"asap7sc7p5t_{family}_{flavour}_SS_aged.lib"
            if len(kit) != 1 or not aged.is_file():
                faults.append(f"missing {family} {flavour}: kit {len(kit)} file(s), aged {aged.is_file()}")
                continue
            faults.extend(compare(kit[0], aged, names, args.factor, args.tolerance))
    for fault in faults[:12]:
        print(f"check_aged_lib: FAIL {fault}")
    if len(faults) > 12:
        print(f"check_aged_lib: FAIL and {len(faults) - 12} more")
    print("check_aged_lib: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
