#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py : pin order table of a level, as an rst include
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import pins

# Interfaces by port prefix, in the order of the table; a port that no
# pattern takes stops the table.
INTERFACES = [
    ("Flit input", ["flit_*"]),
    ("Credit return", ["credit_*"]),
    ("io port", ["io_*"]),
    ("Channel port {}", ["ch[0-9]_*"]),
    ("Channel port", ["ch_*"]),
    ("AXI4-Lite port", ["axi_*"]),
    ("Broadcast in", ["msg_in_*"]),
    ("Broadcast out", ["msg_out_*"]),
    ("Returns in", ["ret_in_*"]),
    ("Returns out", ["ret_out_*"]),
    ("Injection control", ["cfg_*"]),
    ("Bank number", ["bank_id*"]),
    ("Scan and test", ["scan_*", "test_mode"]),
    ("Clocks", ["clk_*"]),
    ("Resets", ["rst_*"]),
]


def interface_of(name):
    for index, (title, patterns) in enumerate(INTERFACES):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            if "{}" in title:
                channel = re.match(r"(ch\d+)_", name).group(1)
                return (index, int(channel[2:])), title.format(channel)
            return (index, 0), title
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True, help="the run that made the database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=0.2, help="largest distance of a pin from its edge, um")
    parser.add_argument("--area-pins", default="",
                        help="pins that the floorplan puts inside the outline (area pins), listed as edge 'inside'")
    parser.add_argument("--jitter", type=float, default=0.05,
                        help="step back along the edge that a bus may take between layers' tracks, um")
    parser.add_argument("--jump", type=float, default=10.0,
                        help="largest gap between the first two bits of a row, um; later gaps may be twice the row's pitch")
    args = parser.parse_args()

    try:
        layout = pins.read(args.pins)
    except (OSError, ValueError) as error:
        print(f"pin-order: FAIL: {error}")
        return 1

    # each pin's first shape: edge, layer, centre
    placed = {}
    faults = []
    for name, shapes in layout.pins.items():
        if not shapes:
            faults.append(f"{name} has no shape")
            continue
        layer, box = shapes[0]
        edge = pins.edge_of(layout, box, args.tolerance)
        if name in args.area_pins.split():
            edge = ("inside", "y", None)
        elif edge is None:
            faults.append(f"{name} is on no outline edge")
            continue
        edge_name, axis, _ = edge
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        along = centre[1] if axis == "x" else centre[0]
        placed[name] = (edge_name, layer, centre, along)

    # order along each edge: south to north, or west to east
    order = {}
    by_edge = defaultdict(list)
    for name, (edge_name, layer, centre, along) in placed.items():
        by_edge[edge_name].append((along, name))
    for edge_name, entries in by_edge.items():
        for index, (along, name) in enumerate(sorted(entries), 1):
            order[name] = index

    # rows: bits of one bus that follow each other on one edge
    groups = defaultdict(list)
    for name in placed:
        key, title = interface_of(name)
        if key is None:
            faults.append(f"{name} belongs to no interface")
            continue
        groups[(key, title)].append(name)
    if faults:
        for fault in faults[:10]:
            print(f"FAIL {fault}")
        print(f"pin-order: FAIL ({len(faults)} ports)")
        return 1

    rows = []
    for (key, title), names in sorted(groups.items()):
        buses = defaultdict(list)
        for name in names:
            buses[pins.bus_name(name)].append(name)
        for bus in sorted(buses, key=lambda bus: min((placed[name][0], order[name]) for name in buses[bus])):
            bits = sorted(buses[bus], key=lambda name: (pins.bit_index(name) or 0))
            run = [bits[0]]
            for name in bits[1:] + [None]:
                if name is not None:
                    last = run[-1]
                    gap = placed[name][3] - placed[last][3]
                    trend = placed[last][3] - placed[run[0]][3]
                    backwards = abs(trend) > args.jitter and trend * gap < 0 and abs(gap) > args.jitter
                    reach = args.jump if len(run) == 1 else 2 * abs(trend) / (len(run) - 1) + args.jitter
                    if placed[name][0] == placed[last][0] and abs(gap) <= reach and not backwards \
                            and pins.bit_index(name) == pins.bit_index(last) + 1:
                        run.append(name)
                        continue
                rows.append((title, run))
                run = [name]

    def port_text(run):
        first, last = run[0], run[-1]
        if len(run) == 1:
            return first
        return f"{pins.bus_name(first)}[{pins.bit_index(last)}:{pins.bit_index(first)}]"

    def point(name):
        x, y = placed[name][2]
        return f"{x:.3f}, {y:.3f}"

    header = ["Ports", "Edge", "Layers", "Order", "First bit (x, y)", "Last bit (x, y)", "Pitch"]
    table = []
    for title, run in rows:
        layers = []
        for name in run:
            if placed[name][1] not in layers:
                layers.append(placed[name][1])
        alongs = [placed[name][3] for name in run]
        pitch = f"{abs(alongs[-1] - alongs[0]) / (len(run) - 1):.3f}" if len(run) > 1 else ""
        orders = f"{order[run[0]]}" if len(run) == 1 else f"{order[run[0]]} to {order[run[-1]]}"
        table.append((title, [port_text(run), placed[run[0]][0], ", ".join(layers), orders,
                              point(run[0]), point(run[-1]) if len(run) > 1 else "", pitch]))

    widths = [max(len(header[column]), *(len(cells[column]) for _, cells in table)) for column in range(len(header))]
    widths[0] = max(widths[0], *(len(f"**{title}**") for title, _ in table))
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    edges = ", ".join(f"{edge} {len(entries)}" for edge, entries in sorted(by_edge.items()))
    output = [
        ".. " + "-" * 75,
        f".. pin_order_{args.level}.rst : {args.level} pins by interface and edge",
        ".. " + "-" * 75,
        f".. Generated by tests/views/pin_order.py (make pin-order) from the pin list",
        f".. that tests/views/pin_list.tcl reads off the final database of {args.level},",
        f".. {args.source}. Not to be edited by hand.",
        "",
        rule, line(header), rule,
    ]
    current = None
    for title, cells in table:
        if title != current:
            output.append(line([f"**{title}**"] + [""] * (len(header) - 1)))
            current = title
        output.append(line(cells))
    output += [rule, "", f"Pins by edge: {edges}."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"{args.out}: {len(placed)} ports in {len(rows)} rows ({edges})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
