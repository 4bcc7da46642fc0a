import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from png_image import write_png  # noqa: E402

odb_file, picture_file, report_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# GLOBAL ROUTE
# The settings of flow/place.tcl. The router keeps its guides in the block.
design.evalTclString("set_routing_layers -signal M2-M7 -clock M2-M7")
design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
design.evalTclString("global_route -allow_congestion")

# GCELLS
grid = block.getGCellGrid()
xs = sorted(grid.getGridX())
ys = sorted(grid.getGridY())
die = block.getDieArea()
xs = [x for x in xs if x < die.xMax()] + [die.xMax()]
ys = [y for y in ys if y < die.yMax()] + [die.yMax()]
columns, rows = len(xs) - 1, len(ys) - 1


def span(edges, low, high):
    first = max(0, next((i for i in range(len(edges) - 1) if edges[i + 1] > low), len(edges) - 1))
    last = first
    while last + 1 < len(edges) - 1 and edges[last + 1] < high:
        last += 1
    return first, last


# CAPACITY
# Tracks per gcell on each layer, less the router's 25% adjustment. Every
# fourth M6 and M7 track is reserved, and the macros block M1 to M4.
layers = {}
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    layer = tech.getDB().getTech().findLayer(name)
    share = 0.75 * (0.75 if name in ("M6", "M7") else 1.0)
    layers[name] = (layer.getDirection() == "HORIZONTAL", layer.getPitch(), share)

macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
under_macro = [[False] * columns for _ in range(rows)]
for box in macros:
    c0, c1 = span(xs, box.xMin(), box.xMax())
    r0, r1 = span(ys, box.yMin(), box.yMax())
    for r in range(r0, r1 + 1):
        for c in range(c0, c1 + 1):
            cx = (xs[c] + xs[c + 1]) / 2
            cy = (ys[r] + ys[r + 1]) / 2
            if box.xMin() <= cx <= box.xMax() and box.yMin() <= cy <= box.yMax():
                under_macro[r][c] = True

capacity = {True: [[0.0] * columns for _ in range(rows)], False: [[0.0] * columns for _ in range(rows)]}
for name, (horizontal, pitch, share) in layers.items():
    for r in range(rows):
        for c in range(columns):
            if under_macro[r][c] and name in ("M2", "M3", "M4"):
                continue
            across = (ys[r + 1] - ys[r]) if horizontal else (xs[c + 1] - xs[c])
            capacity[horizontal][r][c] += share * across / pitch

# DEMAND
# One track for each net's guide through a gcell in the guide's direction.
demand = {True: [[0] * columns for _ in range(rows)], False: [[0] * columns for _ in range(rows)]}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    seen = set()
    for guide in net.getGuides():
        layer = guide.getLayer()
        if layer.getName() not in layers:
            continue
        horizontal = layers[layer.getName()][0]
        box = guide.getBox()
        c0, c1 = span(xs, box.xMin(), box.xMax())
        r0, r1 = span(ys, box.yMin(), box.yMax())
        for r in range(r0, r1 + 1):
            for c in range(c0, c1 + 1):
                key = (layer.getName(), r, c)
                if key not in seen:
                    seen.add(key)
                    demand[horizontal][r][c] += 1

# REGIONS
core = block.getCoreArea()
tables = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_2048x39"]
table_west = min(box.xMin() for box in tables)
table_east = max(box.xMax() for box in tables)
bank_west = min(box.xMin() for box in banks)
bank_top = max(box.yMax() for box in banks)
bank_bottom = min(box.yMin() for box in banks)
west_bank_east = min(box.xMax() for box in banks)
east_bank_west = max(box.xMin() for box in banks)
channel_edges = sorted({box.xMax() for box in tables} | {box.xMin() for box in tables})


def region(x, y):
    if x < table_west:
        return "lane column"
    if x < table_east:
        for box in tables:
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                return "range-minimum macros"
        inside_row = any(box.yMin() <= y <= box.yMax() for box in tables)
        return "channels" if inside_row else "streets"
    if x >= bank_west:
        if y > bank_top:
            return "north strip"
        if y < bank_bottom:
            return "south strip"
        if west_bank_east < x < east_bank_west:
            return "spine"
        return "banks"
    return "between columns"


figures = {}
ratios = [[0.0] * columns for _ in range(rows)]
for r in range(rows):
    for c in range(columns):
        x = (xs[c] + xs[c + 1]) / 2
        y = (ys[r] + ys[r + 1]) / 2
        if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
            continue
        pair = []
        for horizontal in (True, False):
            cap = capacity[horizontal][r][c]
            pair.append(demand[horizontal][r][c] / cap if cap > 0 else 0.0)
        ratios[r][c] = max(pair)
        figures.setdefault(region(x, y), []).append(pair)

lines = [f"Guide demand over track capacity per gcell ({columns} x {rows} gcells), 25% adjustment and reserved tracks taken off",
         f"{'region':22s} {'gcells':>6s} {'mean H':>7s} {'mean V':>7s} {'p95':>6s} {'max':>6s} {'>90%':>5s} {'>100%':>6s}"]
for name in ("lane column", "streets", "channels", "range-minimum macros", "between columns", "spine", "banks",
             "north strip", "south strip"):
    values = figures.get(name, [])
    if not values:
        continue
    worst = sorted(max(pair) for pair in values)
    lines.append(f"{name:22s} {len(values):6d} {sum(p[0] for p in values) / len(values):7.2f} "
                 f"{sum(p[1] for p in values) / len(values):7.2f} {worst[int(0.95 * (len(worst) - 1))]:6.2f} "
                 f"{worst[-1]:6.2f} {sum(v > 0.9 for v in worst):5d} {sum(v > 1.0 for v in worst):6d}")
with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

# PICTURE
# Each gcell coloured from white (empty) through yellow to red (full) and
# purple (over capacity), macros outlined in grey.
scale = 1
width, height = columns * scale, rows * scale
pixels = bytearray(b"\xff" * (width * height * 3))


def colour(ratio):
    if ratio > 1.0:
        return (120, 0, 140)
    if ratio < 0.5:
        level = ratio / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = (ratio - 0.5) / 0.5
    return (255, int(255 * (1 - level)), 0)


for r in range(rows):
    for c in range(columns):
        rgb = bytes(colour(ratios[r][c]))
        if under_macro[r][c] and (r + c) % 2 == 0:
            rgb = bytes(int(v * 0.8) for v in colour(ratios[r][c]))
        for dy in range(scale):
            y = height - 1 - (r * scale + dy)
            start = (y * width + c * scale) * 3
            pixels[start:start + 3 * scale] = rgb * scale
write_png(picture_file, width, height, pixels)
