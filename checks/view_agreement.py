"""Agreement of the hand-off views"""

import argparse
import bisect
import math
import os
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"view_agreement: FAIL {message}", flush=True)


def note(message):
    print(f"view_agreement: {message}", flush=True)


class Unparsed(Exception):
    pass


def read_text(path, label):
    if not os.path.isfile(path):
        raise Unparsed(f"{label} {path} is missing")
    return open(path).read()


def bit_name(base, index):
    return f"{base}[{index}]"


# LEF abstract
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN",
                "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT",
                "LAYER", "RECT", "POLYGON", "OBS", "PROPERTY"}


def lef_ports(path):
    ports = {}
    pin = None
    supply_layers = {}
    obstruction = None
    obstructed = set()
    layer = None
    size = None
    edges = {}
    for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in LEF_KEYWORDS and not words[0].startswith("ANTENNA"):
            raise Unparsed(f"LEF line {number} unparsed: {line.strip()}")
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
            if pin and pin["use"] in ("POWER", "GROUND"):
                supply_layers.setdefault(pin["name"], set()).add(layer)
        elif words[0] == "RECT" and pin and pin["use"] not in ("POWER", "GROUND") and size:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            edge = "west" if x1 <= 0 else "east" if x2 >= size[0] else "south" if y1 <= 0 else \
                "north" if y2 >= size[1] else "inside"
            edges.setdefault(pin["name"], set()).add((edge, layer))
        elif words[0] == "RECT" and obstruction and size:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            if x1 <= 0 and y1 <= 0 and x2 >= size[0] and y2 >= size[1]:
                obstructed.add(layer)
        elif words[0] == "END" and len(words) == 1 and obstruction:
            obstruction = False
        if words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["use"] not in ("POWER", "GROUND"):
                ports[pin["name"]] = pin["direction"]
            pin = None

    # Each pin on its edge: the frame ports west and east, the rest south
    misplaced = []
    for name, shapes in sorted(edges.items()):
        expected = "west" if re.match(r"(recon|source)_", name) else "east" if name.startswith("preset_") else "south"
        if {edge for edge, layer in shapes} != {expected}:
            misplaced.append(f"{name} {'/'.join(sorted(edge for edge, layer in shapes))}")
    if misplaced or set(edges) != set(ports):
        fail(f"LEF pins off their edge or without a shape: {' '.join(misplaced[:8])}")
    else:
        layers = {}
        for name, shapes in edges.items():
            for edge, layer in shapes:
                layers.setdefault(edge, set()).add(layer)
        note("LEF: pins on their edges, " + ", ".join(f"{edge} on {' '.join(sorted(found))}"
                                                       for edge, found in sorted(layers.items())))

    # Supply pins on M9 alone, and the signal layers closed over the block
    if sorted(supply_layers) != ["VDD", "VSS"] or any(layers != {"M9"} for layers in supply_layers.values()):
        fail(f"LEF supply pins {dict((name, sorted(layers)) for name, layers in supply_layers.items())}, "
             "expected VDD and VSS on M9 alone")
    else:
        note("LEF: supply pins VDD and VSS on M9 alone")
    closed = [f"M{number}" for number in range(1, 8)]
    if not set(closed) <= obstructed:
        fail(f"LEF obstructions cover the block on {sorted(obstructed)}, not on every one of M1 to M7")
    else:
        note(f"LEF: obstructions over the whole block on {' '.join(sorted(obstructed))}")
    return ports


