import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
patch_nets = set(open(sys.argv[2]).read().split())
out = sys.argv[3]

# NEW CELLS
cells = [inst for inst in block.getInsts() if inst.getName().startswith("eco1_")]
if not cells:
    sys.exit("No eco1_ cells in the database")
boxes = [inst.getBBox() for inst in cells]
LAYERS = {"M1", "M2", "M3", "V1", "V2"}


def over_cell(box):
    return any(box.xMin() < cell.xMax() and box.xMax() > cell.xMin() and
               box.yMin() < cell.yMax() and box.yMax() > cell.yMin() for cell in boxes)


# WIRING OVER THE NEW CELLS
# A wire or via of another net on M1 to M3 above a new cell can block its pin
# access, so the router may move that net too.
covered = {}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or net.getName() in patch_nets:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                names = {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via else set()
            else:
                names = {shape.getTechLayer().getName()}
            if names & LAYERS and over_cell(shape.getBox()):
                covered.setdefault(net.getName(), set()).update(names & LAYERS)

with open(out, "w") as report:
    report.write(f"patch nets {len(patch_nets)}\n")
    report.write(f"nets with M1 to M3 wiring over a new cell {len(covered)}\n")
    for name in sorted(covered):
        report.write(f"  {name} {' '.join(sorted(covered[name]))}\n")
print(f"Patch nets: {len(patch_nets)}, nets with M1 to M3 wiring over the {len(cells)} new cells: {len(covered)}")
