#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slack.py : netlist and parasitics against the routed database
# ----------------------------------------------------------------------------

import argparse
import sys


def read(path):
    """Result file of slack.tcl: setup, hold and, for a netlist, the bare nets."""
    values = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields in (["end"],):
                ended = True
            elif len(fields) == 2 and fields[0] in ("setup", "hold"):
                values[fields[0]] = float(fields[1])
            elif len(fields) == 4 and fields[0] == "bare":
                values["bare"] = (int(fields[1]), int(fields[2]))
                values["idle"] = int(fields[3])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended or "setup" not in values or "hold" not in values:
        raise ValueError(f"{path}: incomplete")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--written", default="", help="corner at which the written constraints are read")
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--bare-pct", type=float, required=True)
    args = parser.parse_args()

    failures = []
    notes = []
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'database':>10} {'netlist':>10} {'written':>10} {'diff':>7}")
    for mode in args.modes.split():
        for corner in args.corners.split():
            sources = {"database": f"{args.dir}/database_{mode}_{corner}.txt",
                       "netlist": f"{args.dir}/netlist_{mode}_{corner}.txt"}
            if corner == args.written:
                sources["written"] = f"{args.dir}/written_{mode}_{corner}.txt"
            try:
                results = {name: read(path) for name, path in sources.items()}
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            for name in ("netlist", "written"):
                if name in results:
                    bare, nets = results[name]["bare"]
                    notes.append(f"parasitics {mode} {corner} {name}: {bare} of {nets} loaded nets bare, "
                                 f"{results[name]['idle']} drivers without load")
                    if 100.0 * bare / max(nets, 1) > args.bare_pct:
                        failures.append(f"{mode} {corner} {name}: {bare} of {nets} nets without parasitics "
                                        f"(at most {args.bare_pct}%)")
            for check in ("setup", "hold"):
                reference = results["database"][check]
                worst = 0.0
                cells = []
                for name in ("netlist", "written"):
                    if name in results:
                        gap = results[name][check] - reference
                        worst = max(worst, abs(gap))
                        cells.append(f"{results[name][check]:10.2f}")
                    else:
                        cells.append(f"{'':>10}")
                print(f"{mode:<6} {corner:<6} {check:<6} {reference:10.2f} {' '.join(cells)} {worst:7.2f}")
                if worst > args.limit:
                    failures.append(f"{mode} {corner} {check}: views differ from the database by {worst:.2f} ps "
                                    f"(at most {args.limit})")
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"netlist: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
