# ppmd routing of the nets that the timing ECO changed

import os
import re
import shutil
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


def run_tcl(design, command):
    """Run a Tcl command in the design's session and stop on its error, which the Python binding
    only prints."""
    design.evalTclString("set ::eco_status [catch {%s} ::eco_message]" % command)
    if design.evalTclString("set ::eco_status") != "0":
        sys.exit("eco_route: '%s' failed: %s" % (command, design.evalTclString("set ::eco_message")))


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
    run_tcl(design, "source flow/common.tcl")
    # A database made from the LEFs has no layer or via resistance, and the finished design's
    # extraction then read no via resistance (rt-04: +7.1 ps where sign-off read -19.0 ps, with
    # 2,890 ohm on a net where sign-off extracted 4,689). The platform's values are set again,
    # with those of M8 and M9 from the grid stage, in the units of the cell libraries.
    run_tcl(design, "read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")
    run_tcl(design, "source $platform_dir/setRC.tcl")
    run_tcl(design, "set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10")
    run_tcl(design, "set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10")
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
# The first round routes the nets that the repair changed in the edited design. Each later round
# starts from the spliced design of the round before and routes the nets of its check's markers.
round_number = int(os.environ.get("ECO_ROUND", "1"))


def routed_list(number):
    return "6_3_eco_routed_nets_%d.txt" % number


def marker_list(number):
    return "6_3_eco_marker_nets_%d.txt" % number


def marker_boxes(report):
    """Read a marker report of the router or its checker: each marker's box, its nets, its kind
    with its layer, and its lines."""
    markers = []
    kind = None
    sources = []
    lines = []
    with open(report) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                sources = []
                lines = [line]
                continue
            lines.append(line)
            found = re.search(r"srcs:(.*)", line)
            if found:
                sources = [word[4:] for word in found.group(1).split() if word.startswith("net:")]
                continue
            found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", line)
            if found:
                box = tuple(int(round(float(value) * 1000)) for value in found.groups()[:4])
                markers.append((box, sources, "%s on %s" % (kind, found.group(5)), "".join(lines)))
            elif line.strip() and "congestion" not in line and "comment" not in line:
                sys.exit("eco_route: a line of %s was not understood: %s" % (report, line.rstrip()))
    return markers


if step == "splice":
    # Take every net that this round routed from the routed design and every other net, with its
    # wire as it was, from the design that the round started from. The router takes the wires off
    # the nets that it holds as special, so the held wires cannot come from its output. The vias
    # come from the routed design, which holds the router's new ones too.
    base_def = edit_def if round_number == 1 else final_def
    routed_names = read_names(routed_list(round_number))
    header, count_line, entries, order, footer = def_sections(base_def)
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
        sys.exit("eco_route: the design of the round has no VIAS section to take the router's vias")
    with open(final_def + ".new", "w") as handle:
        handle.write(header + count_line + "\n")
        for name in order:
            handle.write("\n".join(entries[name]) + "\n")
        handle.write(footer)
    os.replace(final_def + ".new", final_def)
    print("round %d: spliced %d routed nets into %d nets" % (round_number, len(routed_names), len(order)),
          flush=True)
    sys.exit(0)

