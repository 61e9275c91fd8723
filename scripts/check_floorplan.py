"""Floorplan and scan check of the placed ppmd."""

import bisect
import math
import re
import sys
import tomllib

import odb

TARGET_UTILIZATION = 52.0
# Clock trees and hold buffers come after placement and add up to 7 points.
PLACED_BAND = (45.0, 52.0)
WEST_ZONE = 45.0
CHANNEL = 8.0
HALO = 2.0
# four rows asked, less the snap of the macro's pins onto the M4 tracks
STACK_GAP = 1.0
CHAIN_CLOCKS = ["core_clk"] * 8 + ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "hk_clk"]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYERS = {"M8", "M9"}

failures = []


def check(ok, item, detail):
    print(f"{'pass' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def flow_settings(path):
    with open(path) as handle:
        text = handle.read()
    return dict(re.findall(r"^set (\w+) (\S+)$", text, re.MULTILINE))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_left, core_bottom = core.xMin() / dbu, core.yMin() / dbu
core_right, core_top = core.xMax() / dbu, core.yMax() / dbu
core_width, core_height = core_right - core_left, core_top - core_bottom
print(f"checking {sys.argv[1]}, core {core_width:.2f} x {core_height:.2f} um")

# outline and utilization
check(abs(core_width / core_height - 1.5) < 0.005, "core outline", f"aspect {core_width / core_height:.3f}, 3:2 planned")


def on_grid(value, pitch):
    offset = value % pitch
    return min(offset, pitch - offset) <= 1


# core grid and die area
row_site = block.getRows()[0].getSite()
site_count = core.dx() / row_site.getWidth()
row_count = core.dy() / row_site.getHeight()
check(on_grid(core.dx(), row_site.getWidth()) and on_grid(core.dy(), row_site.getHeight()), "core grid",
      f"{site_count:g} sites by {row_count:g} rows of {row_site.getName()}")
die = block.getDieArea()
die_area = die.dx() * die.dy() / dbu / dbu
try:
    with open("signoff/ppmd.limits.toml", "rb") as handle:
        goals = tomllib.load(handle).get("goal", [])
except (OSError, tomllib.TOMLDecodeError):
    goals = []
die_goal = next((goal.get("max") for goal in goals if goal.get("figure") == "die_area_um2"), None)
check(die_goal is not None and die_area <= die_goal, "die area",
      f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {die_area:,.0f} um2, goal "
      + (f"at most {die_goal:,} um2" if die_goal is not None else "die_area_um2 not found in signoff/ppmd.limits.toml"))

# north edge on the M4 grid
m4_grid = block.findTrackGrid(database.getTech().findLayer("M4"))
m4_tracks = sorted(m4_grid.getGridY()) if m4_grid and m4_grid.getNumGridPatternsY() else []
m4_pitch = m4_grid.getGridPatternY(0)[2] if m4_tracks else None
north_edge = core.yMax() - die.yMin()
if m4_pitch:
    check(on_grid(north_edge, m4_pitch), "core north edge",
          f"{north_edge / dbu:.3f} um from the die origin, {north_edge / m4_pitch:g} M4 pitches of {m4_pitch / dbu:.3f} um")
else:
    check(False, "core north edge", "no M4 track grid in the database")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
utilization = 100.0 * used / (core_width * core_height)
low, high = PLACED_BAND
check(low <= utilization <= high, "utilization",
      f"{utilization:.1f}% placed with macros, band {low:.0f} to {high:.0f}% for {TARGET_UTILIZATION:.0f}% routed")
floorplan = flow_settings("flow/floorplan.tcl")
check(float(floorplan.get("target_utilization", 0)) * 100 == TARGET_UTILIZATION, "flow utilization",
      f"floorplan sized for {floorplan.get('target_utilization')}")

# macro row
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
check(sorted((name, len(insts)) for name, insts in by_master.items()) == [("fakeram_256x128", 4), ("fakeram_256x64", 4)],
      "macro count", ", ".join(f"{len(insts)} {name}" for name, insts in sorted(by_master.items())))
site = block.getRows()[0].getSite().getWidth()
turned, outside, off_grid, loose, sunk = [], [], [], [], []
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getOrient() != "R0":
        turned.append(f"{name} {inst.getOrient()}")
    if not (box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()):
        outside.append(name)
    if (box.xMin() - core.xMin()) % site:
        off_grid.append(name)
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        loose.append(name)
    stacked = any(other.getBBox().yMin() > box.yMax() and other.getBBox().xMin() == box.xMin() for other in macros)
    if box.yMax() != core.yMax() and not stacked:
        sunk.append(name)
check(not turned, "macro orientation", ", ".join(turned) or "all R0, pins facing west")
check(not outside, "macros inside core", " ".join(outside) or "all")
check(not off_grid, "macros on site grid", " ".join(off_grid) or "all")
check(not loose, "macros fixed", " ".join(loose) or "all")
check(not sunk, "macro row flush north", " ".join(sunk) or "one row under the north core edge")

# macro pins on M4 tracks
# Supply stripes are two pitches wide and centred between tracks, so only their edges are held to
# the pitch grid. Centres are kept doubled, in half database units, so that odd widths stay exact.
track_centres = [2 * y for y in m4_tracks]
signal_shapes, stripe_shapes, off_track = 0, 0, []
for inst in macros:
    for iterm in inst.getITerms():
        supply = iterm.getMTerm().getSigType() in ("POWER", "GROUND")
        for layer, shape in iterm.getGeometries():
            if layer.getName() != "M4":
                continue
            if supply and m4_pitch:
                stripe_shapes += 1
                aligned = on_grid(shape.yMin() - die.yMin(), m4_pitch) and on_grid(shape.yMax() - die.yMin(), m4_pitch)
            else:
                signal_shapes += 1
                centre = shape.yMin() + shape.yMax()
                index = bisect.bisect_left(track_centres, centre)
                aligned = any(abs(track - centre) <= 2 for track in track_centres[max(index - 1, 0):index + 1])
            if not aligned:
                off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()} y {(shape.yMin() + shape.yMax()) / 2 / dbu:.3f}")
