#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty.py : timing view arcs for every port and clock
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import sys
from collections import Counter

import liberty
import pins

CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
LAUNCHES = ("rising_edge", "falling_edge")


def listed(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--asynchronous", default="",
                        help="inputs without a clock: resets, straps, static test controls")
    parser.add_argument("--pass-through", default="",
                        help="ports of paths that cross the block without a register")
    args = parser.parse_args()
    asynchronous = args.asynchronous.split()
    passing = args.pass_through.split()

    try:
        layout = pins.read(args.pins)
        top = liberty.read(args.lib)
        libraries = top.find("library")
        if len(libraries) != 1:
            raise liberty.ParseError(f"{len(libraries)} library groups")
        cell = liberty.cell_pins(libraries[0], args.cell)
    except (OSError, ValueError, liberty.ParseError, KeyError) as error:
        print(f"liberty: FAIL: {error}")
        return 1

    failures = []
    missing = sorted(set(layout.direction) - set(cell))
    extra = sorted(set(cell) - set(layout.direction))
    if missing:
        failures.append(f"{len(missing)} ports missing: {' '.join(missing[:8])}")
    if extra:
        failures.append(f"{len(extra)} pins not in the layout: {' '.join(extra[:8])}")

    # clocks
    clock_pins = {name for name, entry in cell.items() if entry["clock"]}
    for clock, port in sorted(layout.clocks.items()):
        if port not in clock_pins:
            failures.append(f"clock {clock}: port {port} is no clock pin")
        else:
            print(f"clock {clock:<9} on {port}")

    # arcs: what each port has, by kind
    combinational_from = Counter()
    for name, entry in cell.items():
        for related, kind in entry["arcs"]:
            if kind == "combinational":
                combinational_from[related] += 1

    tally = Counter()
    faults = {}
    for name in sorted(set(layout.direction) & set(cell)):
        entry = cell[name]
        direction = layout.direction[name]
        kinds = {kind for related, kind in entry["arcs"] if related in clock_pins}
        state = layout.state.get(name, "used")
        if direction == "input" and name in layout.clocks.values():
            tally["clock"] += 1
            continue
        if direction == "input":
            if {"setup_rising", "setup_falling"} & kinds and {"hold_rising", "hold_falling"} & kinds:
                tally["input, setup and hold"] += 1
            elif listed(name, asynchronous):
                tally["input, asynchronous"] += 1
            elif listed(name, passing) and combinational_from[name]:
                tally["input, pass-through"] += 1
            elif state == "open":
                tally["input, open in the layout"] += 1
            else:
                faults.setdefault("input without setup and hold", []).append(name)
        elif direction == "output":
            combinational = any(kind == "combinational" for related, kind in entry["arcs"])
            if set(LAUNCHES) & kinds:
                tally["output, clock to output"] += 1
            elif listed(name, passing) and combinational:
                tally["output, pass-through"] += 1
            elif state == "tied":
                tally["output, tied in the layout"] += 1
            else:
                faults.setdefault("output without clock-to-output arc", []).append(name)
        else:
            faults.setdefault(f"{direction} port", []).append(name)
    for kind, count in sorted(tally.items()):
        print(f"{kind:<28} {count:6d}")
    for kind, names in sorted(faults.items()):
        failures.append(f"{len(names)} {kind}: {' '.join(names[:8])}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"liberty: {'FAIL' if failures else 'PASS'} ({len(cell)} pins)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
