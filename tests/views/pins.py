# ----------------------------------------------------------------------------
# pins.py : pin list reader and outline edges
# ----------------------------------------------------------------------------

from collections import defaultdict


class Layout:
    def __init__(self):
        self.die = None
        self.notches = []
        self.pins = defaultdict(list)      # name -> [(layer, box)]
        self.direction = {}
        self.state = {}
        self.supply = defaultdict(set)     # (net, layer) -> {box}
        self.clocks = {}                   # clock -> port
        self.ports = None
        self.blocks = []


def read(path):
    """Read the pin list of pin_list.tcl; a line of any other form is an error."""
    layout = Layout()
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind == "die" and len(fields) == 5:
                    layout.die = tuple(float(value) for value in fields[1:])
                elif kind == "notch" and len(fields) == 5:
                    layout.notches.append(tuple(float(value) for value in fields[1:]))
                elif kind == "pin" and len(fields) == 9:
                    name, direction, state, layer = fields[1:5]
                    layout.direction[name] = direction
                    layout.state[name] = state
                    layout.pins[name].append((layer, tuple(float(value) for value in fields[5:9])))
                elif kind == "pin" and len(fields) == 5 and fields[4] == "none":
                    layout.direction[fields[1]] = fields[2]
                    layout.state[fields[1]] = fields[3]
                    layout.pins[fields[1]]
                elif kind == "supply" and len(fields) == 8:
                    layout.supply[(fields[1], fields[2])].add(tuple(float(value) for value in fields[3:7]))
                elif kind == "clock" and len(fields) == 3:
                    layout.clocks[fields[1]] = fields[2]
                elif kind == "block" and len(fields) == 2:
                    layout.blocks.append(fields[1])
                elif kind == "ports" and len(fields) == 2:
                    layout.ports = int(fields[1])
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if layout.die is None or not ended or layout.ports != len(layout.direction):
        raise ValueError(f"{path}: incomplete pin list")
    return layout


def edges(layout):
    """Straight pieces of the outline: (name, axis, position, low, high).
    axis x means a vertical edge at x = position, running from low to high
    in y. The die's own edges are west, east, south and north; a notch's
    inner edges are named by the side of the notch they form."""
    x0, y0, x1, y1 = layout.die
    pieces = []

    def cut(name, axis, position, low, high, covered):
        spans = [(low, high)]
        for start, stop in covered:
            kept = []
            for a, b in spans:
                if start > a:
                    kept.append((a, min(b, start)))
                if stop < b:
                    kept.append((max(a, stop), b))
            spans = kept
        for a, b in spans:
            if b > a:
                pieces.append((name, axis, position, a, b))

    notches = layout.notches
    cut("west", "x", x0, y0, y1, [(n[1], n[3]) for n in notches if n[0] == x0])
    cut("east", "x", x1, y0, y1, [(n[1], n[3]) for n in notches if n[2] == x1])
    cut("south", "y", y0, x0, x1, [(n[0], n[2]) for n in notches if n[1] == y0])
    cut("north", "y", y1, x0, x1, [(n[0], n[2]) for n in notches if n[3] == y1])
    for nx0, ny0, nx1, ny1 in notches:
        if ny0 > y0:
            pieces.append(("notch bottom", "y", ny0, nx0, nx1))
        if ny1 < y1:
            pieces.append(("notch top", "y", ny1, nx0, nx1))
        if nx0 > x0:
            pieces.append(("notch left", "x", nx0, ny0, ny1))
        if nx1 < x1:
            pieces.append(("notch right", "x", nx1, ny0, ny1))
    return pieces


def edge_of(layout, box, tolerance):
    """The outline edge that a pin shape lies on, within tolerance, or None."""
    bx0, by0, bx1, by1 = box
    found = []
    for name, axis, position, low, high in edges(layout):
        if axis == "x":
            gap = min(abs(bx0 - position), abs(bx1 - position))
            along = (by0 + by1) / 2
        else:
            gap = min(abs(by0 - position), abs(by1 - position))
            along = (bx0 + bx1) / 2
        if gap <= tolerance and low <= along <= high:
            found.append((gap, name, axis, position))
    if not found:
        return None
    return min(found)[1:]


def bus_name(name):
    return name.split("[")[0]


def bit_index(name):
    if "[" in name:
        return int(name[name.index("[") + 1:name.index("]")])
    return None
