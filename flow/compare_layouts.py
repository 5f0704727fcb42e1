#!/usr/bin/env python3
"""Compare two DEF files of one design: cells added, removed, moved and
resized, and nets whose wiring differs.

Used after the trunk-layer ECO to show what it changed against the released
layout. The figures are the flow's own; the sign-off's frozen check counts
them again from the databases.
"""

import argparse
import re
import sys


def section(text, name, path):
    """Return the body of a DEF section, or exit if it is missing."""
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if match is None:
        sys.exit("compare_layouts: FAIL %s has no %s section" % (path, name))
    return match.group(1)


def records(body):
    """Split a section into its '- name ... ;' records, keyed by name."""
    result = {}
    for record in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = record.split(None, 1)[0]
        result[name] = " ".join(record.split())
    return result


def components(text, path):
    cells = {}
    for name, record in records(section(text, "COMPONENTS", path)).items():
        fields = record.split()
        master = fields[1]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def wiring(text, path):
    nets = {}
    for name, record in records(section(text, "NETS", path)).items():
        at = record.find("+ ROUTED")
        nets[name] = record[at:] if at >= 0 else ""
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--list", type=int, default=20, help="names listed of each kind")
    args = parser.parse_args()
    texts = {}
    for path in (args.start, args.final):
        with open(path) as handle:
            texts[path] = handle.read()

    start_cells = components(texts[args.start], args.start)
    final_cells = components(texts[args.final], args.final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(n for n in common if start_cells[n][0] != final_cells[n][0])
    moved = sorted(n for n in common if start_cells[n][1] != final_cells[n][1])

    start_nets = wiring(texts[args.start], args.start)
    final_nets = wiring(texts[args.final], args.final)
    if not start_nets or not final_nets:
        sys.exit("compare_layouts: FAIL a layout has no nets")
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    rerouted = sorted(n for n in set(start_nets) & set(final_nets) if start_nets[n] != final_nets[n])

    for label, names in (("cells added", added), ("cells removed", removed), ("cells resized", resized),
                         ("cells moved", moved), ("nets added", new_nets), ("nets removed", gone_nets),
                         ("nets routed again", rerouted)):
        print("compare_layouts: %s %d" % (label, len(names)))
        for name in names[:args.list]:
            print("compare_layouts:   %s" % name)
        if len(names) > args.list:
            print("compare_layouts:   and %d more" % (len(names) - args.list))


if __name__ == "__main__":
    main()
