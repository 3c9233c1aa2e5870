# ============================================================================
# eco1_route.py
# ECO 1: routing of the touched nets alone
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS"]
threads = 8
platform = "/opt/orfs/flow/platforms/asap7"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in ("fakeram7_256x32", "fakeram7_64x256"):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readDb(f"{results}/eco1_edit.odb")
block = design.getBlock()


def tcl(command):
    design.evalTclString(command)


with open(f"{results}/eco1_touched.txt") as handle:
    touched = set(line.strip() for line in handle if line.strip())

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The routers change every regular net that they see, so each net that is not
# touched is shown to them as a special net. Its wire is detached and kept,
# and a copy of its shapes as special wiring stands in as an obstacle. Its
# global routing guides are dropped, since the detailed router would read them.
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
held = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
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
print(f"ECO1 held {len(held)} routed nets as special wiring")

# Beside the touched nets, only nets with fewer than two pins may be left for
# the routers, which route nothing on them
unrouted = [net for net in block.getNets() if not net.isSpecial()]
names = set(net.getName() for net in unrouted)
extra = [net.getName() for net in unrouted
         if net.getName() not in touched and len(net.getITerms()) + len(net.getBTerms()) > 1]
missing = sorted(touched - names)
if extra or missing:
    sys.exit(f"ECO1 nets to route differ from the touched list: extra {extra[:10]}, missing {missing[:10]}")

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
tcl(f"global_route -congestion_report_file {results}/reports/eco1_overflow.rpt -verbose")

drc_report = f"{results}/reports/eco1_route_drc.rpt"
tcl(f"detailed_route -output_drc {drc_report} -drc_report_iter_step 5 -verbose 1")
with open(drc_report) as handle:
    markers = len(re.findall(r"^\s*violation type:", handle.read(), re.MULTILINE))
print(f"ECO1 detailed route markers: {markers}")

# ----------------------------------------------------------------------------
# Held wires back
# ----------------------------------------------------------------------------

for net, wire, special in held:
    odb.dbSWire_destroy(special)
    net.clearSpecial()
    wire.attach(net)

for name in sorted(touched):
    net = block.findNet(name)
    wire = net.getWire()
    length = 0 if wire is None else wire.getLength()
    print(f"ECO1 routed {name}: {len(net.getITerms())} pins, {length / block.getDbUnitsPerMicron():.2f} um")
    if wire is None:
        sys.exit(f"ECO1 net {name} has no wire after routing")

tcl(f"check_antennas -report_file {results}/reports/eco1_antennas.txt")
design.writeDb(f"{results}/5_4_eco.odb")
