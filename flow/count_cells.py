#!/usr/bin/env python3
# Cells by unit

import re
import sys
from collections import Counter

UNITS = ["u_front.u_recon_port", "u_front.u_source_port", "u_front.u_input_buffer", "u_front.u_direction",
         "u_front.u_tap_gen", "u_front", "u_datapath.lanes", "u_datapath.u_error_tree",
         "u_datapath.u_error_acc", "u_datapath", "u_selection.u_error_tables", "u_selection.u_selector",
         "u_selection.u_preset_out", "u_selection", "u_ring", "u_frame_ctrl", "u_core_reset",
         "u_ring_reset", "u_gate_datapath", "u_gate_select"]
# Combinational cells carry the name of the kept unit around them only, so
# units are counted at the depth that synthesis keeps
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
LANE = re.compile(r"^u_datapath\.[^.]*lane")


def unit_of(name):
    name = name.lstrip("\\")
    if LANE.match(name):
        return "u_datapath.lanes"
    for unit in UNITS:
        if name == unit or name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    first = re.split(r"[./]", name)[0]
    return first if first.startswith("u_") and first != name else "top"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py NETLIST")
    cells = Counter()
    flops = Counter()
    lanes = set()
    module_seen = False
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                if module_seen:
                    sys.exit("count_cells: the netlist holds more than one module; flat netlists only")
                module_seen = True
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            master, name = match.groups()
            unit = unit_of(name)
            cells[unit] += 1
            if re.match(r"(DFF|SDF)", master):
                flops[unit] += 1
            lane = re.match(r"\\?u_datapath\.([^.]*lane[^.]*)\.", name)
            if lane:
                lanes.add(lane.group(1))
    if not cells:
        sys.exit("count_cells: no cell found")
    print(f"{'unit':32s} {'cells':>8s} {'flops':>8s}")
    for unit in UNITS + sorted(set(cells) - set(UNITS) - {"top"}) + ["top"]:
        if cells[unit]:
            print(f"{unit:32s} {cells[unit]:8d} {flops[unit]:8d}")
    print(f"{'total':32s} {sum(cells.values()):8d} {sum(flops.values()):8d}")
    if lanes:
        print(f"lanes: {len(lanes)}, {cells['u_datapath.lanes'] / len(lanes):.0f} cells each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
