#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py : faulty copies to test the shift bench
# ----------------------------------------------------------------------------
"""Write a copy of a netlist or chain list with one scan link broken.

bypass: the flop at POSITION of CHAIN takes its scan input from the net that
feeds the flop before it, so that flop drops out of the chain. A flop with a
set or reset has its scan input on the scan mux ahead of D; with
--behind-mux the first such flop from POSITION on is taken.
swap: the entries at POSITION and POSITION + 1 of CHAIN trade places in the
chain list, while the netlist stays as it is.
"""

import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
from scan_bench import read_chains, verilog_name  # noqa: E402


def instance_text(netlist, name):
    """Start and end offsets of an instance's connection list."""
    match = re.search(r"\s" + re.escape(verilog_name(name).strip()) + r"\s*\(", netlist)
    if not match:
        sys.exit(f"instance {name} not in the netlist")
    end = netlist.index(");", match.end())
    return match.end(), end


def connection(text, pin):
    match = re.search(r"\." + pin + r"\(([^()]+)\)", text)
    return match.group(1).strip() if match else None


def scan_input(netlist, name):
    """Offsets of the connection list that holds the flop's scan input, and
    the input's pin: SI of a scan flop, or B1 of the scan mux ahead of D."""
    start, end = instance_text(netlist, name)
    if connection(netlist[start:end], "SI") is not None:
        return start, end, "SI"
    data = connection(netlist[start:end], "D")
    match = re.search(r"\s(scan_mux_\d+)\s*\([^;]*?\.Y\(" + re.escape(data) + r"\s*\)", netlist)
    if data is None or not match:
        sys.exit(f"{name}: no scan input and no scan mux ahead of D")
    start, end = instance_text(netlist, match.group(1))
    return start, end, "B1"


def bypass(args):
    netlist = pathlib.Path(args.netlist).read_text()
    _, names = read_chains(args.chains)[args.chain]
    if not 0 < args.position < len(names):
        sys.exit(f"position {args.position} outside chain {args.chain}")
    position = args.position
    if args.behind_mux:
        while position < len(names) and scan_input(netlist, names[position])[2] == "SI":
            position += 1
        if position == len(names):
            sys.exit(f"chain {args.chain}: no flop behind a scan mux from position {args.position} on")
    start, end, pin = scan_input(netlist, names[position - 1])
    feed = connection(netlist[start:end], pin)
    start, end, pin = scan_input(netlist, names[position])
    connections, count = re.subn(r"\." + pin + r"\(([^()]+)\)", f".{pin}({feed})", netlist[start:end])
    if count != 1:
        sys.exit(f"{names[position]}: {count} {pin} pins")
    pathlib.Path(args.out).write_text(netlist[:start] + connections + netlist[end:])
    print(f"chain {args.chain} position {position}: {names[position]} now fed by {feed} at {pin}, "
          f"bypassing {names[position - 1]}")


def swap(args):
    lines = pathlib.Path(args.chains).read_text().splitlines()
    wanted = (str(args.position), str(args.position + 1))
    rows = [index for index, line in enumerate(lines)
            if line.split(" ", 1)[0] == str(args.chain) and line.split()[2] in wanted]
    if len(rows) != 2:
        sys.exit(f"chain {args.chain} has no positions {args.position} and {args.position + 1}")
    first, second = rows
    name_first = lines[first].split(" ", 3)[3]
    name_second = lines[second].split(" ", 3)[3]
    lines[first] = " ".join(lines[first].split(" ", 3)[:3] + [name_second])
    lines[second] = " ".join(lines[second].split(" ", 3)[:3] + [name_first])
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"chain {args.chain}: positions {args.position} and {args.position + 1} swapped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("bypass", "swap"))
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--behind-mux", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    if args.mode == "bypass":
        if not args.netlist:
            sys.exit("bypass needs --netlist")
        bypass(args)
    else:
        swap(args)


if __name__ == "__main__":
    main()
