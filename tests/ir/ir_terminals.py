#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_terminals.py : static drop at the top's own terminals
# ----------------------------------------------------------------------------
"""Worst static drop over the terminals of a level's own cells.

The sign-off's drop analysis writes one row for each supply terminal it
solved (NET.voltage.csv). A hardened block stands there as a single
terminal that carries the block's whole current at its outline's centre,
while the block draws it through its supply pins over its whole area. Those
terminals are left out and listed apart; every other terminal counts. A
missing file, an unparsed row, a block named but not found, or a drop above
the limit fails.
"""

import argparse
import csv
import pathlib
import sys


def read_voltages(path):
    """Return a list of (instance, layer, x, y, volts)."""
    rows = []
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [h.strip() for h in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                rows.append((row[0], row[2], float(row[3]), float(row[4]), float(row[5])))
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
    if not rows:
        raise ValueError(f"{path}: no terminals")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the sign-off's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--limit", type=float, required=True, help="limit in % of the supply")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened block instances")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    args = parser.parse_args()

    failed = False
    print(f"{'net':<5} {'terminals':>9} {'worst %':>8} {'worst mV':>9}  at")
    for net in args.nets:
        path = pathlib.Path(args.dir) / f"{net}.voltage.csv"
        if not path.is_file():
            print(f"{net:<5} missing {path}")
            failed = True
            continue
        try:
            rows = read_voltages(path)
        except ValueError as error:
            print(f"{net:<5} {error}")
            failed = True
            continue

        ground = net in args.ground
        def drop(volts):
            return volts if ground else args.supply - volts

        blocks = [row for row in rows if row[0] in args.blocks]
        own = [row for row in rows if row[0] not in args.blocks]
        missing = sorted(set(args.blocks) - {row[0] for row in blocks})
        if missing:
            print(f"{net:<5} blocks not found: {' '.join(missing)}")
            failed = True
        if not own:
            print(f"{net:<5} no terminal of the level's own cells")
            failed = True
            continue

        worst = max(own, key=lambda row: drop(row[4]))
        percent = 100.0 * drop(worst[4]) / args.supply
        verdict = "pass" if percent <= args.limit else "FAIL"
        failed |= percent > args.limit
        print(f"{net:<5} {len(own):>9} {percent:>8.3f} {1000 * drop(worst[4]):>9.2f}  "
              f"{worst[0]} ({worst[2]:.3f}, {worst[3]:.3f}) {verdict}")
        for row in sorted(blocks, key=lambda row: -drop(row[4])):
            print(f"      block terminal left out: {row[0]} ({row[2]:.3f}, {row[3]:.3f}) "
                  f"{100.0 * drop(row[4]) / args.supply:.3f}%")

    print(f"limit {args.limit}% of {args.supply} V: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
