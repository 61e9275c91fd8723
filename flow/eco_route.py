# ppmd routing of the nets that the timing ECO changed

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = "build/ppmd"


def hold_wires(block, changed):
    """Copy the wire of every unchanged routed net into special shapes, and mark the net special."""
    held = []
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox_create(swire, via, segment.point.x(), segment.point.y(), "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
        net.setSpecial()
        held.append(net)
    return held, shapes


def release_wires(held):
    """Drop the special copies, so that each held net keeps only its own wire."""
    for net in held:
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()


# read the edited design
tech = Tech()
tech.readLef(os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"))
for flavor in ("L", "R", "SL"):
    tech.readLef(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor))
for macro in ("fakeram_256x128", "fakeram_256x64"):
    tech.readLef(os.path.join(platform_dir, "lef", macro + ".lef"))
design = Design(tech)
design.readDef(os.path.join(build_dir, "6_3_eco_edit.def"))
block = design.getBlock()
tcl = design.evalTclString
tcl("source flow/common.tcl")
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")

with open(os.path.join(build_dir, "6_3_eco_nets.txt")) as names:
    changed = set(line.strip() for line in names if line.strip())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit("eco_route: %d changed nets are not in the design, first %s" % (len(missing), missing[0]))

# Hold every other wire as fixed special shapes. The router then routes only the changed nets,
# and its passes cost minutes rather than the hours of a full route.
start = time.time()
held, shapes = hold_wires(block, changed)
print("held %d nets as %d fixed shapes in %.0f s, %d nets to route"
      % (len(held), shapes, time.time() - start, len(changed)), flush=True)

# route the changed nets
start = time.time()
tcl("global_route -verbose -congestion_report_file %s/reports/6_3_eco_route_congestion.rpt" % build_dir)
drc_report = os.path.join(build_dir, "reports", "6_3_eco_drc.rpt")
tcl("detailed_route -output_drc %s -drc_report_iter_step 5 -verbose 1" % drc_report)
print("routed %d nets in %.0f s" % (len(changed), time.time() - start), flush=True)

# Count the router's markers from its report, so that an unread report fails the stage.
if not os.path.exists(drc_report):
    sys.exit("eco_route: the router wrote no marker report")
with open(drc_report) as report:
    markers = sum(1 for line in report if re.match(r"\s*violation type:", line))
print("%d router markers after the ECO route" % markers, flush=True)

# Give the held nets their own wires back, and check that every changed net is routed.
release_wires(held)
open_nets = []
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
        open_nets.append(name)
for name in open_nets:
    print("unrouted after the ECO route:", name)
tcl("check_antennas -report_file %s/reports/6_3_eco_antennas.rpt" % build_dir)

# DEF carries no supply rules, so they are given again for the fill cells of the next stage.
tcl("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
tcl("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
tcl("global_connect")
tcl("check_supplies")
odb.write_db(block.getDb(), os.path.join(build_dir, "6_3_eco.odb"))
if open_nets:
    sys.exit("eco_route: %d changed nets are not routed" % len(open_nets))
