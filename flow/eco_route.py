# ppmd routing of the nets that the timing ECO changed

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = "build/ppmd"


GRID = 5000


def box_index(boxes, margin):
    """File boxes, each grown by a margin, under every grid cell that they touch."""
    index = {}
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = x1 - margin, y1 - margin, x2 + margin, y2 + margin
        for gx in range(x1 // GRID, x2 // GRID + 1):
            for gy in range(y1 // GRID, y2 // GRID + 1):
                index.setdefault((gx, gy), []).append((x1, y1, x2, y2))
    return index


def touches(index, x1, y1, x2, y2):
    for gx in range(x1 // GRID, x2 // GRID + 1):
        for gy in range(y1 // GRID, y2 // GRID + 1):
            for bx1, by1, bx2, by2 in index.get((gx, gy), ()):
                if x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2:
                    return True
    return False


def wire_shapes(wire):
    """Yield each wire segment and via of a wire with its point."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            yield segment


def hold_wires(block, changed, cells, lower_layers):
    """Copy the wire of every unchanged routed net into special shapes, and mark the net special.
    A net with a wire on the lowest layers over a new or moved cell is routed again instead,
    because the router cannot move a held wire off that cell's pins."""
    held = []
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        segments = list(wire_shapes(wire))
        crossing = False
        for segment in segments:
            shape = segment.shape
            if shape.isVia():
                continue
            if shape.getTechLayer().getName() in lower_layers and touches(
                    cells, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                crossing = True
                break
        if crossing:
            odb.dbWire_destroy(wire)
            changed.add(net.getName())
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for segment in segments:
            shape = segment.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, segment.point.x(), segment.point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
        net.clearGuides()
        net.setSpecial()
        held.append(net)
    return held, shapes


def release_net(net):
    """Drop a held net's special copy, its wire and its guides, so that it is routed again."""
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())


def release_wires(held):
    """Drop the special copies, so that each held net keeps only its own wire."""
    for net in held:
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()


def read_design(def_file):
    """Read the kit's LEFs and a DEF into a new database."""
    tech = Tech()
    tech.readLef(os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"))
    for flavor in ("L", "R", "SL"):
        tech.readLef(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor))
    for macro in ("fakeram_256x128", "fakeram_256x64"):
        tech.readLef(os.path.join(platform_dir, "lef", macro + ".lef"))
    design = Design(tech)
    design.readDef(def_file)
    design.evalTclString("source flow/common.tcl")
    # Keep the Tech object alive with the design, since its database goes with it.
    design.tech = tech
    return design


def def_sections(def_file):
    """Split a DEF into its text before NETS, the net entries by name, and its text after them."""
    with open(def_file) as handle:
        text = handle.read()
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS", start) + 1
    header, body, footer = text[:start], text[start:end], text[end:]
    lines = body.split("\n")
    entries = {}
    order = []
    name = None
    for line in lines[1:]:
        if line.startswith("    - "):
            name = line.split()[1]
            order.append(name)
            entries[name] = [line]
        elif name is not None and line:
            entries[name].append(line)
    return header, lines[0], entries, order, footer


def read_names(file_name):
    with open(os.path.join(build_dir, file_name)) as names:
        return set(line.strip() for line in names if line.strip())


edit_def = os.path.join(build_dir, "6_3_eco_edit.def")
routed_def = os.path.join(build_dir, "6_3_eco_routed.def")
final_def = os.path.join(build_dir, "6_3_eco.def")
step = os.environ.get("ECO_STEP", "route")

if step == "splice":
    # Take every net that the route changed from the routed design and every other net, with its
    # wire as it was, from the edited design. The router takes the wires off the nets that it
    # holds as special, so the held wires cannot come from its output. The vias come from the
    # routed design, which holds the router's new ones too.
    routed_names = read_names("6_3_eco_routed_nets.txt")
    header, count_line, entries, order, footer = def_sections(edit_def)
    routed_header, _, routed_entries, _, _ = def_sections(routed_def)
    missing = [name for name in routed_names if name not in routed_entries]
    if missing:
        sys.exit("eco_route: %d routed nets are missing from the routed DEF, first %s" % (len(missing), missing[0]))
    for name in routed_names:
        entries[name] = routed_entries[name]
    vias = re.search(r"\nVIAS \d+ ;.*?\nEND VIAS\n", routed_header, re.S)
    old_vias = re.search(r"\nVIAS \d+ ;.*?\nEND VIAS\n", header, re.S)
    if vias and old_vias:
        header = header[:old_vias.start()] + vias.group(0) + header[old_vias.end():]
    elif vias:
        sys.exit("eco_route: the edited DEF has no VIAS section to take the router's vias")
    with open(final_def, "w") as handle:
        handle.write(header + count_line + "\n")
        for name in order:
            handle.write("\n".join(entries[name]) + "\n")
        handle.write(footer)
    print("spliced %d routed nets into %d nets of the edited design" % (len(routed_names), len(order)),
          flush=True)
    sys.exit(0)

if step == "assemble":
    # Read the spliced design, check that every net that had a wire or was routed has one, and
    # write the database of the stage.
    design = read_design(final_def)
    block = design.getBlock()
    tcl = design.evalTclString
    _, _, edit_entries, _, _ = def_sections(edit_def)
    routed_names = read_names("6_3_eco_routed_nets.txt")
    expected = routed_names | set(name for name, lines in edit_entries.items()
                                  if any("ROUTED" in line for line in lines))
    open_nets = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is not None:
            continue
        if net.getName() in expected and len(net.getITerms()) + len(net.getBTerms()) > 1:
            open_nets.append(net.getName())
    wired = sum(1 for net in block.getNets() if net.getWire() is not None)
    print("%d nets with wires, %d expected ones without" % (wired, len(open_nets)), flush=True)
    for name in open_nets[:20]:
        print("no wire after the ECO:", name)
    tcl("check_antennas -report_file %s/reports/6_3_eco_antennas.rpt" % build_dir)

    # DEF carries no supply rules, so they are given again for the fill cells of the next stage.
    tcl("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
    tcl("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
    tcl("global_connect")
    tcl("check_supplies")
    odb.write_db(block.getDb(), os.path.join(build_dir, "6_3_eco.odb"))
    if open_nets:
        sys.exit("eco_route: %d nets have no wire after the ECO" % len(open_nets))
    sys.exit(0)

# read the edited design
design = read_design(edit_def)
block = design.getBlock()
tcl = design.evalTclString
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")

with open(os.path.join(build_dir, "6_3_eco_nets.txt")) as names:
    changed = set(line.strip() for line in names if line.strip())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit("eco_route: %d changed nets are not in the design, first %s" % (len(missing), missing[0]))
with open(os.path.join(build_dir, "6_3_eco_cells.txt")) as names:
    cell_names = [line.strip() for line in names if line.strip()]
cell_boxes = []
for name in cell_names:
    box = block.findInst(name).getBBox()
    cell_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
print("%d changed nets and %d new or moved cells" % (len(changed), len(cell_boxes)), flush=True)

# Hold every other wire as fixed special shapes. The router then routes only the changed nets,
# and its passes cost minutes rather than the hours of a full route. Wires on M1 and M2 over a
# new or moved cell, 0.1 um around it included, are routed again: held there, they left 13
# markers on rt-04 that no pass could clear.
start = time.time()
before = len(changed)
held, shapes = hold_wires(block, changed, box_index(cell_boxes, 100), {"M1", "M2"})
print("held %d nets as %d fixed shapes in %.0f s, %d nets over new or moved cells released, "
      "%d nets to route" % (len(held), shapes, time.time() - start, len(changed) - before, len(changed)),
      flush=True)


def route(round_name):
    """Route every net without a wire, and return the router's markers as boxes."""
    report = os.path.join(build_dir, "reports", "6_3_eco_drc_%s.rpt" % round_name)
    start = time.time()
    tcl("global_route -verbose -congestion_report_file %s/reports/6_3_eco_congestion_%s.rpt"
        % (build_dir, round_name))
    tcl("detailed_route -output_drc %s -droute_end_iter 24 -verbose 1" % report)
    print("%s route in %.0f s" % (round_name, time.time() - start), flush=True)
    if not os.path.exists(report):
        sys.exit("eco_route: the router wrote no marker report in the %s route" % round_name)
    boxes = []
    with open(report) as lines:
        for line in lines:
            found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
            if found:
                boxes.append(tuple(int(round(float(value) * 1000)) for value in found.groups()))
    print("%d router markers after the %s route" % (len(boxes), round_name), flush=True)
    return boxes


# Route the changed nets. Where markers are left, route again the held nets within 1 um of each,
# with every net routed so far, once.
markers = route("first")
if markers:
    near = box_index(markers, 1000)
    released = []
    for net in held:
        for swire in net.getSWires():
            if any(not box.isVia() and touches(near, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                   for box in swire.getWires()):
                released.append(net)
                break
    for net in released:
        release_net(net)
        changed.add(net.getName())
    held = [net for net in held if net not in released]
    print("%d held nets near the markers released" % len(released), flush=True)
    markers = route("second")

# Check that every changed net is routed, and write the routed design and its list of routed nets
# for the splice.
release_wires(held)
open_nets = []
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
        open_nets.append(name)
for name in open_nets:
    print("unrouted after the ECO route:", name)
if open_nets:
    sys.exit("eco_route: %d changed nets are not routed" % len(open_nets))
with open(os.path.join(build_dir, "6_3_eco_routed_nets.txt"), "w") as names:
    names.write("\n".join(sorted(changed)) + "\n")
tcl("write_def %s" % routed_def)
