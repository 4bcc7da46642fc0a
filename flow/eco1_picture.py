import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
routed = set(open(sys.argv[2]).read().split())
new_cells = [inst for inst in block.getInsts() if inst.getName().startswith("eco1_")]
if not new_cells:
    sys.exit("No eco1_ cells in the database")

# WINDOW
# The new cells with 4 um around them, at 8 px per um.
margin = 4000
x_low = min(inst.getBBox().xMin() for inst in new_cells) - margin
x_high = max(inst.getBBox().xMax() for inst in new_cells) + margin
y_low = min(inst.getBBox().yMin() for inst in new_cells) - margin
y_high = max(inst.getBBox().yMax() for inst in new_cells) + margin
scale = 8 / 1000
width_px = int((x_high - x_low) * scale) + 1
height_px = int((y_high - y_low) * scale) + 1
pixels = bytearray(b"\xff" * (width_px * height_px * 3))


def fill(box, color, outline=False):
    left = max(0, int((box.xMin() - x_low) * scale))
    right = min(width_px - 1, int((box.xMax() - x_low) * scale))
    top = max(0, int((y_high - box.yMax()) * scale))
    bottom = min(height_px - 1, int((y_high - box.yMin()) * scale))
    if left > right or top > bottom:
        return
    for y in range(top, bottom + 1):
        for x in range(left, right + 1):
            if outline and top < y < bottom and left < x < right:
                continue
            start = (y * width_px + x) * 3
            pixels[start:start + 3] = bytes(color)


def inside(box):
    return box.xMax() > x_low and box.xMin() < x_high and box.yMax() > y_low and box.yMin() < y_high


# CELLS, WIRES, NEW CELLS
# Cells are outlined in grey and fill is left out. Wires of the nets that the
# ECO routed again are blue, other signal wires light grey, new cells red.
for inst in block.getInsts():
    box = inst.getBBox()
    if inside(box) and not inst.getName().startswith(("FILLER_", "eco1_")):
        fill(box, (170, 170, 170), outline=True)
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    color = (20, 60, 220) if net.getName() in routed else (215, 215, 215)
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia() and inside(shape.getBox()):
                fill(shape.getBox(), color)
for inst in new_cells:
    fill(inst.getBBox(), (220, 30, 30))

write_png(sys.argv[3], width_px, height_px, pixels)
