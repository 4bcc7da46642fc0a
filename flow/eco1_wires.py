# Wiring of the start database on M1 to M3 (and the vias V1 and V2), as
# x-spans in each row of cells, for the placement of the 1.1 cells: a new
# cell goes where no net that keeps its wires runs over it (flow/eco1_patch.tcl).
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
LAYERS = {"M1", "M2", "M3", "V1", "V2"}
rows = sorted(row.getBBox().yMin() for row in block.getRows())
height = block.getRows()[0].getBBox().dy()
first = rows[0]


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def layer_names(shape):
    if not shape.isVia():
        return {shape.getTechLayer().getName()}
    via = shape.getTechVia() or shape.getVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


count = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        name = net.getName()
        for shape in wire_shapes(net.getWire()):
            if not layer_names(shape) & LAYERS:
                continue
            box = shape.getBox()
            low = max(0, (box.yMin() - first) // height)
            high = (box.yMax() - 1 - first) // height
            for index in range(low, high + 1):
                out.write(f"{first + index * height} {box.xMin()} {box.xMax()} {name}\n")
                count += 1
print(f"Spans of M1 to M3 wiring written: {count}")
