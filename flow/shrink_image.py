# ----------------------------------------------------------------------------
# shrink_image.py : layout picture scaled down to a size limit
# ----------------------------------------------------------------------------
# Runs in KLayout (klayout -zz -r), whose Qt reads and writes the PNG. The
# picture takes a 256-colour palette and is narrowed until the file fits.

import os
import sys

import pya

source = os.environ["SOURCE"]
target = os.environ["TARGET"]
limit = int(os.environ.get("LIMIT", "300000"))

image = pya.QImage(source)
if image.isNull():
    sys.exit(f"cannot read {source}")

width = min(image.width(), 1000)
while width >= 200:
    small = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
    small = small.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
    if not small.save(target, "PNG"):
        sys.exit(f"cannot write {target}")
    size = os.path.getsize(target)
    if size <= limit:
        print(f"{target}: {width} px wide, {size} bytes")
        sys.exit(0)
    width = int(width * 0.85)

os.remove(target)
sys.exit(f"{source} does not fit {limit} bytes at 200 px")
