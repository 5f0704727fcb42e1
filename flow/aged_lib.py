#!/usr/bin/env python3
# Aged slow library

import argparse
import gzip
import re
import sys
from pathlib import Path

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SCALED_GROUPS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
GROUP_START = re.compile(r"^\s*(\w+)\s*\([^)]*\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path, "r")


def kit_file(kit, family, flavour):
    matches = sorted(kit.glob(f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*"))
    if len(matches) != 1:
        raise SystemExit(f"aged_lib: expected one {family} {flavour} SS file in {kit}, found {len(matches)}")
    return matches[0]


def aged_name(family, flavour):
    return f"asap7sc7p5t_{family}_{flavour}_SS_aged.lib"


def scale_quoted(line, factor):
    # Scale the numbers inside the quotes only, so the line's layout stays
    def scale_string(match):
        text = NUMBER.sub(lambda m: f"{float(m.group(0)) * factor:.6g}", match.group(1))
        return f'"{text}"'
    return re.sub(r'"([^"]*)"', scale_string, line)


def age(source, target, factor):
    depth = 0
    table_depth = None
    in_values = False
    tables = 0
    with open_text(source) as text, open(target, "w") as out:
        for line in text:
            if depth == 0 and line.lstrip().startswith("library"):
                line = re.sub(r"library\s*\(\s*(\w+)\s*\)",
                              lambda m: f"library ({m.group(1)}_aged)", line)
            match = GROUP_START.match(line)
            if match and table_depth is None and match.group(1) in SCALED_GROUPS:
                table_depth = depth
                tables += 1
            if table_depth is not None:
                stripped = line.lstrip()
                if stripped.startswith("values"):
                    in_values = True
                if in_values:
                    line = scale_quoted(line, factor)
                    if ");" in line:
                        in_values = False
            depth += line.count("{") - line.count("}")
            if table_depth is not None and depth <= table_depth:
                table_depth = None
                in_values = False
            out.write(line)
    if depth != 0:
        raise SystemExit(f"aged_lib: unbalanced braces in {source}")
    return tables


def main():
    parser = argparse.ArgumentParser(description="Scale the kit's SS delay and transition tables")
    parser.add_argument("--kit", required=True, type=Path, help="the kit's NLDM folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--factor", type=float, default=1.07)
    parser.add_argument("--flavours", nargs="+", default=["LVT", "SLVT", "RVT"])
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for flavour in args.flavours:
        for family in FAMILIES:
            source = kit_file(args.kit, family, flavour)
            target = args.out / aged_name(family, flavour)
            partial = target.with_suffix(".lib.part")
            tables = age(source, partial, args.factor)
            if tables == 0:
                raise SystemExit(f"aged_lib: no delay tables found in {source}")
            partial.replace(target)
            print(f"aged_lib: {target.name}: {tables} tables scaled by {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