if not m4_tracks:
    check(False, "macro pins on tracks", "no M4 track grid in the database")
elif not signal_shapes:
    check(False, "macro pins on tracks", "no M4 pin shape found on the macros")
else:
    check(not off_track, "macro pins on tracks",
          f"{len(off_track)} off, " + " ".join(off_track[:3]) if off_track else
          f"{signal_shapes} signal pin shapes on M4 tracks, {stripe_shapes} supply stripes on the pitch grid")
pulse_store = [inst.getBBox() for inst in by_master.get("fakeram_256x64", [])]
# stacks: the two pulse-store macros of a column keep a gap for the upper macro's lowest pins
gaps = []
for box in pulse_store:
    for other in pulse_store:
        if other.xMin() == box.xMin() and other.yMin() >= box.yMax():
            gaps.append((other.yMin() - box.yMax()) / dbu)
check(len(gaps) == 2 and min(gaps) >= STACK_GAP, "stack gap",
      ", ".join(f"{gap:.2f} um" for gap in gaps) + f" between stacked macros, at least {STACK_GAP:.2f} um")
symbol_buffer = [inst.getBBox() for inst in by_master.get("fakeram_256x128", [])]
if pulse_store and symbol_buffer:
    store_west = min(box.xMin() for box in pulse_store) / dbu - core_left
    store_east = max(box.xMax() for box in pulse_store) / dbu - core_left
    buffer_west = min(box.xMin() for box in symbol_buffer) / dbu - core_left
    buffer_east = max(box.xMax() for box in symbol_buffer) / dbu - core_left
    check(40 <= store_west - CHANNEL and store_east <= 100, "pulse store place", f"x {store_west:.1f} to {store_east:.1f} um")
    check(store_east <= buffer_west and buffer_east <= 200, "symbol buffer place", f"x {buffer_west:.1f} to {buffer_east:.1f} um")
    check(core_width - buffer_east >= 14, "east strip", f"{core_width - buffer_east:.1f} um")

# keep-outs: no row or cell in the channel west of each macro or in the halo below it
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((box.xMin() - CHANNEL * dbu, box.yMin() - HALO * dbu, box.xMin(), box.yMax()))
    keepouts.append((box.xMin() - HALO * dbu, box.yMin() - HALO * dbu, box.xMax(), box.yMin()))


def inside_keepout(box):
    return any(box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax()
               for left, bottom, right, top in keepouts)


