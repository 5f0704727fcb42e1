"""Bad copy of a Liberty model for the view check's fault target"""

import argparse
import re
import sys


def group_span(text, start):
    """End of the brace group whose header begins at start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"break_liberty: group at {start} never closes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--drop", help="port whose pin group is removed")
    parser.add_argument("--shift", help="port whose first setup arc moves")
    parser.add_argument("--by", type=float, default=50.0, help="ps")
    parser.add_argument("--untime", help="port whose timing arcs are removed, the pin kept")
    args = parser.parse_args()
    text = open(args.source).read()

    # Remove one port
    if args.drop:
        start = text.find(f'pin("{args.drop}")')
        if start < 0:
            sys.exit(f"break_liberty: no pin {args.drop}")
        start = text.rfind("\n", 0, start) + 1
        text = text[:start] + text[group_span(text, start):].lstrip("\n")
        print(f"break_liberty: dropped pin {args.drop}")

    # Move the first setup arc of another
    if args.shift:
        start = text.find(f'pin("{args.shift}")')
        if start < 0:
            sys.exit(f"break_liberty: no pin {args.shift}")
        end = group_span(text, start)
        arc = text.find("timing_type : setup_rising;", start, end)
        values = text.find("values(", arc, end)
        close = text.find(");", values)
        if arc < 0 or values < 0:
            sys.exit(f"break_liberty: pin {args.shift} has no setup arc")
        table = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group(0)) + args.by:.2f}",
                       text[values + len("values("):close])
        text = text[:values + len("values(")] + table + text[close:]
        print(f"break_liberty: moved the first setup table of {args.shift} by {args.by:+.0f} ps")

    # Take every arc off a third port
    if args.untime:
        start = text.find(f'pin("{args.untime}")')
        if start < 0:
            sys.exit(f"break_liberty: no pin {args.untime}")
        removed = 0
        while True:
            end = group_span(text, start)
            arc = text.find("timing()", start, end)
            if arc < 0:
                arc = text.find("timing ()", start, end)
            if arc < 0:
                break
            arc = text.rfind("\n", 0, arc) + 1
            text = text[:arc] + text[group_span(text, arc):].lstrip("\n")
            removed += 1
        if removed == 0:
            sys.exit(f"break_liberty: pin {args.untime} has no timing arc")
        print(f"break_liberty: removed {removed} timing arcs of {args.untime}")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
