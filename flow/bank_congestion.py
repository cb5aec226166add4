# ----------------------------------------------------------------------------
# bank_congestion.py : bank's global route overflow, drawn
# ----------------------------------------------------------------------------
# Runs in KLayout (klayout -zz -r). Draws the placed bank with the gcell
# edges that the global route left over the adjusted capacity, coloured by
# how many tracks each one lacks, and writes the counts by band of height.

import os
import re

import pya

def_file = os.environ["DEF_FILE"]
report_file = os.environ["REPORT"]
image_file = os.environ["IMAGE_FILE"]
summary_file = os.environ["SUMMARY_FILE"]

technology = pya.Technology()
technology.load(os.environ["TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()

# Edges over capacity, by tracks lacking: 1, 2 to 3, more
with open(report_file) as handle:
    report = handle.read()
edges = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
bands = [(1, 1, 0xffd000), (2, 3, 0xff7000), (4, 10**6, 0xe00000)]
marker_layers = [layout.layer(1000 + index, 0) for index in range(len(bands))]
rows = {}
for lacking, x0, y0, x1, y1 in edges:
    lacking = int(lacking)
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    for index, (low, high, colour) in enumerate(bands):
        if low <= lacking <= high:
            top.shapes(marker_layers[index]).insert(box.to_itype(layout.dbu))
    row = int(box.center().y // 10) * 10
    count, tracks = rows.get(row, (0, 0))
    rows[row] = (count + 1, tracks + lacking)

with open(summary_file, "w") as summary:
    summary.write(f"{len(edges)} gcell edges over the adjusted capacity in {report_file}\n")
    summary.write("band (um)    edges  tracks lacking\n")
    for row in sorted(rows):
        count, tracks = rows[row]
        summary.write(f"{row:4d} - {row + 10:<4d} {count:7d} {tracks:15d}\n")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier()
for layer in view.each_layer():
    source = layer.source_layer
    number = [index for index in range(len(bands)) if source == 1000 + index]
    if number:
        colour = bands[number[0]][2]
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        layer.visible = True
    else:
        layer.fill_color = 0xb0b0b0
        layer.frame_color = 0x808080
        layer.dither_pattern = 1
view.zoom_box(die)
view.save_image(image_file, 1000, int(1000 * die.height() / die.width()))
print(open(summary_file).read())
