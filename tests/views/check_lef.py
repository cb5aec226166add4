#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py : abstract against the routed layout's pins and outline
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

import pins

# Statements that an abstract may hold; any other line is a failure.
KNOWN = re.compile(r'^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END|MACRO|FOREIGN|CLASS|ORIGIN|SIZE|'
                   r'SYMMETRY|SITE|PIN|DIRECTION|USE|SHAPE|PORT|LAYER|RECT|OBS|PROPERTY)\b')


def read_lef(path, macro):
    size = None
    lef_pins = defaultdict(list)
    direction = {}
    use = {}
    obstructions = defaultdict(list)
    section = None
    pin = None
    layer = None
    inside = False
    problems = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if not KNOWN.match(line):
                problems.append(f"line {number}: unparsed: {line}")
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin, section = words[1], "pin"
            elif keyword == "OBS":
                section, layer = "obs", None
            elif keyword == "DIRECTION" and section == "pin":
                direction[pin] = words[1].lower()
            elif keyword == "USE" and section == "pin":
                use[pin] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    problems.append(f"line {number}: unparsed: {line}")
                    continue
                if len(words) != 5 or layer is None:
                    problems.append(f"line {number}: unparsed: {line}")
                elif section == "pin":
                    lef_pins[pin].append((layer, box))
                elif section == "obs":
                    obstructions[layer].append(box)
                else:
                    problems.append(f"line {number}: shape outside a pin or OBS")
            elif keyword == "END" and len(words) == 2 and words[1] == pin:
                section, pin, layer = None, None, None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section, layer = None, None
    return size, lef_pins, direction, use, obstructions, problems


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def same_boxes(a, b, tolerance=0.0006):
    a = sorted(a)
    b = sorted(b)
    return len(a) == len(b) and all(
        la == lb and all(abs(x - y) <= tolerance for x, y in zip(ba, bb)) for (la, ba), (lb, bb) in zip(a, b))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--power-layers", required=True)
    parser.add_argument("--area-pins", default="",
                        help="pins that the floorplan puts inside the outline (area pins), which need no edge")
    parser.add_argument("--tolerance", type=float, default=0.2,
                        help="largest distance of a pin shape from its edge, um")
    args = parser.parse_args()

    failures = []
    try:
        layout = pins.read(args.pins)
        size, lef_pins, direction, use, obstructions, problems = read_lef(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print(f"lef: FAIL: {error}")
        return 1
    failures += problems

    # size
    x0, y0, x1, y1 = layout.die
    if size is None:
        failures.append(f"no macro {args.macro} with a SIZE")
    elif abs(size[0] - (x1 - x0)) > 0.0006 or abs(size[1] - (y1 - y0)) > 0.0006:
        failures.append(f"size {size[0]} x {size[1]}, layout {x1 - x0:.3f} x {y1 - y0:.3f}")
    print(f"size {size[0] if size else '?'} x {size[1] if size else '?'} um, "
          f"layout {x1 - x0:.3f} x {y1 - y0:.3f} um")

    # signal pins: present, same shapes, on an outline edge
    supply_names = {name for name, kind in use.items() if kind in ("POWER", "GROUND")}
    signal = {name for name in lef_pins if name not in supply_names} | \
             {name for name in direction if name not in supply_names}
    missing = sorted(set(layout.direction) - signal)
    extra = sorted(signal - set(layout.direction))
    if missing:
        failures.append(f"{len(missing)} ports missing: {' '.join(missing[:8])}")
    if extra:
        failures.append(f"{len(extra)} pins not in the layout: {' '.join(extra[:8])}")
    moved = []
    turned = []
    off_edge = []
    area_pins = set(args.area_pins.split())
    unknown_area = sorted(area_pins - set(layout.direction))
    if unknown_area:
        failures.append(f"{len(unknown_area)} area pins not in the layout: {' '.join(unknown_area[:8])}")
    per_edge = defaultdict(int)
    for name in sorted(set(layout.direction) & signal):
        if not same_boxes(lef_pins[name], layout.pins[name]):
            moved.append(name)
        if direction.get(name) != layout.direction[name]:
            turned.append(name)
        for layer, box in lef_pins[name]:
            edge = pins.edge_of(layout, box, args.tolerance)
            if name in area_pins:
                per_edge[("inside", layer)] += 1
            elif edge is None:
                off_edge.append(name)
            else:
                per_edge[(edge[0], layer)] += 1
        if not lef_pins[name]:
            off_edge.append(name)
    if moved:
        failures.append(f"{len(moved)} pins differ in layer or place: {' '.join(moved[:8])}")
    if turned:
        failures.append(f"{len(turned)} pins differ in direction: {' '.join(turned[:8])}")
    if off_edge:
        failures.append(f"{len(off_edge)} pins on no outline edge: {' '.join(off_edge[:8])}")
    for (edge, layer), count in sorted(per_edge.items()):
        print(f"edge {edge:<13} {layer:<4} {count:5d} pin shapes")

    # supply pins on each required layer
    for net in ("VDD", "VSS"):
        for layer in args.power_layers.split():
            wanted = layout.supply.get((net, layer), set())
            given = {box for shape_layer, box in lef_pins.get(net, []) if shape_layer == layer}
            if not wanted:
                failures.append(f"{net} has no shapes on {layer} in the layout")
            elif not same_boxes([(layer, box) for box in given], [(layer, box) for box in wanted]):
                failures.append(f"{net} on {layer}: {len(given)} pin shapes, layout {len(wanted)}")
            else:
                print(f"supply {net} {layer}: {len(given)} shapes")

    # obstructions over the outline only
    outline = (x1 - x0) * (y1 - y0) - sum(area(notch) for notch in layout.notches)
    if not obstructions:
        failures.append("no obstructions")
    for layer, boxes in sorted(obstructions.items()):
        inside_notch = sum(overlap(box, notch) for box in boxes for notch in layout.notches)
        covered = sum(area(box) for box in boxes)
        if inside_notch > 0:
            failures.append(f"{layer}: obstruction over a notch ({inside_notch:.1f} um2)")
        if abs(covered - outline) > 0.01 * outline:
            failures.append(f"{layer}: obstructions cover {covered:.1f} um2, outline {outline:.1f} um2")
    print(f"obstructions on {len(obstructions)} layers, outline {outline:.1f} um2, "
          f"{len(layout.notches)} notches")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"lef: {'FAIL' if failures else 'PASS'} ({len(layout.direction)} ports)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
