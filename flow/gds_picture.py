# ----------------------------------------------------------------------------
# gds_picture.py : picture of a level's final GDS, cells and wires included
# ----------------------------------------------------------------------------
# Renders the metal layers M1 to M7 of the GDS (the top's with the banks
# merged in) at full hierarchy depth, so that the picture shows the routed
# wires and the cells' own metal, not only the macros' outlines. M8 and M9
# carry only the top's supply straps and are left out, since they would
# hide the routes under them. Runs in Python with the klayout module.
#
#   python3 flow/gds_picture.py GDS PNG [WIDTH]

import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400

# ASAP7 GDS layer numbers of M1 to M7, bottom first, with their colours
# and KLayout's fill patterns (0 solid, 2 and 3 dotted), so that the upper
# layers let the lower ones show.
METALS = [
    ("M1", 19, 0x5070ff, 0),
    ("M2", 20, 0xff4040, 0),
    ("M3", 30, 0x40c040, 0),
    ("M4", 40, 0xd0a000, 2),
    ("M5", 50, 0x40c0ff, 2),
    ("M6", 60, 0xff60ff, 3),
    ("M7", 70, 0xa0a0a0, 3),
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()
for name, number, colour, pattern in METALS:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
layout = view.cellview(index).layout()
box = view.cellview(index).cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(png, width, height)
print(f"{png}: {width} x {height} from {gds}")
