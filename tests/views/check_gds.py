# ----------------------------------------------------------------------------
# check_gds.py : GDS top cell, size and merged blocks
# ----------------------------------------------------------------------------
# Runs in KLayout (klayout -zz -r), with GDS_FILE, PIN_LIST, DESIGN and
# GDS_ALLOW_EMPTY (blocks that stay black boxes) in the environment.

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins

design = os.environ["DESIGN"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
failures = []

try:
    layout_pins = pins.read(os.environ["PIN_LIST"])
    gds = pya.Layout()
    gds.read(os.environ["GDS_FILE"])
except (OSError, ValueError, RuntimeError) as error:
    print(f"gds: FAIL: {error}")
    sys.exit(1)

# top cell and its extent against the die
tops = [cell.name for cell in gds.top_cells()]
if tops != [design]:
    failures.append(f"top cells {tops}, wanted [{design}]")
else:
    box = gds.top_cell().dbbox()
    x0, y0, x1, y1 = layout_pins.die
    print(f"top cell {design}: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if box.left < x0 - 0.001 or box.bottom < y0 - 0.001 or box.right > x1 + 0.001 or box.top > y1 + 0.001:
        failures.append(f"top cell reaches outside the die {layout_pins.die}")
    if box.width() < 0.99 * (x1 - x0) or box.height() < 0.99 * (y1 - y0):
        failures.append(f"top cell spans {box.width():.3f} x {box.height():.3f} um of the die")

# each hardened block or macro of the layout, merged with its own shapes
for master in layout_pins.blocks:
    cell = gds.cell(master)
    if cell is None:
        failures.append(f"no cell {master}")
        continue
    shapes = sum(cell.shapes(layer).size() for layer in gds.layer_indexes())
    children = cell.child_cells()
    state = "black box, allowed" if allow_empty.search(master) else "empty"
    if shapes or children:
        state = f"{shapes} shapes, {children} child cells"
    elif not allow_empty.search(master):
        failures.append(f"cell {master} is empty")
    print(f"block {master}: {state}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"gds: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