# Liberty timing model
def liberty_tree(path):
    text = read_text(path, "Liberty")
    tokens = []
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]',
                         re.S)
    position = 0
    line = 1
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise Unparsed(f"Liberty {path} line {line} unparsed: {text[position:position + 40].strip()}")
        token = match.group(0)
        if token.strip() and not token.startswith("/*") and token != "\\\n":
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            line = tokens[min(index, len(tokens) - 1)][1]
            raise Unparsed(f"Liberty {path} line {line} unparsed: expected '{value}'")
        index += 1

    def statement():
        nonlocal index
        name, line = tokens[index]
        index += 1
        if tokens[index][0] == ":":
            index += 1
            value = []
            while tokens[index][0] != ";":
                value.append(tokens[index][0])
                index += 1
            index += 1
            return ("attribute", name, " ".join(value).strip('"'), line)
        expect("(")
        arguments = []
        while tokens[index][0] != ")":
            if tokens[index][0] != ",":
                arguments.append(tokens[index][0].strip('"'))
            index += 1
        index += 1
        if tokens[index][0] == ";":
            index += 1
            return ("complex", name, arguments, line)
        expect("{")
        children = []
        while tokens[index][0] != "}":
            children.append(statement())
        index += 1
        return ("group", name, arguments, children, line)

    try:
        root = statement()
    except IndexError:
        raise Unparsed(f"Liberty {path} ends inside a group")
    if index != len(tokens) or root[1] != "library":
        raise Unparsed(f"Liberty {path} line {tokens[min(index, len(tokens) - 1)][1]} unparsed after the library")
    return root


def children(group, kind=None, name=None):
    for child in group[3]:
        if (kind is None or child[0] == kind) and (name is None or child[1] == name):
            yield child


def attribute(group, name):
    for child in children(group, "attribute", name):
        return child[2]
    return None


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def table_value(group, templates, point):
    """Table value at the point given by variable name, linear between and beyond the indices."""
    values = [numbers(row) for row in next(children(group, "complex", "values"))[2]]
    template = templates.get(group[2][0] if group[2] else "scalar")
    if template is None:
        if len(values) == 1 and len(values[0]) == 1:
            return values[0][0]
        raise Unparsed(f"Liberty table {group[1]} names template {group[2]} that is not defined")
    variables, indices = template
    for number, (name, axis) in enumerate(zip(variables, indices)):
        override = next(children(group, "complex", f"index_{number + 1}"), None)
        if override:
            indices[number] = numbers(override[2][0])
    if len(variables) == 1:
        return interpolate(indices[0], values[0] if len(values) == 1 else [row[0] for row in values],
                           point[variables[0]])
    rows = [interpolate(indices[1], row, point[variables[1]]) for row in values]
    return interpolate(indices[0], rows, point[variables[0]])


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise Unparsed(f"Liberty table of {len(values)} values on an index of {len(axis)}")
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[at], axis[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def liberty_model(path):
    root = liberty_tree(path)
    templates = {}
    for group in children(root, "group", "lu_table_template"):
        variables = [attribute(group, f"variable_{number}") for number in (1, 2, 3)]
        variables = [variable for variable in variables if variable]
        indices = [numbers(next(children(group, "complex", f"index_{number}"))[2][0])
                   for number in range(1, len(variables) + 1)]
        templates[group[2][0]] = (variables, indices)
    cells = list(children(root, "group", "cell"))
    if len(cells) != 1:
        raise Unparsed(f"Liberty {path} holds {len(cells)} cells, not one")
    cell = cells[0]
    widths = {group[2][0]: int(attribute(group, "bit_width")) for group in children(root, "group", "type")}
    pins = []
    for group in children(cell):
        if group[0] == "group" and group[1] == "pin":
            pins.append(group)
        elif group[0] == "group" and group[1] == "bus":
            members = list(children(group, "group", "pin"))
            width = widths.get(attribute(group, "bus_type"))
            if width != len(members):
                raise Unparsed(f"Liberty {path} bus {group[2][0]} has {len(members)} pins for a width of {width}")
            pins += members
    ports = {}
    arcs = {}
    for pin in pins:
        name = pin[2][0]
        ports[name] = attribute(pin, "direction")
        for timing in children(pin, "group", "timing"):
            kind = attribute(timing, "timing_type")
            related = attribute(timing, "related_pin")
            early = attribute(timing, "sdf_cond") is not None
            for table in children(timing, "group"):
                arcs.setdefault((name, kind, early, table[1]), {})[related] = (related, table, templates)
    return ports, arcs


# Netlist and SDC
NETLIST_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")


def netlist_ports(path):
    ports = {}
    header = True
    with open(path) if os.path.isfile(path) else missing("netlist", path) as netlist:
        for number, line in enumerate(netlist, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if header:
                if not re.match(r"^(module\s+cdef_search\s*\()?\s*[\w$,\s]*\)?;?$", stripped):
                    raise Unparsed(f"netlist line {number} unparsed: {stripped[:60]}")
                header = not stripped.endswith(");")
                continue
            match = NETLIST_DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for index in range(int(low), int(high) + step, step):
                        ports[bit_name(name, index)] = direction
                continue
            if re.match(r"^\s*wire\b", line):
                break
            raise Unparsed(f"netlist line {number} unparsed: {stripped[:60]}")
    return ports


def missing(label, path):
    raise Unparsed(f"{label} {path} is missing")


SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
                "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell", "set_case_analysis",
                "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
                "set_clock_latency", "set_clock_transition", "set_input_transition", "set_clock_groups",
                "set_units"}
SDC_PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]|\[get_ports ([^\s\]{}]+)\]")


