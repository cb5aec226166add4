#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : kit cell models with the skewed flops swapped in
# ----------------------------------------------------------------------------
"""Write the cell models of the reset phase sweep into one folder.

The kit's combinational models are taken from the copies that sim-models
writes. Every flop, latch and clock gate is taken from phase_cells.sv
instead, in each threshold, and the run stops if a netlist uses a sequential
cell that phase_cells.sv does not model.
"""

import argparse
import pathlib
import re
import sys

THRESHOLDS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
MODULE = re.compile(r"^module (\w+)\b.*?^endmodule\b[^\n]*\n?", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-list", required=True, help="files.f of the kit model copies")
    parser.add_argument("--cells", required=True, help="phase_cells.sv")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # own models, one copy a threshold; the package goes in once
    text = pathlib.Path(args.cells).read_text()
    first = text.index("\n// ================================================================ rising-edge flops")
    head, body = text[:first + 1], text[first + 1:]
    own = set()
    written = []
    for vt in THRESHOLDS:
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body)
        own.update(re.findall(r"^module (\w+)", copy, re.MULTILINE))
        target = out / f"phase_cells_{vt}.sv"
        target.write_text(("" if written else head) + ("`timescale 1ns/1ps\n" if written else "") + copy)
        written.append(target)

    # kit models without the cells modelled here
    removed = 0
    for line in pathlib.Path(args.kit_list).read_text().split():
        source = pathlib.Path(line)
        if not source.is_file():
            sys.exit(f"missing cell models: {source}")

        def keep(match):
            nonlocal removed
            if match.group(1) in own:
                removed += 1
                return ""
            return match.group(0)

        target = out / source.name
        target.write_text(MODULE.sub(keep, source.read_text()))
        written.append(target)

    # every sequential cell of the netlists must be one of ours
    missing = set()
    used = 0
    for netlist in args.netlist:
        for cell in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", pathlib.Path(netlist).read_text(), re.MULTILINE):
            if SEQUENTIAL.match(cell):
                used += 1
                if cell not in own:
                    missing.add(cell)
    if missing:
        sys.exit(f"no skewed model for: {', '.join(sorted(missing))}")

    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell models: {len(written)} files, {removed} kit cells replaced, "
          f"{used} sequential instances in {len(args.netlist)} netlists")


if __name__ == "__main__":
    main()
