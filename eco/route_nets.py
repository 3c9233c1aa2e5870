# ============================================================================
# route_nets.py
# ECO routing round of the listed nets
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

source = os.environ["ROUTE_IN"]
target = os.environ["ROUTE_OUT"]
report = os.environ["ROUTE_REPORT"]
threads = 8
tag = os.environ.get("ECO_NAME", "eco1").upper()
platform = "/opt/orfs/flow/platforms/asap7"

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in ("fakeram7_256x32", "fakeram7_64x256"):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def tcl(command):
    design.evalTclString(command)


with open(os.environ["ROUTE_NETS"]) as handle:
    names = set(line.strip() for line in handle if line.strip())
with open(os.environ["ROUTE_BLOCKS"]) as handle:
    blocks = [line.split() for line in handle if line.strip()]

for name in sorted(names):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"{tag} no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The routers change every regular net that they see, so each routed net that
# is not to be routed now is shown to them as a special net. Its wire is
# detached and kept, and a copy of its shapes as special wiring stands in as
# an obstacle. Its global routing guides are dropped, since the detailed
# router would read them.
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
held = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in names or wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, path_shape.point.x(), path_shape.point.y(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    held.append((net, wire, special))
print(f"{tag} {len(held)} routed nets held, routing {' '.join(sorted(names))}")

# Beside the listed nets, only nets with fewer than two pins may be left for
# the routers, which route nothing on them
free = [net for net in block.getNets() if not net.isSpecial()]
extra = [net.getName() for net in free
         if net.getName() not in names and len(net.getITerms()) + len(net.getBTerms()) > 1]
if extra:
    sys.exit(f"{tag} unrouted nets beside the list: {extra[:10]}")

# Areas blocked after an earlier round's check
obstructions = [odb.dbObstruction_create(block, block.getTech().findLayer(layer), *map(int, box))
                for layer, *box in blocks]
for layer, *box in blocks:
    print(f"{tag} blocked {layer} {' '.join(box)}")

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The release's pin access points are dropped. The detailed router writes its
# own, and stopped on the stored ones (signal 11 in dbITerm::setAccessPoint).
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

# The release's layers and global routing capacity
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
tcl("set_global_routing_layer_adjustment M2 0.5")
tcl("set_global_routing_layer_adjustment M3 0.3")
tcl("set_global_routing_layer_adjustment M4-M7 0.2")
tcl(f"global_route -congestion_report_file {report}.overflow -verbose")
tcl(f"detailed_route -output_drc {report} -drc_report_iter_step 5 -verbose 1")
with open(report) as handle:
    markers = len(re.findall(r"^\s*violation type:", handle.read(), re.MULTILINE))
print(f"{tag} detailed route markers: {markers}")

# ----------------------------------------------------------------------------
# Held wires back
# ----------------------------------------------------------------------------

for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
for net, wire, special in held:
    odb.dbSWire_destroy(special)
    net.clearSpecial()
    wire.attach(net)

micron = block.getDbUnitsPerMicron()
for name in sorted(names):
    wire = block.findNet(name).getWire()
    if wire is None:
        sys.exit(f"{tag} net {name} has no wire after routing")
    print(f"{tag} routed {name}: {wire.getLength() / micron:.2f} um")

design.writeDb(target)
