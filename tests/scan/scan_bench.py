#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_bench.py : chain tables and probes for the shift bench
# ----------------------------------------------------------------------------
"""Write the level's part of the scan shift testbench from its chain lists.

The include file holds the design instance, the chain table and a task that
samples the QN pin of every chain flop in chain order, for comparison with
the bench's shift model. Every flop of the netlist must be in a chain: the
scan flops and the flops with a set or reset behind their scan mux. A
partition's chains are added under its instance name and numbered by the
level's scan ports that they use.
"""

import argparse
import pathlib
import re
import sys

FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC)\w*_ASAP7_75t_(R|L|SL)$")
CHAIN_LINE = re.compile(r"^(\d+) (\S+) (\d+) (.+)$")


# ================================================================ chain lists
def tcl_word(text):
    """One word of a Tcl list: braced text as it stands, else unescaped."""
    if text.startswith("{") and text.endswith("}"):
        return text[1:-1]
    return re.sub(r"\\(.)", r"\1", text)


def read_chains(path):
    """Chains of one list: number -> (clock port, [instance names])."""
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            sys.exit(f"{path}:{number}: not a chain entry: {line}")
        chain, port, position, word = match.groups()
        # The database escapes brackets in names; the netlist writer drops
        # the escapes and writes the whole name as one escaped identifier.
        name = re.sub(r"\\(.)", r"\1", tcl_word(word))
        entry = chains.setdefault(int(chain), (port, []))
        if int(position) != len(entry[1]):
            sys.exit(f"{path}:{number}: chain {chain} position {position} out of order")
        entry[1].append(name)
    return chains


def read_summary(path):
    """Chain number -> (clock port, length) from the stitch report."""
    summary = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
        if match:
            summary[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not summary:
        sys.exit(f"{path}: no chains reported")
    return summary


# ================================================================ netlists
def read_netlist(path, module):
    """Ports (name -> (direction, width)) and flop names of a module."""
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.MULTILINE)
    if not start:
        sys.exit(f"{path}: no module {module}")
    end = text.index("\nendmodule", start.start())
    body = text[start.start():end]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.MULTILINE):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    flops = set()
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.MULTILINE):
        if FLOP_MASTER.match(master):
            flops.add(name[1:] if name.startswith("\\") else name)
    return ports, flops


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ================================================================ include file
def instance_lines(module, ports):
    clocks = {"clk_link", "clk_core", "clk_axi"}
    named = {"scan_en": "scan_en", "test_mode": "test_mode",
             "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks:
            signal = "clk"
        elif name.startswith("rst_"):
            signal = "reset_n"
        elif name in named:
            signal = named[name]
        elif direction == "input":
            signal = f"{width}'d0"
        else:
            signal = ""
        lines.append(f"    .{name}({signal})")
    return [f"  {module} dut (", ",\n".join(lines), "  );"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's own chain list")
    parser.add_argument("--summary", required=True, help="the stitch report of the same run")
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCE:MODULE:NETLIST:CHAINS:PORTS_PER_BLOCK:FIRST_PORT")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, level_flops = read_netlist(args.netlist, args.module)
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit(f"{args.netlist}: no scan ports")
    width = ports["scan_in"][1]

    # chain number -> (clock port, probe paths), and the flops of each netlist
    chains = {}
    own = read_chains(args.chains)
    summary = read_summary(args.summary)
    for number, (port, length) in summary.items():
        listed = own.get(number, (port, []))
        if listed[0] != port or len(listed[1]) != length:
            sys.exit(f"chain {number}: the report gives {length} flops on {port}, "
                     f"the list {len(listed[1])} on {listed[0]}")
    extra = set(own) - set(summary)
    if extra:
        sys.exit(f"chains {sorted(extra)} listed but not reported")
    missing = set(level_flops) - {name for _, names in own.values() for name in names}
    if missing:
        sys.exit(f"{len(missing)} flops of {args.module} in no chain, e.g. {sorted(missing)[:3]}")
    for number, (port, names) in own.items():
        unknown = [name for name in names if name not in level_flops]
        if unknown:
            sys.exit(f"chain {number}: {len(unknown)} flops not in the netlist, e.g. {unknown[:3]}")
        chains[number] = (port, [f"dut.{verilog_name(name)}.QN" for name in names])

    for block in args.block:
        instance, module, netlist, chain_list, per_block, first_port = block.split(":")
        _, block_flops = read_netlist(netlist, module)
        block_chains = read_chains(chain_list)
        missing = set(block_flops) - {name for _, names in block_chains.values() for name in names}
        if missing:
            sys.exit(f"{len(missing)} flops of {module} in no chain, e.g. {sorted(missing)[:3]}")
        for number, (port, names) in block_chains.items():
            if number >= int(per_block):
                sys.exit(f"{chain_list}: chain {number} beyond the block's {per_block} ports")
            unknown = [name for name in names if name not in block_flops]
            if unknown:
                sys.exit(f"{instance} chain {number}: {len(unknown)} flops not in the netlist")
            target = int(first_port) + number
            if target in chains:
                sys.exit(f"scan port {target} taken twice")
            chains[target] = (port, [f"dut.{instance}.{verilog_name(name)}.QN" for name in names])

    # table in port order; a port without a chain keeps its tie-off
    lengths, firsts, domains, probes = [], [], [], []
    for number in range(width):
        port, paths = chains.get(number, (summary.get(number, ("none", 0))[0], []))
        firsts.append(len(probes))
        lengths.append(len(paths))
        domains.append(port)
        probes.extend(paths)
    if not probes:
        sys.exit("no scan flops in any chain")
    cycles = max(lengths) + args.margin

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [
        f"localparam int CHAINS = {width};",
        f"localparam int FLOPS  = {len(probes)};",
        f"localparam int CYCLES = {cycles};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam int FIRST  [CHAINS] = '{" + ", ".join(map(str, firsts)) + "};",
        "localparam string DOMAIN [CHAINS] = '{" + ", ".join(f'"{d}"' for d in domains) + "};",
        "",
        "logic               clk;",
        "logic               reset_n;",
        "logic               scan_en;",
        "logic               test_mode;",
        f"logic [{width - 1}:0]        scan_in;",
        f"wire  [{width - 1}:0]        scan_out;",
        "logic [FLOPS-1:0]   probe;",
        "",
        *instance_lines(args.module, ports),
        "",
        "task automatic sample_probes();",
    ]
    lines += [f"  probe[{index}] = {path};" for index, path in enumerate(probes)]
    lines += ["endtask"]
    (out / "chains.svh").write_text("\n".join(lines) + "\n")
    print(f"{args.module}: {sum(1 for n in lengths if n)} chains, {len(probes)} flops, "
          f"longest {max(lengths)}, {cycles} cycles")


if __name__ == "__main__":
    main()
