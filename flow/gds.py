"""GDS merge of cdef_search"""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def layout_lefs(settings, platform):
    """LEF files that the layout scripts read, technology first."""
    text = open(settings).read()
    lefs = [os.path.join(platform, "lef", name) for name in re.findall(r"\$platform_dir/lef/(\S+?\.lef)", text)]
    memories = re.search(r"^set memory_cells \{([^}]*)\}", text, re.M).group(1).split()
    lefs += [os.path.join(platform, "lef", memory + ".lef") for memory in memories]
    return lefs, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--png")
    parser.add_argument("--png-width", type=int, default=800)
    args = parser.parse_args()

    # Take the layer map from the kit's technology, with LEF paths made absolute
    technology = kdb.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs, memories = layout_lefs(args.settings, args.platform)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    print(f"gds: reading {args.def_file} with {len(lefs)} LEF files", flush=True)

    # Read the routed DEF
    layout = kdb.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: top {top.name}, {layout.cells()} cells", flush=True)

    # Read the cells' GDS into a library layout
    library = kdb.Layout()
    gds_files = sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds")))
    for gds in gds_files:
        library.read(gds)
    print(f"gds: {len(gds_files)} GDS files, {library.cells()} cells", flush=True)

    # Replace each cell's LEF view by its drawn one. The SRAMs have no GDS,
    # so they keep the pins and obstructions of their LEF for now.
    replaced = 0
    kept = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = library.cell(cell.name)
        if source is None:
            kept.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    print(f"gds: {replaced} cells replaced by their GDS", flush=True)
    unexpected = sorted(set(name for name in kept if not name.startswith("VIA") and "_VIA" not in name)
                        - set(memories))
    for name in sorted(set(kept) & set(memories)):
        print(f"gds: {name} has no GDS and keeps its LEF view", flush=True)
    if unexpected:
        print(f"gds: no GDS for {' '.join(unexpected[:20])}", flush=True)
        sys.exit(1)

    # Draw the picture while the SRAMs still show their outlines and pins. The
    # view takes over the layout that it shows, so it gets a copy.
    if args.png:
        picture(layout.dup(), args.png, args.png_width)
        print(f"gds: wrote {args.png}", flush=True)

    # Stream the SRAMs as empty cells, as black boxes. Drawn from the LEF,
    # each pin lay 0.024 um from the cell's own M4 supply pins, which the
    # kit's deck flags at every pin.
    for name in sorted(set(kept) & set(memories)):
        layout.cell(name).clear()
        print(f"gds: {name} streamed as an empty cell", flush=True)

    # Write the top cell and what it uses
    layout.cleanup()
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}", flush=True)


def picture(layout, png, width):
    """Small picture of the block: cells and macros, wires faint, straps fainter."""
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-font", "0")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [
        ("1/0", "#d9d2c5", 0, 0),      # wells of the standard-cell rows
        ("70/0", "#9b7fc4", 0, 2),     # M7 straps and trunks
        ("80/0", "#c8c8c8", 0, 5),     # supply mesh
        ("90/0", "#c8c8c8", 0, 5),
        ("40/251", "#7fa7d9", 0, 0),   # SRAM pins
        ("235/0", "#303030", 2, 1),    # die and SRAM outlines
    ]
    for source, color, width_px, dither in styles:
        layer = klay.LayerPropertiesNode()
        layer.source = source
        layer.fill_color = int(color[1:], 16)
        layer.frame_color = int(color[1:], 16)
        layer.dither_pattern = dither
        layer.width = width_px
        view.insert_layer(view.end_layers(), layer)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