if step == "check":
    # Check the spliced design with the router's own checker, every net a regular one. The route
    # holds the unchanged wires as special nets, and the router applies neither corner spacing nor
    # end-of-line rules between its new wires and a special net's shapes (rt-04: 292 markers, all
    # between a kept and a routed wire). The nets of each marker are routed again in the next round.
    design = read_design(final_def)
    block = design.getBlock()
    routed = set()
    for number in range(1, round_number + 1):
        routed |= read_names(routed_list(number))
    # The checker works in tiles of gcells, and on the router's grid of 0.57 um it reported
    # markers on unchanged wires at tile edges (on rt-04's ECO, single-net end-of-line markers on
    # y = 31.92 um) that a coarser grid does not, and it took 36 min at 3 threads for the die.
    # The check runs on a grid of 2.28 um, four of the router's gcells.
    grid = block.getGCellGrid()
    die = block.getDieArea()
    columns = grid.getGridX()
    if len(columns) < 2:
        sys.exit("eco_route: the spliced design has no gcell grid")
    step = 4 * (columns[1] - columns[0])
    grid.resetGrid()
    grid.addGridPatternX(die.xMin(), die.dx() // step, step)
    grid.addGridPatternY(die.yMin(), die.dy() // step, step)
    # Check the rows of the die, 20 um high, that the nets of this round cross, each from the
    # first to the last of their wires in it, 1 um around them included. Markers away from them
    # were checked in the round before.
    row_height = 20000
    margin = 1000
    spans = {}
    for name in read_names(routed_list(round_number)):
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        for segment in wire_shapes(wire):
            shape = segment.shape
            x1, y1 = shape.xMin() - margin, shape.yMin() - margin
            x2, y2 = shape.xMax() + margin, shape.yMax() + margin
            for row in range(max(y1 - die.yMin(), 0) // row_height, (max(y2 - die.yMin(), 0)) // row_height + 1):
                low, high = spans.get(row, (x2, x1))
                spans[row] = (min(low, x1), max(high, x2))
    report = os.path.join(build_dir, "reports", "6_3_eco_check_%d.rpt" % round_number)
    window_report = report + ".window"
    start = time.time()
    markers = []
    seen = set()
    area = 0
    for row, (x1, x2) in sorted(spans.items()):
        box = (max(x1, die.xMin()), die.yMin() + row * row_height,
               min(x2, die.xMax()), min(die.yMin() + (row + 1) * row_height, die.yMax()))
        if box[0] >= box[2] or box[1] >= box[3]:
            continue
        area += (box[2] - box[0]) * (box[3] - box[1])
        if os.path.exists(window_report):
            os.remove(window_report)
        run_tcl(design, "drt::check_drc -box {%d %d %d %d} -output_file %s" % (box + (window_report,)))
        if not os.path.exists(window_report):
            sys.exit("eco_route: the checker wrote no marker report for window %s in round %d" % (box, round_number))
        for marker in marker_boxes(window_report):
            key = (marker[0], marker[2], tuple(sorted(marker[1])))
            if key not in seen:
                seen.add(key)
                markers.append(marker)
    if os.path.exists(window_report):
        os.remove(window_report)
    with open(report, "w") as handle:
        handle.write("".join(marker[3] for marker in markers))
    print("round %d: checked %d windows, %.0f%% of the die" % (
        round_number, len(spans), 100.0 * area / (die.dx() * die.dy())), flush=True)
    names = set()
    kinds = {}
    unowned = 0

    def find_net(name):
        net = block.findNet(name) or block.findNet(name.replace("\\", ""))
        if net is None:
            sys.exit("eco_route: marker net %s is not in the design" % name)
        return net

    # Only markers on a net that the ECO routed are the ECO's: the others lie between wires that
    # the route stage left clean and the ECO kept.
    kept = 0
    for _, sources, kind, _ in markers:
        kinds[kind] = kinds.get(kind, 0) + 1
        signal = [find_net(name) for name in sources if not find_net(name).isSpecial()]
        if not signal:
            unowned += 1
        elif any(net.getName() in routed for net in signal):
            names.update(net.getName() for net in signal)
        else:
            kept += 1
    with open(os.path.join(build_dir, marker_list(round_number)), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(names)))
    print("round %d: %d markers (%s) on %d signal nets, checked in %.0f s" % (
        round_number, len(markers), ", ".join("%s %d" % item for item in sorted(kinds.items())) or "none",
        len(names), time.time() - start), flush=True)
    if unowned or kept:
        print("round %d: %d markers name no signal net and %d only nets that the ECO kept; "
              "no round routes them again" % (round_number, unowned, kept), flush=True)
    sys.exit(0)

if step == "assemble":
    # Read the spliced design, check that every net that had a wire or was routed has one, and
    # write the database of the stage.
    design = read_design(final_def)
    block = design.getBlock()
    def tcl(command):
        run_tcl(design, command)

    _, _, edit_entries, _, _ = def_sections(edit_def)
    routed_names = set()
    number = 1
    while os.path.exists(os.path.join(build_dir, routed_list(number))):
        routed_names |= read_names(routed_list(number))
        number += 1
    expected = routed_names | set(name for name, lines in edit_entries.items()
                                  if any("ROUTED" in line for line in lines))
    open_nets = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is not None:
            continue
        if net.getName() in expected and len(net.getITerms()) + len(net.getBTerms()) > 1:
            open_nets.append(net.getName())
    wired = sum(1 for net in block.getNets() if net.getWire() is not None)
    tech_layers = block.getDb().getTech()
    print("resistance: " + ", ".join("%s %.4g" % (name, tech_layers.findLayer(name).getResistance())
                                     for name in ("M2", "M5", "V1", "V4", "V8")), flush=True)
    print("%d nets with wires, %d expected ones without, %d nets routed in %d rounds" % (
        wired, len(open_nets), len(routed_names), number - 1), flush=True)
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

if step != "route":
    sys.exit("eco_route: unknown step %s" % step)

# A first round with no changed net and no new or moved cell has nothing to route: the repair kept
# every wire, and the edited design goes on as it is.
if round_number == 1 and not read_names("6_3_eco_nets.txt") and not read_names("6_3_eco_cells.txt"):
    shutil.copyfile(edit_def, routed_def)
    with open(os.path.join(build_dir, routed_list(round_number)), "w") as names:
        names.write("")
    print("round 1: no net to route", flush=True)
    sys.exit(0)

# read the design of the round
design = read_design(edit_def if round_number == 1 else final_def)
block = design.getBlock()


def tcl(command):
    run_tcl(design, command)


tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
# keep M2 and M3 out of the strip north of the core, as global routing does
tcl("set_global_routing_region_adjustment {0 149.04 228.42 151.2} -layer M2 -adjustment 1.0")
tcl("set_global_routing_region_adjustment {0 149.04 228.42 151.2} -layer M3 -adjustment 1.0")

if round_number == 1:
    changed = read_names("6_3_eco_nets.txt")
    cell_names = sorted(read_names("6_3_eco_cells.txt"))
else:
    changed = read_names(marker_list(round_number - 1))
    cell_names = []
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit("eco_route: %d nets to route are not in the design, first %s" % (len(missing), missing[0]))
cell_boxes = []
for name in cell_names:
    box = block.findInst(name).getBBox()
    cell_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
# Later rounds take the wires off their nets here; the first round's nets lost theirs in the repair.
for name in changed:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print("round %d: %d nets to route and %d new or moved cells" % (round_number, len(changed), len(cell_boxes)),
      flush=True)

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


def release_near(boxes):
    """Route again every held net with a wire within 1 um of one of the boxes."""
    near = box_index(boxes, 1000)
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
    return released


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
    boxes = [marker[0] for marker in marker_boxes(report)]
    print("%d router markers after the %s route" % (len(boxes), round_name), flush=True)
    return boxes


# Route the nets. Where markers are left, route again the held nets within 1 um of each, with
# every net routed so far, once.
markers = route("%d_first" % round_number)
if markers:
    released = release_near(markers)
    held = [net for net in held if net not in released]
    print("%d held nets near the markers released" % len(released), flush=True)
    markers = route("%d_second" % round_number)

# Check that every net of the round is routed, and write the routed design and its list of routed
# nets for the splice.
release_wires(held)
open_nets = []
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
        open_nets.append(name)
for name in open_nets:
    print("unrouted after the ECO route:", name)
if open_nets:
    sys.exit("eco_route: %d nets of round %d are not routed" % (len(open_nets), round_number))
with open(os.path.join(build_dir, routed_list(round_number)), "w") as names:
    names.write("\n".join(sorted(changed)) + "\n")
tcl("write_def %s" % routed_def)
