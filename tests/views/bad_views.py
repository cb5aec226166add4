#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_views.py : faulty copies of a level's views
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import liberty
import pins


def lines_of(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def pin_blocks(lines):
    """(name, first line, last line) of each signal PIN of a LEF."""
    blocks = []
    for index, line in enumerate(lines):
        match = re.match(r"^  PIN (\S+)", line)
        if match:
            start, name = index, match.group(1)
        elif re.match(r"^  END (\S+)", line) and line.split()[1] == name:
            if not any("USE POWER" in text or "USE GROUND" in text for text in lines[start:index]):
                blocks.append((name, start, index))
    return blocks


def lef_drop(source, target):
    lines = lines_of(source)
    name, start, end = pin_blocks(lines)[0]
    write(target, lines[:start] + lines[end + 1:])
    print(f"dropped pin {name}")


def lef_move(source, target, layout_file):
    """Move a pin 5 um into the block, across its edge."""
    layout = pins.read(layout_file)
    lines = lines_of(source)
    name, start, end = pin_blocks(lines)[0]
    x0, y0, x1, y1 = layout.die
    for index in range(start, end):
        match = re.match(r"^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$", lines[index])
        if match:
            box = [float(value) for value in match.group(2, 3, 4, 5)]
            dx = 5.0 if box[0] - x0 < x1 - box[2] else -5.0
            dy = 5.0 if box[1] - y0 < y1 - box[3] else -5.0
            if min(box[0] - x0, x1 - box[2]) < min(box[1] - y0, y1 - box[3]):
                dy = 0.0
            else:
                dx = 0.0
            moved = [box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy]
            lines[index] = match.group(1) + " ".join(f"{value:.3f}" for value in moved) + match.group(6)
    write(target, lines)
    print(f"moved pin {name} by 5 um inwards")


def lef_garble(source, target):
    lines = lines_of(source)
    name, start, end = pin_blocks(lines)[0]
    lines.insert(start + 1, "    CAPACITANCE 0.5 ;")
    write(target, lines)
    print(f"pin {name} has a line the check does not know")


def lef_fill(source, target):
    """Obstructions over the whole die box, notches included."""
    lines = lines_of(source)
    size = next(line.split() for line in lines if line.strip().startswith("SIZE"))
    box = f"     RECT  0 0 {size[1]} {size[3]} ;"
    output = []
    in_obs = False
    for line in lines:
        if line.startswith("  OBS"):
            in_obs = True
        elif in_obs and line.strip() == "END":
            in_obs = False
        if in_obs and line.strip().startswith("RECT"):
            if not output[-1].strip().startswith("RECT"):
                output.append(box)
            continue
        output.append(line)
    write(target, output)
    print("obstructions over the whole die box")


def lib_drop_arcs(source, target, cell):
    """Take the setup and hold groups off the first input that has both."""
    library = liberty.read(source).find("library")[0]
    ports = liberty.cell_pins(library, cell)
    clocks = {name for name, entry in ports.items() if entry["clock"]}
    victim = next(name for name, entry in sorted(ports.items())
                  if entry["direction"] == "input" and
                  {kind for related, kind in entry["arcs"] if related in clocks} >= {"setup_rising", "hold_rising"})
    lines = lines_of(source)
    start = next(index for index, line in enumerate(lines) if line.strip() == f'pin("{victim}") {{')
    output = lines[:start]
    depth = 0
    index = start
    while True:
        line = lines[index]
        if line.strip() == "timing() {" and depth == 1:
            group = [line]
            level = 1
            while level:
                index += 1
                group.append(lines[index])
                level += lines[index].count("{") - lines[index].count("}")
            if not any(re.search(r"timing_type : (setup|hold)_", text) for text in group):
                output.extend(group)
            index += 1
            continue
        output.append(line)
        depth += line.count("{") - line.count("}")
        index += 1
        if depth == 0:
            break
    write(target, output + lines[index:])
    print(f"setup and hold arcs of {victim} removed")


def lib_garble(source, target):
    lines = lines_of(source)
    index = next(index for index, line in enumerate(lines) if line.strip().startswith("cell ("))
    lines.insert(index + 1, "    area 12.0")
    write(target, lines)
    print("a statement without ':' after the cell's first line")


def spef_scale(source, target, factor):
    """Every resistance and capacitance times factor."""
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()
            if stripped.startswith("*"):
                section = stripped.split()[0]
            elif section in ("*CAP", "*RES") and stripped:
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            writer.write(line)
    print(f"parasitics times {factor}")


def spef_cut(source, target):
    """Header and the first net only."""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(line)
            if line.startswith("*END"):
                break
    print("parasitics of the first net only")


def gds_rename(target, design):
    import klayout.db as db
    layout = db.Layout()
    cell = layout.create_cell(f"{design}_old")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(target)
    print(f"GDS with a top cell {design}_old")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["lef-drop", "lef-move", "lef-garble", "lef-fill", "lib-arcs",
                                          "lib-garble", "spef-scale", "spef-cut", "gds-rename"])
    parser.add_argument("source", nargs="?")
    parser.add_argument("target")
    parser.add_argument("--pins")
    parser.add_argument("--cell")
    parser.add_argument("--factor", type=float, default=3.0)
    args = parser.parse_args()
    if args.fault == "lef-drop":
        lef_drop(args.source, args.target)
    elif args.fault == "lef-move":
        lef_move(args.source, args.target, args.pins)
    elif args.fault == "lef-garble":
        lef_garble(args.source, args.target)
    elif args.fault == "lef-fill":
        lef_fill(args.source, args.target)
    elif args.fault == "lib-arcs":
        lib_drop_arcs(args.source, args.target, args.cell)
    elif args.fault == "lib-garble":
        lib_garble(args.source, args.target)
    elif args.fault == "spef-scale":
        spef_scale(args.source, args.target, args.factor)
    elif args.fault == "spef-cut":
        spef_cut(args.source, args.target)
    elif args.fault == "gds-rename":
        gds_rename(args.target, args.cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
