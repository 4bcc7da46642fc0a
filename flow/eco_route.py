# Routes the nets that the ECO repair touched, and only those. Every other
# routed net is held as a special net, with its own shapes as special wires,
# so that the detailed router treats it as fixed metal and visits only the
# touched nets. The held nets get their own wires back afterwards.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
threads = int(os.environ["FLOW_THREADS"])
source = os.environ.get("ECO_INPUT", f"{build}/eco_placed.odb")
target = os.environ.get("ECO_OUTPUT", f"{build}/eco.odb")
net_list = os.environ.get("ECO_NETS", f"{build}/eco_nets.txt")
cell_list = os.environ.get("ECO_CELLS", f"{build}/eco_cells.txt")
extra_list = os.environ.get("ECO_EXTRA", f"{build}/eco_nets_extra.txt")
report = os.environ.get("ECO_DRC", f"{build}/reports/eco_drc.rpt")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
touched = set(open(net_list).read().split())
extra = set(open(extra_list).read().split()) if os.path.exists(extra_list) else set()
print(f"Nets to route: {len(touched)}, and {len(extra)} held nets that an earlier round's violations named",
      flush=True)
for name in extra:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
touched |= extra

def wire_shapes(net):
    """Every segment and via of a net's wire, as odb shapes."""
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


# CELLS THAT THE ECO PLACED
# A held wire that runs over a new or moved cell on M1 to M3 would block its
# pins, so its net is routed again instead of held. The cells' boxes, grown
# by a track or so, are indexed by 10 um tiles.
TILE = 10000
MARGIN = 100
placed = {}
for name in open(cell_list).read().split():
    box = block.findInst(name).getBBox()
    rect = (box.xMin() - MARGIN, box.yMin() - MARGIN, box.xMax() + MARGIN, box.yMax() + MARGIN)
    for tile_x in range(rect[0] // TILE, rect[2] // TILE + 1):
        for tile_y in range(rect[1] // TILE, rect[3] // TILE + 1):
            placed.setdefault((tile_x, tile_y), []).append(rect)
print(f"Cells placed by the ECO: {sum(1 for _ in open(cell_list).read().split())}", flush=True)


def over_placed(box):
    for tile_x in range(box.xMin() // TILE, box.xMax() // TILE + 1):
        for tile_y in range(box.yMin() // TILE, box.yMax() // TILE + 1):
            for x_min, y_min, x_max, y_max in placed.get((tile_x, tile_y), ()):
                if box.xMin() < x_max and box.xMax() > x_min and box.yMin() < y_max and box.yMax() > y_min:
                    return True
    return False


def blocks_placed(net):
    for shape in wire_shapes(net):
        if shape.isVia():
            level = (shape.getTechVia() or shape.getVia()).getBottomLayer().getRoutingLevel()
        else:
            level = shape.getTechLayer().getRoutingLevel()
        if level <= 3 and over_placed(shape.getBox()):
            return True
    return False


released = [net for net in block.getNets()
            if not net.isSpecial() and net.getName() not in touched and net.getWire() is not None
            and blocks_placed(net)]
for net in released:
    odb.dbWire_destroy(net.getWire())
    touched.add(net.getName())
print(f"Held nets over placed cells, routed again: {len(released)}", flush=True)


def hold(net):
    """Copies a net's wire into special wires and parks the wire and guides."""
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox().xMin(), guide.getBox().yMin(),
               guide.getBox().xMax(), guide.getBox().yMax(), guide.isCongested(),
               guide.isConnectedToTerm(), guide.isJumper())
              for guide in net.getGuides()]
    net.clearGuides()
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in wire_shapes(net):
        if shape.isVia():
            x, y = shape.getViaXY()
            odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
        else:
            box = shape.getBox()
            odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax(), "NONE", odb.dbSBox.UNDEFINED, 0)
    wire.detach()
    net.setSpecial()
    return swire, wire, guides


def release(held):
    for net, (swire, wire, guides) in held.items():
        odb.dbSWire_destroy(swire)
        net.clearSpecial()
        wire.attach(net)
        for layer, via_layer, x_min, y_min, x_max, y_max, congested, on_term, jumper in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, odb.Rect(x_min, y_min, x_max, y_max), congested)
            guide.setIsConnectedToTerm(on_term)
            guide.setIsJumper(jumper)


def tcl(command):
    """Runs a Tcl command and stops the stage if it fails."""
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message \"ERROR $message\"}} else {{set message OK}}")
    if result != "OK":
        sys.exit(f"{command}: {result}")


def violations(path):
    """Violations in the router's report, and the nets that each one names."""
    count = 0
    nets = set()
    if os.path.exists(path):
        for line in open(path):
            if line.startswith("violation type"):
                count += 1
            elif "srcs:" in line:
                nets.update(re.findall(r"net:(\S+)", line))
    return count, nets


def clear_pin_access():
    """The router crashes writing access points over those that the database
    keeps from an earlier route (dbITerm::setAccessPoint), so they are cleared
    and found again before each round."""
    indices = {inst.getPinAccessIdx() for inst in block.getInsts()}
    for master in {inst.getMaster() for inst in block.getInsts()}:
        for index in indices:
            master.clearPinAccess(index)
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()


# HOLD THE REST
# A held net is fixed metal to the router, so a violation against it can
# stay. The held nets that the violations name are then written to a list,
# and the stage exits with status 3, so that make runs it again from the
# placed database with those nets routed as well.
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal M2-M7 -clock M6-M7")
tcl("set_global_routing_layer_adjustment M2-M7 0.25")
started = time.time()
held = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    held[net] = hold(net)
print(f"{len(held)} nets held, {len(touched)} routed ({time.time() - started:.0f} s to hold)", flush=True)

# The global route sees only the nets to route, with the held wiring as
# obstructions, so the guides keep clear of it.
clear_pin_access()
tcl("global_route")
if os.path.exists(report):
    os.remove(report)
started = time.time()
tcl(f"detailed_route -output_drc {report} -droute_end_iter 20 -verbose 1")
count, named = violations(report)
release(held)
again = {name for name in named if name not in touched and block.findNet(name) is not None
         and not block.findNet(name).isSpecial()}
print(f"{count} violations after {time.time() - started:.0f} s; held nets named: {len(again)}", flush=True)
if count > 0:
    if not again:
        sys.exit(f"ECO detailed route left {count} violations, see {report}")
    with open(extra_list, "w") as stream:
        stream.write("\n".join(sorted(extra | again)) + "\n")
    print(f"Held nets to route in the next round: {len(extra | again)}", flush=True)
    sys.exit(3)

design.writeDb(target)
print(f"ECO detailed route violations: {count}")
