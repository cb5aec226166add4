#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : run-time copies of the ASAP7 cell models
# ----------------------------------------------------------------------------
"""Write the kit's cell models for every threshold into one folder.

The kit ships RVT models only. The netlists also use LVT and SLVT cells of
the same function, so each file is copied once for each suffix.

The kit's models have no delays. The copies give flops and latches a small
clock-to-output delay, so that a flop behind a clock gate or a clock buffer
samples its neighbour's old value, whatever order the simulator takes the
zero-delay cells of the clock path in.
"""

import argparse
import pathlib
import re
import sys

THRESHOLDS = ("R", "L", "SL")
# Cells of the scan netlists beyond synthesis's own: the scan flops, the
# flop with set and reset that sits behind a scan mux, the mux (AO22) and
# the gates of the reset bypass.
SCAN_CELLS = ("SDFHx1", "SDFLx1", "DFFASRHQNx1", "AO22x1", "INVx2", "NAND2xp5", "AND2x2", "OR2x2")
SOURCES = (
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay", default="0.01", help="clock to output, in the models' ns")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # the sequential output buffers, e.g. "buf (QN, int_fwire_IQN);"
    output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)

    written = []
    for name in SOURCES:
        source = kit / name
        if not source.is_file():
            sys.exit(f"missing cell models: {source}")
        text = source.read_text()
        if "SEQ" in name:
            text, count = output_buffer.subn(rf"\1buf #({args.delay}) (\2, \3);", text)
            if count < 20:
                sys.exit(f"{name}: only {count} flop and latch outputs found")
        for vt in THRESHOLDS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            target = out / f"{pathlib.Path(name).stem}_{vt}.v"
            target.write_text(copy)
            written.append(target)

    defined = set()
    for path in written:
        defined.update(re.findall(r"^module (\w+)", path.read_text(), re.MULTILINE))
    missing = [f"{cell}_ASAP7_75t_{vt}" for cell in SCAN_CELLS for vt in THRESHOLDS
               if f"{cell}_ASAP7_75t_{vt}" not in defined]
    if missing:
        sys.exit(f"cell models missing: {', '.join(missing)}")

    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell models: {len(written)} files in {out}")


if __name__ == "__main__":
    main()
