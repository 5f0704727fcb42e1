"""Abstract LEF of cdef_search for the SoC"""

import argparse
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M8"]
SUPPLY_LAYER = "M9"


def rect_text(x1, y1, x2, y2):
    return f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


def supply_pin(body, width, height):
    """Keep only the M9 straps of a supply pin, clipped to the outline."""
    rects = []
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
        if match and layer == SUPPLY_LAYER:
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            rects.append((max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)))
    head = [line for line in body.splitlines() if re.match(r"\s*(DIRECTION|USE|SHAPE) ", line)]
    lines = head + ["    PORT", f"      LAYER {SUPPLY_LAYER} ;"]
    lines += [f"        {rect_text(*rect)}" for rect in rects]
    lines += ["    END"]
    return "\n".join(lines), len(rects)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.source).read()

    # Read the outline
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        print(f"abstract_lef: FAIL no SIZE in {args.source}")
        sys.exit(1)
    width, height = float(size.group(1)), float(size.group(2))

    # Cut each supply pin down to its M9 straps
    supplies = {}

    def replace_pin(match):
        name, body = match.group(1), match.group(2)
        if not re.search(r"USE (POWER|GROUND)", body):
            return match.group(0)
        new_body, count = supply_pin(body, width, height)
        supplies[name] = count
        return f"  PIN {name}\n{new_body}\n  END {name}"

    text = re.sub(r"^  PIN (\S+)\n(.*?)\n  END \1$", replace_pin, text, flags=re.M | re.S)
    if sorted(supplies) != ["VDD", "VSS"] or not all(supplies.values()):
        print(f"abstract_lef: FAIL supply pins {supplies}, expected VDD and VSS with M9 straps")
        sys.exit(1)

    # Cover the whole outline on the signal and grid layers. M9 keeps only the
    # straps, where the SoC's bumps land.
    outline = rect_text(0.0, 0.0, width, height)
    obstruction = ["  OBS"]
    for layer in SIGNAL_LAYERS + GRID_LAYERS:
        obstruction += [f"    LAYER {layer} ;", f"     {outline}"]
    obstruction += ["  END"]
    text, count = re.subn(r"^  OBS\n.*?^  END$", "\n".join(obstruction), text, flags=re.M | re.S)
    if count != 1:
        print(f"abstract_lef: FAIL found {count} OBS sections, expected 1")
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write(text)
    straps = ", ".join(f"{name} {count}" for name, count in sorted(supplies.items()))
    print(f"abstract_lef: wrote {args.out}, M9 straps {straps}, "
          f"obstructions on {SIGNAL_LAYERS[0]} to {GRID_LAYERS[-1]} over {width} x {height} um")


if __name__ == "__main__":
    main()
