# Flat gate-level netlist reader

import re

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\s*\d+\s*\])?"
CONSTANT = r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+"
TERM = re.compile(r"\s*(" + NAME + "|" + CONSTANT + r")\s*")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|tri)\b")


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\s*\d+\s*\])?$", name)
        name = match.group(1) + (match.group(2) or "").replace(" ", "")
    return re.sub(r"\s+", "", name)


def terms(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    items = []
    for part in split_outside(text, ","):
        if not part.strip():
            continue
        match = TERM.fullmatch(part)
        if not match:
            raise NetlistError(f"cannot read connection '{part.strip()[:80]}'")
        items.append(clean(match.group(1)))
    return items


def split_outside(text, separator):
    # Split on a separator, leaving escaped names whole
    parts = [""]
    for index, piece in enumerate(re.split(r"(\\\S+)", text)):
        if index % 2:
            parts[-1] += piece
            continue
        pieces = piece.split(separator)
        parts[-1] += pieces[0]
        parts.extend(pieces[1:])
    return parts


def pins_of(text):
    pins = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            if text[position:].strip(" \t\n,"):
                raise NetlistError(f"cannot read pins near '{text[position:position + 80]}'")
            return pins
        if text[position:match.start()].strip(" \t\n,"):
            raise NetlistError(f"cannot read pins near '{text[position:match.start()][:80]}'")
        depth = 1
        index = match.end()
        escaped = False
        while depth:
            if index >= len(text):
                raise NetlistError(f"unbalanced pin .{match.group(1)}")
            char = text[index]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        body = text[match.end():index - 1]
        pins[match.group(1)] = terms(body) if body.strip() else []
        position = index


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return split_outside(text, ";")


class Netlist:
    def __init__(self, path, top=None):
        self.module = None
        self.instances = {}
        self.assigns = []
        in_module = False
        for statement in statements(path):
            body = statement.strip()
            if not body:
                continue
            if body.startswith("endmodule"):
                in_module = False
                body = body[len("endmodule"):].strip()
                if not body:
                    continue
            header = re.match(r"^module\s+([A-Za-z_][\w$]*)", body)
            if header:
                if self.module is not None:
                    raise NetlistError(f"more than one module ({self.module}, {header.group(1)})")
                self.module = header.group(1)
                in_module = True
                continue
            if not in_module:
                raise NetlistError(f"statement outside a module: '{body[:80]}'")
            if DECLARATION.match(body):
                continue
            match = ASSIGN.match(body)
            if match:
                left = terms(match.group(1))
                right = terms(match.group(2))
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths: '{body[:80]}'")
                self.assigns.extend(zip(left, right))
                continue
            match = INSTANCE.match(body)
            if match:
                cell, name, pins = match.groups()
                name = clean(name)
                if name in self.instances:
                    raise NetlistError(f"instance {name} twice")
                self.instances[name] = (cell, pins_of(pins))
                continue
            raise NetlistError(f"cannot read statement '{body[:80]}'")
        if self.module is None:
            raise NetlistError("no module found")
        if top and self.module != top:
            raise NetlistError(f"module is {self.module}, not {top}")
