import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()

# SCALE
height_px = 1000
scale = height_px / die.dy()
width_px = int(die.dx() * scale) + 1
pixels = bytearray(b"\xff" * (width_px * height_px * 3))


def fill(box, color, grow=0):
    x_low = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x_high = min(width_px - 1, int((box.xMax() - die.xMin()) * scale) + grow)
    y_low = max(0, int((die.yMax() - box.yMax()) * scale) - grow)
    y_high = min(height_px - 1, int((die.yMax() - box.yMin()) * scale) + grow)
    row = bytes(color) * (x_high - x_low + 1)
    for y in range(y_low, y_high + 1):
        start = (y * width_px + x_low) * 3
        pixels[start:start + len(row)] = row


# CORE, CELLS, MACROS, PINS
fill(block.getCoreArea(), (235, 235, 235))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    physical = master.isEndCap() or master.getType() == "CORE_WELLTAP"
    fill(inst.getBBox(), (200, 200, 200) if physical else (60, 110, 200))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (120, 120, 120))
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            fill(iterm.getBBox(), (250, 190, 40), 1)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, (210, 30, 30), 1)

# PNG
write_png(sys.argv[2], width_px, height_px, pixels)