def sdc_commands(path):
    text = read_text(path, "SDC").replace("\\\n", " ")
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            raise Unparsed(f"SDC {path} line {number} unparsed: {line.strip()[:60]}")
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if re.search(r"\$|\bsource\b|\[(?!get_ports |get_pins |get_clocks |get_lib_cells |list |current_design)", bare):
            raise Unparsed(f"SDC {path} line {number} is not standalone: {line.strip()[:60]}")
        commands.append((words[0], line))
    return commands


def sdc_ports(commands):
    """Direction that each command implies for the ports it names."""
    ports = {}
    for command, line in commands:
        names = [name for match in SDC_PORTS.finditer(line) for name in (match.group(1) or match.group(2)).split()]
        if command in ("set_input_delay", "create_clock", "set_driving_cell", "set_case_analysis", "set_input_transition"):
            implied = "input"
        elif command in ("set_output_delay", "set_load"):
            implied = "output"
        elif command in ("set_max_delay", "set_false_path") and "-from" in line:
            implied = "input"
        else:
            continue
        for name in names:
            ports.setdefault(name, set()).add(implied)
    return ports


def compare_ports(reference, label, other):
    missing_ports = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    wrong = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for title, names in (("lacks", missing_ports), ("adds", extra), ("gives another direction for", wrong)):
        if names:
            fail(f"{label} {title} {len(names)} ports: {' '.join(names[:8])}")
    if not (missing_ports or extra or wrong):
        note(f"{label}: {len(other)} ports agree with the LEF")


def bus_widths(ports):
    widths = {}
    for name in ports:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            widths.setdefault(match.group(1), set()).add(int(match.group(2)))
    return {base: len(indices) for base, indices in widths.items() if indices == set(range(len(indices)))}


# Timing of the routed database
def port_timing(path):
    text = read_text(path, "port timing")
    lines = [line.split() for line in text.splitlines() if line.strip()]
    if not lines or lines[0][:2] != ["port", "direction"]:
        raise Unparsed(f"port timing {path} has no header line")
    columns = lines[0][2:]
    table = {}
    for number, words in enumerate(lines[1:], 2):
        if len(words) != len(columns) + 2:
            raise Unparsed(f"port timing line {number} unparsed: {' '.join(words)[:60]}")
        try:
            table[words[0]] = dict(zip(columns, (float(value) for value in words[2:])), direction=words[1])
        except ValueError:
            raise Unparsed(f"port timing line {number} unparsed: {' '.join(words)[:60]}")
    if not table:
        raise Unparsed(f"port timing {path} holds no ports")
    return table


def sdc_clocks(commands):
    periods, setup, hold, load = {}, {}, {}, None
    derates = {}
    for command, line in commands:
        match = re.fullmatch(r"set_timing_derate -(early|late) (\S+)", line.strip())
        if match:
            derates[match.group(1)] = float(match.group(2))
        if command == "create_clock":
            periods[re.search(r"-name (\S+)", line).group(1)] = float(re.search(r"-period (\S+)", line).group(1))
        elif command == "set_clock_uncertainty":
            value = float(re.search(r"-(?:setup|hold) (\S+)", line).group(1))
            clock = line.split()[-1].strip("{}[]")
            (setup if "-setup" in line else hold)[clock] = value
        elif command == "set_load":
            load = float(line.split()[-3]) if load is None else load
    return periods, setup, hold, load, derates


