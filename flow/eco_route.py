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
report = os.environ.get("ECO_DRC", f"{build}/reports/eco_drc.rpt")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
touched = set(open(net_list).read().split())
print(f"Nets to route: {len(touched)}", flush=True)


def hold(net):
    """Copies a net's wire into special wires and parks the wire and guides."""
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox().xMin(), guide.getBox().yMin(),
               guide.getBox().xMax(), guide.getBox().yMax(), guide.isCongested())
              for guide in net.getGuides()]
    net.clearGuides()
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                if shape.getTechVia() is not None:
                    odb.dbSBox_create(swire, shape.getTechVia(), x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getVia(), x, y, "NONE")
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
        for layer, via_layer, x_min, y_min, x_max, y_max, congested in guides:
            odb.dbGuide_create(net, layer, via_layer, odb.Rect(x_min, y_min, x_max, y_max), congested)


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


# PIN ACCESS
# The router crashes writing access points over those that the database
# keeps from the first route (dbITerm::setAccessPoint), so they are cleared
# and found again.
indices = {inst.getPinAccessIdx() for inst in block.getInsts()}
for master in {inst.getMaster() for inst in block.getInsts()}:
    for index in indices:
        master.clearPinAccess(index)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

# HOLD THE REST
# A held net that a violation names is routed again in the next round, which
# covers pins that a new cell left without access.
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal M2-M7 -clock M6-M7")
for round_number in (1, 2, 3):
    started = time.time()
    held = {}
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched or net.getWire() is None:
            continue
        held[net] = hold(net)
    print(f"Round {round_number}: {len(held)} nets held, {len(touched)} routed "
          f"({time.time() - started:.0f} s to hold)", flush=True)

    if os.path.exists(report):
        os.remove(report)
    started = time.time()
    tcl(f"detailed_route -output_drc {report} -verbose 1")
    count, named = violations(report)
    release(held)
    again = {name for name in named if name not in touched and block.findNet(name) is not None
             and not block.findNet(name).isSpecial()}
    print(f"Round {round_number}: {count} violations after {time.time() - started:.0f} s; "
          f"held nets named: {len(again)}", flush=True)
    if count == 0:
        break
    if not again or round_number == 3:
        sys.exit(f"ECO detailed route left {count} violations, see {report}")
    for name in again:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    touched |= again

design.writeDb(target)
print(f"ECO detailed route violations: {count}")
