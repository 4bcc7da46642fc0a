import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
die = block.getDieArea()

# SCALE
height_px = 1000
scale = height_px / die.dy()
width_px = int(die.dx() * scale) + 1
pixels = bytearray(b"\xff" * (width_px * height_px * 3))


def pixel_box(box):
    x_low = max(0, int((box.xMin() - die.xMin()) * scale))
    x_high = min(width_px - 1, int((box.xMax() - die.xMin()) * scale))
    y_low = max(0, int((die.yMax() - box.yMax()) * scale))
    y_high = min(height_px - 1, int((die.yMax() - box.yMin()) * scale))
    return x_low, x_high, y_low, y_high


def fill(box, color):
    x_low, x_high, y_low, y_high = pixel_box(box)
    row = bytes(color) * (x_high - x_low + 1)
    for y in range(y_low, y_high + 1):
        start = (y * width_px + x_low) * 3
        pixels[start:start + len(row)] = row


# SIGNAL WIRE DENSITY
# Routed length of the signal nets on M2 to M7 in tiles of 4 x 4 pixels,
# against the tracks that the six layers offer there.
TILE = 4
columns = width_px // TILE + 1
rows = height_px // TILE + 1
length = [0.0] * (columns * rows)
pitches = {}
for level in range(2, 8):
    layer = tech.findRoutingLayer(level)
    pitches[layer.getName()] = layer.getPitch()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia() or shape.getTechLayer().getName() not in pitches:
                continue
            box = shape.getBox()
            x_low, x_high, y_low, y_high = pixel_box(box)
            run = max(box.dx(), box.dy()) / 1000.0
            tiles = [(x // TILE, y // TILE) for x in range(x_low - x_low % TILE, x_high + 1, TILE)
                     for y in range(y_low - y_low % TILE, y_high + 1, TILE)]
            for column, row in tiles:
                length[row * columns + column] += run / len(tiles)
tile_um = TILE / scale / 1000.0
capacity = sum(tile_um * 1000.0 / pitch for pitch in pitches.values()) * tile_um
print(f"tile {tile_um:.2f} um, capacity {capacity:.0f} um of track")

# MACROS, DENSITY, PINS
# Macros are grey under the wiring. A tile is red in proportion to its use of
# the tracks, at full red from half of them.
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (205, 205, 205))
for row in range(rows):
    for column in range(columns):
        share = min(1.0, 2.0 * length[row * columns + column] / capacity)
        if share == 0.0:
            continue
        for y in range(row * TILE, min(height_px, (row + 1) * TILE)):
            for x in range(column * TILE, min(width_px, (column + 1) * TILE)):
                start = (y * width_px + x) * 3
                base = pixels[start:start + 3]
                pixels[start:start + 3] = bytes(int(value * (1.0 - share) + red * share)
                                                for value, red in zip(base, (200, 20, 20)))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, (30, 60, 200))

# PNG
write_png(sys.argv[2], width_px, height_px, pixels)