intruding_rows = [row.getName() for row in block.getRows() if inside_keepout(row.getBBox())]
check(not intruding_rows, "rows clear of channels", f"{len(intruding_rows)} rows {' '.join(intruding_rows[:5])}")
intruding_cells = [inst.getName() for inst in cells if inside_keepout(inst.getBBox())]
check(not intruding_cells, "cells clear of channels", f"{len(intruding_cells)} cells {' '.join(intruding_cells[:5])}")


# pin sides, from the plan's port table
def pin_edge(bterm):
    box = bterm.getBBox()
    die = block.getDieArea()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def planned_edge(name):
    if re.match(r"lane\d_(data|valid)", name):
        return "west"
    if name.startswith("sm_"):
        return "east"
    return "south"


wrong = []
centres = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if pin_edge(bterm) != planned_edge(name):
        wrong.append(f"{name} on {pin_edge(bterm)}")
    box = bterm.getBBox()
    centres[name] = ((box.xMin() + box.xMax()) / 2 / dbu - core_left, (box.yMin() + box.yMax()) / 2 / dbu)
check(not wrong, "pin side", ", ".join(wrong[:8]) or "every port on its planned edge")
lane_heights = []
for lane in range(4):
    heights = [y for name, (x, y) in centres.items() if re.match(fr"lane{lane}_(data|valid)", name)]
    lane_heights.append(sum(heights) / max(len(heights), 1))
check(lane_heights == sorted(lane_heights), "lane order", "lane 0 southmost on the west edge")
lane_clocks = [x for name, (x, y) in centres.items() if re.match(r"lane\d_(clk|rst_n)", name)]
check(max(lane_clocks, default=1e9) <= 0.1 * core_width, "lane clocks", "at the south-west corner")
check(abs(centres.get("core_clk", (0, 0))[0] - core_width / 2) <= 0.1 * core_width, "core_clk", "near the middle of the south edge")
register = [x for name, (x, y) in centres.items() if name.startswith("reg_") or name.startswith("hk_")]
check(min(register, default=0) >= 100 and max(register, default=1e9) <= 180, "register port",
      f"x {min(register, default=0):.0f} to {max(register, default=0):.0f} um")

