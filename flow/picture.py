"""Layout picture of cdef_search"""

import argparse
import os
import re
import struct
import sys
import time
import zlib

import numpy as np

CLASSES = ["logic", "flop", "clock", "hold", "filler"]
COLOURS = {
    "logic": (70, 120, 190),
    "flop": (240, 175, 40),
    "clock": (200, 0, 30),
    "hold": (40, 160, 90),
    "filler": (232, 226, 214),
    "empty": (255, 255, 255),
    "macro": (120, 80, 160),
    "outline": (40, 40, 40),
}
MARGIN = 8
MARKED = ("hold", "clock")


def settings_lefs(settings, platform):
    text = open(settings).read()
    lefs = [os.path.join(platform, "lef", name) for name in re.findall(r"\$platform_dir/lef/(\S+?\.lef)", text)]
    memories = re.search(r"^set memory_cells \{([^}]*)\}", text, re.M).group(1).split()
    lefs += [os.path.join(platform, "lef", memory + ".lef") for memory in memories]
    return lefs, memories


def lef_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def cell_class(instance, master):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "filler"
    if instance.startswith(("clkbuf_", "memory_clock")) or master.startswith(("ICG", "CKINV")):
        return "clock"
    if instance.startswith("hold"):
        return "hold"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    return "logic"


def read_def(path):
    """Die box, units and placed components, up to the end of COMPONENTS."""
    components = []
    die = units = None
    statement = ""
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            place = words.index("(")
            x, y, orientation = words[place + 1], words[place + 2], words[place + 4]
            components.append((words[1], words[2], int(x), int(y), orientation))
    if die is None or units is None or not inside:
        sys.exit(f"picture: no DIEAREA, UNITS or COMPONENTS in {path}")
    return die, units, components


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    start = time.time()

    # Read the masters' sizes and the placement
    lefs, memories = settings_lefs(args.settings, args.platform)
    sizes = lef_sizes(lefs)
    settings = open(args.settings).read()
    row_height = float(re.search(r"^set row_height (\S+)", settings, re.M).group(1))
    site_width = float(re.search(r"^set site_width (\S+)", settings, re.M).group(1))
    print(f"picture: {len(sizes)} masters from {len(lefs)} LEF files", flush=True)
    die, units, components = read_def(args.def_file)
    print(f"picture: {len(components)} components in {time.time() - start:.1f} s", flush=True)
    missing = sorted(set(master for _, master, _, _, _ in components) - set(sizes))
    if missing:
        sys.exit(f"picture: no LEF size for {' '.join(missing[:10])}")

    # Mark each site that a cell covers, one grid per class
    site = round(site_width * units)
    row = round(row_height * units)
    columns = (die[2] - die[0]) // site
    rows = (die[3] - die[1]) // row
    edges = {name: np.zeros((rows, columns + 1), np.int16) for name in CLASSES}
    macros = []
    marks = {name: [] for name in MARKED}
    counts = dict.fromkeys(CLASSES, 0)
    for instance, master, x, y, orientation in components:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in memories:
            macros.append((x, y, x + round(width * units), y + round(height * units)))
            continue
        name = cell_class(instance, master)
        counts[name] += 1
        if name in marks:
            marks[name].append((x + round(width * units / 2), y + round(height * units / 2)))
        first = (x - die[0]) // site
        last = first + round(width * units / site)
        bottom = (y - die[1]) // row
        for index in range(bottom, min(rows, bottom + max(1, round(height * units / row)))):
            edges[name][index, first] += 1
            edges[name][index, min(last, columns)] -= 1
    if not macros:
        sys.exit(f"picture: no SRAM macro ({' '.join(memories)}) placed in {args.def_file}")
    summary = ", ".join(f"{counts[name]} {name}" for name in CLASSES)
    print(f"picture: {summary}, {len(macros)} SRAM macros", flush=True)

    # Shrink the site grid to pixels, as the share of each pixel that each class covers
    pixel_columns = args.width - 2 * MARGIN
    pixel_rows = round(pixel_columns * (die[3] - die[1]) / (die[2] - die[0]))
    column_pixel = ((np.arange(columns) + 0.5) * pixel_columns / columns).astype(int)
    row_pixel = pixel_rows - 1 - ((np.arange(rows) + 0.5) * pixel_rows / rows).astype(int)
    column_starts = np.flatnonzero(np.diff(column_pixel, prepend=-1))
    row_order = np.argsort(row_pixel, kind="stable")
    row_starts = np.flatnonzero(np.diff(row_pixel[row_order], prepend=-1))

    def sum_pixels(grid):
        return np.add.reduceat(np.add.reduceat(grid, column_starts, axis=1)[row_order], row_starts, axis=0)

    sites_per_pixel = sum_pixels(np.ones((rows, columns), np.float32))
    colour = np.zeros((pixel_rows, pixel_columns, 3))
    covered = np.zeros((pixel_rows, pixel_columns))
    for name in CLASSES:
        occupied = np.minimum(np.cumsum(edges.pop(name), axis=1)[:, :columns], 1).astype(np.float32)
        share = sum_pixels(occupied) / sites_per_pixel
        colour += share[:, :, None] * np.array(COLOURS[name])
        covered += share
    colour += np.clip(1 - covered, 0, 1)[:, :, None] * np.array(COLOURS["empty"])

    # Place the die in a white frame, then draw the macros and the die outline
    image = np.full((pixel_rows + 2 * MARGIN, args.width, 3), 255, np.uint8)
    die_pixels = np.clip(np.rint(colour), 0, 255).astype(np.uint8)
    image[MARGIN:MARGIN + pixel_rows, MARGIN:MARGIN + pixel_columns] = die_pixels

    def to_pixel(x, y):
        column = MARGIN + round((x - die[0]) * pixel_columns / (die[2] - die[0]))
        line = MARGIN + pixel_rows - round((y - die[1]) * pixel_rows / (die[3] - die[1]))
        return column, line

    def draw_box(left, bottom, right, top, fill):
        x0, y1 = to_pixel(left, bottom)
        x1, y0 = to_pixel(right, top)
        if fill is not None:
            image[y0:y1, x0:x1] = fill
        image[y0, x0:x1] = COLOURS["outline"]
        image[y1 - 1, x0:x1] = COLOURS["outline"]
        image[y0:y1, x0] = COLOURS["outline"]
        image[y0:y1, x1 - 1] = COLOURS["outline"]

    # Mark every hold buffer with a whole pixel and every clock buffer with
    # two by two. At its true share of a pixel such a buffer fades into the
    # logic around it.
    for name in MARKED:
        size = 2 if name == "clock" else 1
        for x, y in marks[name]:
            column, line = to_pixel(x, y)
            line = min(line, MARGIN + pixel_rows - size)
            column = min(column, MARGIN + pixel_columns - size)
            image[line:line + size, column:column + size] = COLOURS[name]

    for box in macros:
        draw_box(*box, COLOURS["macro"])
    draw_box(*die, None)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    write_png(args.out, image)
    print(f"picture: wrote {args.out}, {image.shape[1]}x{image.shape[0]} px, {os.path.getsize(args.out)} bytes, "
          f"{time.time() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