def delay_clocks(commands):
    """Clocks of each port's input or output delays."""
    clocks = {}
    for command, line in commands:
        if command not in ("set_input_delay", "set_output_delay"):
            continue
        clock = re.search(r"-clock \[get_clocks \{?([^}\]\s]+)\}?\]", line)
        for match in SDC_PORTS.finditer(line):
            for name in (match.group(1) or match.group(2)).split():
                if clock:
                    clocks.setdefault(name, set()).add(clock.group(1))
    return clocks


def compare_timing(arcs, timing, commands, tolerance):
    periods, setup, hold, load, derates = sdc_clocks(commands)
    related_clocks = delay_clocks(commands)
    other_clocks = set()
    if not periods or load is None or sorted(derates) != ["early", "late"]:
        raise Unparsed("the timing SDC lacks its clocks, the output load or the global derates")
    bounded = {name for command, line in commands if command == "set_max_delay"
               for match in SDC_PORTS.finditer(line) for name in (match.group(1) or match.group(2)).split()}
    held = {name for command, line in commands if command == "set_case_analysis"
            for match in SDC_PORTS.finditer(line) for name in (match.group(1) or match.group(2)).split()}
    clocks = set(periods)
    checked, worst = 0, (0.0, "")
    untimed = set()
    for port, row in sorted(timing.items()):
        if port in clocks or row["direction"] not in ("input", "output"):
            continue
        if row["direction"] == "input":
            kinds = {"setup_rising": ("max", "setup"), "hold_rising": ("min", "hold")}
            tables = {"rise_constraint": "rise", "fall_constraint": "fall"}
        else:
            kinds = {"rising_edge": None}
            tables = {"cell_rise": "rise", "cell_fall": "fall"}
        for kind, role in kinds.items():
            for early in ((False,) if row["direction"] == "input" else (False, True)):
                for table, edge in tables.items():
                    # Compare the arc against the clock of the port's delays
                    choices = arcs.get((port, kind, early, table), {})
                    own = [clock for clock in choices if clock in related_clocks.get(port, set())]
                    if not own and port in bounded and len(choices) == 1:
                        own = list(choices)
                    if len(choices) > 1 or (choices and not own):
                        if len(own) != 1:
                            fail(f"{port} {kind} {edge}: arcs against {' '.join(sorted(choices))}, "
                                 f"the SDC's delays against {' '.join(sorted(related_clocks.get(port, set()))) or 'none'}")
                            continue
                        other_clocks.update(f"{port} against {clock}" for clock in choices if clock != own[0])
                    arc = choices[own[0]] if own else None
                    if row["direction"] == "input":
                        delay, check = role
                        slack = row[f"slack_{delay}_{edge}"]
                        arrival = row[f"arrival_{delay}_{edge}"]
                    else:
                        delay = "min" if early else "max"
                        slack = row[f"slack_{delay}_{edge}"]
                        arrival = row[f"arrival_{delay}_{edge}"]
                    timed = math.isfinite(slack) and math.isfinite(arrival)
                    label = f"{port} {kind}{' early' if early else ''} {edge}"
                    if arc is None and not timed:
                        # Only a port held constant or bounded by the SDC may go untimed
                        if port in held or port in bounded:
                            untimed.add(port)
                        else:
                            fail(f"{label}: neither the Liberty nor the database times it")
                        continue
                    if arc is None:
                        fail(f"{label}: the database times it, the Liberty has no arc")
                        continue
                    if not timed:
                        fail(f"{label}: the Liberty has an arc, the database times no path")
                        continue
                    related, group, templates = arc
                    if port in bounded:
                        continue
                    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                             "input_net_transition": 0.0, "total_output_net_capacitance": load}
                    model = table_value(group, templates, point)
                    if row["direction"] == "input" and check == "setup":
                        database = periods[related] - arrival - slack - setup[related]
                    elif row["direction"] == "input":
                        database = arrival - slack - hold[related]
                    else:
                        # The model leaves the derate to the SoC on its clock-to-output arcs
                        database = arrival / derates["early" if early else "late"]
                    difference = model - database
                    checked += 1
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, label)
                    if abs(difference) > tolerance:
                        fail(f"{label}: Liberty {model:.1f} ps, database {database:.1f} ps, off by {difference:+.1f} ps")
    if bounded:
        note(f"not compared in value, bounded by set_max_delay in the SDC: {' '.join(sorted(bounded))}")
    if untimed:
        note(f"untimed, held by case analysis or bounded by set_max_delay: {' '.join(sorted(untimed))}")
    if other_clocks:
        note(f"not compared, arcs against a clock that the SDC's delays of the port do not name: "
             f"{', '.join(sorted(other_clocks))}")
    return checked, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--timing", required=True, help="port timing of the database at the slow corner")
    parser.add_argument("--timing-lib", required=True, help="corner of the timing comparison")
    parser.add_argument("--timing-sdc", required=True, help="SDC view of the mode the models were written in")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        # Ports of each view against the LEF
        reference = lef_ports(args.lef)
        if not reference:
            raise Unparsed(f"LEF {args.lef} has no signal pins")
        note(f"LEF: {len(reference)} signal ports, buses "
             + ", ".join(f"{base}[{width - 1}:0]" for base, width in sorted(bus_widths(reference).items())))
        compare_ports(reference, "netlist", netlist_ports(args.netlist))
        models = {}
        for item in args.lib:
            corner, path = item.split("=", 1)
            ports, arcs = liberty_model(path)
            if not ports:
                raise Unparsed(f"Liberty {path} has no pins")
            models[corner] = arcs
            compare_ports(reference, f"Liberty {corner}", ports)
        sdcs = {}
        for item in args.sdc:
            mode, path = item.split("=", 1)
            sdcs[mode] = sdc_commands(path)
            named = sdc_ports(sdcs[mode])
            if not named:
                raise Unparsed(f"SDC {path} names no ports")
            mixed = sorted(name for name, directions in named.items() if len(directions) > 1)
            if mixed:
                fail(f"SDC {mode} constrains {' '.join(mixed[:8])} both as input and output")
            compare_ports(reference, f"SDC {mode}", {name: directions.pop() for name, directions in named.items()})
        for label, widths in (("netlist", bus_widths(netlist_ports(args.netlist))),):
            if widths != bus_widths(reference):
                fail(f"{label} bus widths {widths} differ from the LEF's")

        # Insertion delay of each clock in every model
        clocks = sdc_clocks(sdcs.get("func", next(iter(sdcs.values()))))[0]
        for corner, arcs in models.items():
            lacking = [f"{clock} {kind}" for clock in sorted(clocks) for kind in
                       ("min_clock_tree_path", "max_clock_tree_path") if (clock, kind, False, "cell_rise") not in arcs]
            if lacking:
                fail(f"Liberty {corner} has no insertion delay for {', '.join(lacking)}")
            else:
                note(f"Liberty {corner}: insertion delay of {' and '.join(sorted(clocks))}")

        # Slow model against the database
        if args.timing_lib not in models:
            raise Unparsed(f"no Liberty given for corner {args.timing_lib}")
        timing = port_timing(args.timing)
        compare_ports(reference, "database", {name: row["direction"] for name, row in timing.items()
                                              if name not in ("VDD", "VSS")})
        commands = sdc_commands(args.timing_sdc)
        checked, worst = compare_timing(models[args.timing_lib], timing, commands, args.tolerance)
        if checked == 0:
            raise Unparsed("no timing arc was compared")
        note(f"{args.timing_lib}: {checked} arcs compared with the database, worst {worst[0]:+.2f} ps at "
             f"{worst[1]}, tolerance {args.tolerance} ps")
    except Unparsed as error:
        fail(str(error))
    except (OSError, KeyError, ValueError, StopIteration, AttributeError) as error:
        fail(f"could not run: {type(error).__name__} {error}")

    if failures:
        print(f"view_agreement: FAIL {len(failures)} findings", flush=True)
        sys.exit(1)
    print("view_agreement: PASS", flush=True)


if __name__ == "__main__":
    main()
