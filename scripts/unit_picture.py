# Placement and clock tree pictures

import argparse
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import open_block, write_png  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--placement", required=True, help="PNG of the cells coloured by unit")
parser.add_argument("--tree", required=True, help="PNG of the core_clk tree")
parser.add_argument("--lane-tree", help="PNG of the four lane clock trees")
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
args = parser.parse_args()

db, block = open_block(args.database)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * args.scale) + 1
height = int(die.dy() / dbu * args.scale) + 1

UNITS = [
    ("u_lane_rx0", (230, 25, 75)), ("u_lane_rx1", (245, 130, 48)), ("u_lane_rx2", (255, 225, 25)),
    ("u_lane_rx3", (210, 245, 60)), ("u_deskew", (60, 180, 75)), ("u_reassembly", (70, 240, 240)),
    ("u_sample_window", (0, 130, 200)), ("u_nco", (145, 30, 180)), ("u_farrow", (240, 50, 230)),
    ("u_slot_assembly", (250, 190, 212)), ("u_framer", (0, 128, 128)), ("u_equalizer", (220, 190, 255)),
    ("u_decision", (170, 110, 40)), ("u_ted", (255, 250, 200)), ("u_loop_filter", (128, 0, 0)),
    ("u_tap_estimator", (170, 255, 195)), ("u_metric", (128, 128, 0)), ("u_symbol_buffer", (255, 215, 180)),
    ("u_output_stage", (0, 0, 128)), ("u_reg_port", (255, 255, 255)), ("u_registers", (190, 190, 190)),
]
OTHER = (90, 90, 90)
MACRO = (150, 150, 150)


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) / dbu * args.scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * args.scale))
    y0 = int((die.yMax() - box.yMax()) / dbu * args.scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) / dbu * args.scale))
    return x0, x1, y0, y1


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 - die.xMin()) / dbu * args.scale, \
           (die.yMax() - (box.yMin() + box.yMax()) / 2) / dbu * args.scale


def draw_line(image, start, end, colour):
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
    for index in range(steps + 1):
        x = int(start[0] + (end[0] - start[0]) * index / steps)
        y = int(start[1] + (end[1] - start[1]) * index / steps)
        if 0 <= x < image.shape[1] and 0 <= y < image.shape[0]:
            image[y, x] = colour


# Give every cell a unit. Registers keep their unit's name through synthesis, the other cells
# take the unit most of their neighbours on shared nets have, over a few passes.
def named_unit(name):
    for prefix, _ in UNITS:
        if name.startswith(prefix):
            return prefix
    return None


cells = [inst for inst in block.getInsts()
         if not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")) and not inst.getMaster().isBlock()]
unit = {inst.getName(): named_unit(inst.getName()) for inst in cells}
neighbours = {}
for inst in cells:
    names = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 40:
            continue
        names.extend(other.getInst().getName() for other in net.getITerms() if other.getInst() != inst)
    neighbours[inst.getName()] = names
for _ in range(4):
    for inst in cells:
        name = inst.getName()
        if named_unit(name) is not None:
            continue
        votes = {}
        for other in neighbours[name]:
            if unit.get(other) is not None:
                votes[unit[other]] = votes.get(unit[other], 0) + 1
        if votes:
            unit[name] = max(sorted(votes), key=votes.get)

# colour every placed cell by its unit, macros grey, fill and taps left out
placement = numpy.zeros((height, width, 3), dtype=numpy.uint8)
colours = dict(UNITS)
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master.isBlock():
        colour = MACRO
    else:
        owner = unit.get(inst.getName())
        colour = colours.get(owner, OTHER)
        counts[owner or "none"] = counts.get(owner or "none", 0) + 1
    x0, x1, y0, y1 = pixel_box(inst.getBBox())
    placement[y0:y1, x0:x1] = colour
write_png(args.placement, placement)
print("cells by unit: " + ", ".join(f"{prefix} {count}" for prefix, count in sorted(counts.items())))

# Draw a clock tree, each driver joined to its loads, coloured by the kind of load: balancing
# buffers red, branch buffers yellow, leaf buffers blue, clock gates and their trees green, SRAM
# clock buffers white, registers as grey dots.
def kind_colour(name, master, gated):
    if master.startswith("ICG") or gated:
        return (80, 220, 80)
    if name.startswith("delaybuf"):
        return (255, 60, 60)
    if name.startswith("sram_clock_buffer"):
        return (255, 255, 255)
    if name.startswith("clkbuf_leaf"):
        return (60, 160, 255)
    return (240, 220, 60)


def draw_tree(clocks, path):
    tree = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, x1, y0, y1 = pixel_box(inst.getBBox())
            tree[y0:y1, x0:x1] = (60, 60, 60)
    drawn = 0
    for clock in clocks:
        port = block.findBTerm(clock)
        if port is None or port.getNet() is None:
            print(f"FAIL no {clock} net")
            sys.exit(1)
        box = port.getBBox()
        root = (((box.xMin() + box.xMax()) / 2 - die.xMin()) / dbu * args.scale,
                (die.yMax() - (box.yMin() + box.yMax()) / 2) / dbu * args.scale)
        frontier = [(port.getNet(), root, False)]
        while frontier:
            net, driver_point, gated = frontier.pop()
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                load = iterm.getInst()
                master = load.getMaster()
                point = centre(load)
                if master.isSequential() and not master.getName().startswith("ICG") or master.isBlock():
                    x, y = int(point[0]), int(point[1])
                    tree[max(0, y - 1):y + 1, max(0, x - 1):x + 1] = (120, 120, 120)
                    continue
                draw_line(tree, driver_point, point, kind_colour(load.getName(), master.getName(), gated))
                drawn += 1
                for output in load.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        frontier.append((output.getNet(), point, gated or master.getName().startswith("ICG")))
    write_png(path, tree)
    print(f"{' '.join(clocks)} tree: {drawn} buffers and gates drawn")


draw_tree(["core_clk"], args.tree)
if args.lane_tree:
    draw_tree([f"lane{lane}_clk" for lane in range(4)], args.lane_tree)