# lane units in the west zone, lane 0 southmost, each with its pointers and synchronizers together
lane_centres = []
for lane in range(4):
    flops = [inst for inst in cells if inst.getName().startswith(f"u_lane_rx{lane}.") and inst.getMaster().isSequential()]
    points = [((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / dbu - core_left,
               (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu - core_bottom) for inst in flops]
    centre = (sum(x for x, y in points) / max(len(points), 1), sum(y for x, y in points) / max(len(points), 1))
    lane_centres.append(centre)
    check(bool(points) and centre[0] < WEST_ZONE, f"lane {lane} unit", f"{len(points)} flops centred at x {centre[0]:.1f}, y {centre[1]:.1f} um")
    pointers = [point for inst, point in zip(flops, points) if re.search(r"(write_gray|read_gray)", inst.getName())]
    if pointers:
        spread = max(max(x for x, y in pointers) - min(x for x, y in pointers), max(y for x, y in pointers) - min(y for x, y in pointers))
        check(spread <= 20 and max(x for x, y in pointers) < WEST_ZONE, f"lane {lane} pointers",
              f"{len(pointers)} pointer and synchronizer flops within {spread:.1f} um")
    else:
        check(False, f"lane {lane} pointers", "no Gray pointer flops found")
check([y for x, y in lane_centres] == sorted(y for x, y in lane_centres), "lane unit order", "lane 0 southmost")

# layers
pin_layers = set()
supply_layers = set()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            (supply_layers if bterm.getSigType() in ("POWER", "GROUND") else pin_layers).add(layer)
check(pin_layers <= SIGNAL_LAYERS, "signal pin layers", " ".join(sorted(pin_layers)))
check(supply_layers and supply_layers <= SUPPLY_PIN_LAYERS, "supply pin layers", " ".join(sorted(supply_layers)))
grid_layers = set()
long_landings = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                grid_layers.add(layer)
                # M3 and M4 carry only the landings of the stacked vias from M2 to M5.
                if layer in ("M3", "M4") and max(wire.getDX(), wire.getDY()) > dbu:
                    long_landings.add(layer)
straps = grid_layers - {"M3", "M4"}
check({"M8", "M9"} <= straps <= {"M1", "M2", "M5", "M6", "M7", "M8", "M9"} and not long_landings,
      "power grid layers", " ".join(sorted(grid_layers)) + (f", wires on {' '.join(sorted(long_landings))}" if long_landings else ""))
with open("flow/place.tcl") as handle:
    routing = re.search(r"set_routing_layers -signal (M\d)-(M\d)", handle.read())
check(routing is not None and routing.group(2) == "M7", "signal routing layers",
      f"{routing.group(1)} to {routing.group(2)}" if routing else "not set in the placement stage")


# scan chains
def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        following = inst.findITerm("CLK") or inst.findITerm("A")
        if following is None:
            return None
        net = following.getNet()
    return None


def next_stages(net, seen):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif (re.match(r"(BUF|INV)", master) or scan_mode_gate(inst)) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm("Y")
            if output.getNet() is not None:
                found.extend(next_stages(output.getNet(), seen))
    return found


def from_port(net, name):
    """True when the net is the named input port's, directly or through buffers."""
    while net is not None:
        if any(bterm.getName() == name for bterm in net.getBTerms()):
            return True
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].findITerm("A").getNet()
    return False


def scan_mode_gate(inst):
    """True for a two-input AND with one input on the scan_mode port."""
    if not inst.getMaster().getName().startswith("AND2"):
        return False
    return any(iterm.isInputSignal() and from_port(iterm.getNet(), "scan_mode") for iterm in inst.getITerms())


def port_gated(bterm):
    """True when the port is driven, through buffers, by a scan_mode gate."""
    net = bterm.getNet()
    while net is not None:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        if scan_mode_gate(drivers[0]):
            return True
        if not re.match(r"BUF", drivers[0].getMaster().getName()):
            return False
        net = drivers[0].findITerm("A").getNet()
    return False


flops = [inst for inst in cells if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")}
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
unscanned = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(("SDF", "DFFASR"))
             or inst.getMaster().getName().startswith("DFFASR") and "reset_sync." not in inst.getName()]
check(not unscanned, "flops without scan", " ".join(unscanned[:5]) or f"{len(plain)}, all reset synchronizer stages")
on_chain = set()
for index, expected in enumerate(CHAIN_CLOCKS):
    port = block.findBTerm(f"scan_in[{index}]")
    stages = next_stages(port.getNet(), set()) if port and port.getNet() else []
    chain = []
    problem = ""
    while stages:
        if len(stages) != 1:
            problem = f"branches to {len(stages)} stages after {len(chain)}"
            break
        kind, item = stages[0]
        if kind == "port":
            if item.getName() != f"scan_out[{index}]":
                problem = f"ends on {item.getName()}"
            break
        if item.getName() in on_chain:
            problem = f"meets {item.getName()} twice"
            break
        chain.append(item)
        on_chain.add(item.getName())
        stages = next_stages(item.findITerm("QN").getNet(), set())
    else:
        problem = problem or f"stops after {len(chain)} stages"
    domains = {clock_port(inst.findITerm("CLK")) for inst in chain}
    check(not problem and chain, f"chain {index} path", problem or f"{len(chain)} flops to scan_out[{index}]")
    output = block.findBTerm(f"scan_out[{index}]")
    check(output is not None and port_gated(output), f"chain {index} gate",
          "scan_out driven through an AND with scan_mode" if output is not None and port_gated(output) else "scan_out not gated by scan_mode")
    check(domains == {expected}, f"chain {index} domain", " ".join(sorted(str(domain) for domain in domains)))
    names = [inst.getName() for inst in chain]
    first_stages = [position for position, name in enumerate(names) if "_sync.stage1" in name and "reset_sync." not in name]
    unpaired = [names[position] for position in first_stages
                if position + 1 == len(names) or not names[position + 1].startswith(names[position].split("stage1")[0])]
    check(not unpaired, f"chain {index} synchronizers", " ".join(unpaired[:3]) or "first stages followed by their second")
    check(not any(inst.getMaster().getName().startswith("DFFASR") for inst in chain), f"chain {index} reset synchronizers", "none on the chain")
missing = scan_flops - on_chain
check(not missing, "scan flops on chains", f"{len(on_chain)} stitched, {len(missing)} left off")

print(f"{len(failures)} failed" if failures else "floorplan and scan checks passed")
sys.exit(1 if failures else 0)
