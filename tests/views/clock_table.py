#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_table.py : insertion delay and skew table from clock_report.tcl
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict


def read(path):
    clocks = []
    sinks = defaultdict(lambda: defaultdict(list))
    unclocked = None
    crossings = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "clock":
                clocks.append(fields[1])
            elif len(fields) == 6 and fields[0] == "sink":
                clock, kind, early, late = fields[1], fields[2], float(fields[4]), float(fields[5])
                group = "partition pins" if kind == "partition" else "port registers"
                sinks[clock][group].append((early + late) / 2)
            elif len(fields) == 5 and fields[0] == "crossing":
                crossings.append(fields[1:])
            elif len(fields) == 2 and fields[0] == "unclocked":
                unclocked = int(fields[1])
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended or unclocked is None:
        raise ValueError(f"{path}: incomplete")
    return clocks, sinks, unclocked, crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    between = []
    lines = [f"Clock arrival at the port registers, midway between early and late, in ps ({args.source})", "",
             f"{'Level':<9} {'Corner':<6} {'Clock':<9} {'Sinks':<15} {'Count':>6} {'Min':>8} {'Mean':>8} "
             f"{'Max':>8} {'Skew':>7}"]
    for level in args.levels.split():
        for corner in args.corners.split():
            path = f"{args.dir}/{level}_{corner}.txt"
            try:
                clocks, sinks, unclocked, crossings = read(path)
            except (OSError, ValueError) as error:
                failures.append(str(error))
                continue
            if unclocked:
                failures.append(f"{level} {corner}: {unclocked} port registers with no clock arrival")
            for clock in clocks:
                if not sinks[clock]:
                    failures.append(f"{level} {corner}: clock {clock} reaches no port register")
                for group in ("port registers", "partition pins"):
                    values = sinks[clock].get(group)
                    if not values:
                        continue
                    mean = sum(values) / len(values)
                    lines.append(f"{level:<9} {corner.upper():<6} {clock:<9} {group:<15} {len(values):6d} "
                                 f"{min(values):8.1f} {mean:8.1f} {max(values):8.1f} {max(values) - min(values):7.1f}")
            for launch, capture, setup, hold in crossings:
                between.append(f"{level:<9} {corner.upper():<6} {launch:<9} {capture:<9} {setup:>8} {hold:>8}")
    lines += ["", "Worst slack of the paths from one clock to another, in ps", "",
              f"{'Level':<9} {'Corner':<6} {'From':<9} {'To':<9} {'Setup':>8} {'Hold':>8}"] + between
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"clock-report: {'FAIL' if failures else 'PASS'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
