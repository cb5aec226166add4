# ----------------------------------------------------------------------------
# liberty.py : Liberty reader for the view checks
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+) |
    (?P<newline>\n) |
    (?P<comment>/\*.*?\*/) |
    (?P<continuation>\\[ \t]*\n) |
    (?P<string>"(?:\\.|[^"\\\n])*") |
    (?P<punct>[(){}:;,]) |
    (?P<word>[^\s(){}:;,"\\]+)
''', re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind in ("string", "punct", "word"):
            yield kind, value[1:-1] if kind == "string" else value, line
        line += match.group(0).count("\n")
        position = match.end()


def parse(text):
    """Return the top group; any statement outside the grammar is an error."""
    stream = list(tokens(text))
    index = 0

    def peek():
        return stream[index] if index < len(stream) else (None, None, stream[-1][2] if stream else 0)

    def take(expected=None):
        nonlocal index
        kind, value, line = peek()
        if kind is None:
            raise ParseError("unexpected end of file")
        if expected is not None and value != expected:
            raise ParseError(f"line {line}: expected {expected!r}, found {value!r}")
        index += 1
        return kind, value, line

    def statements(into):
        while True:
            kind, value, line = peek()
            if kind is None or value == "}":
                return
            if kind not in ("word", "string"):
                raise ParseError(f"line {line}: unexpected {value!r}")
            take()
            name = value
            kind, value, _ = peek()
            if value == ":":
                take()
                parts = []
                while peek()[1] != ";":
                    part = take()
                    if part[1] in ("{", "}", ":"):
                        raise ParseError(f"line {part[2]}: unexpected {part[1]!r} in attribute {name}")
                    parts.append(part[1])
                take(";")
                into.attributes[name] = " ".join(parts)
            elif value == "(":
                take()
                args = []
                while peek()[1] != ")":
                    part = take()
                    if part[1] in ("{", "}", ":", ";"):
                        raise ParseError(f"line {part[2]}: unexpected {part[1]!r} in {name}(...)")
                    if part[1] != ",":
                        args.append(part[1])
                take(")")
                if peek()[1] == "{":
                    take()
                    group = Group(name, args, line)
                    statements(group)
                    take("}")
                    into.groups.append(group)
                else:
                    if peek()[1] == ";":
                        take()
                    into.attributes.setdefault(name, args)
            else:
                raise ParseError(f"line {line}: statement {name} has no ':' or '('")

    root = Group("file", [], 0)
    statements(root)
    if index != len(stream):
        raise ParseError(f"line {stream[index][2]}: text after the last group")
    return root


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def cell_pins(library, cell_name):
    """Pins of a cell by name: direction, clock flag and timing arcs."""
    cells = [cell for cell in library.find("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {cell_name}")
    types = {group.name(): group for group in library.find("type")}
    pins = {}

    def add(group, name, inherited):
        entry = pins.setdefault(name, {"direction": inherited.get("direction"),
                                       "clock": inherited.get("clock") == "true",
                                       "arcs": list(inherited.get("arcs", []))})
        if "direction" in group.attributes:
            entry["direction"] = group.attributes["direction"]
        if group.attributes.get("clock") == "true":
            entry["clock"] = True
        for timing in group.find("timing"):
            entry["arcs"].append((timing.attributes.get("related_pin", ""),
                                  timing.attributes.get("timing_type", "combinational")))

    for pin in cells[0].find("pin"):
        add(pin, pin.name(), {})
    for bus in cells[0].find("bus"):
        inherited = {"direction": bus.attributes.get("direction"),
                     "clock": bus.attributes.get("clock"),
                     "arcs": [(timing.attributes.get("related_pin", ""),
                               timing.attributes.get("timing_type", "combinational"))
                              for timing in bus.find("timing")]}
        members = bus.find("pin")
        if members:
            for pin in members:
                add(pin, pin.name(), inherited)
        else:
            bus_type = types.get(bus.attributes.get("bus_type", ""))
            if bus_type is None:
                raise ParseError(f"line {bus.line}: bus {bus.name()} has no pins and no known type")
            low, high = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
            for bit in range(low, high + 1):
                add(bus, f"{bus.name()}[{bit}]", inherited)
    return pins
