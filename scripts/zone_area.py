# Floorplan zones by row area and cell area

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import open_block  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--west-zone", type=float, default=45.0, help="west zone width in um from the core's west edge")
parser.add_argument("--south-band", type=float, default=25.0, help="south band height in um from the core's south edge")
args = parser.parse_args()

db, block = open_block(args.database)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    print("FAIL no macro in the database")
    sys.exit(1)
row_west = min(box.xMin() for box in macros)
row_east = max(box.xMax() for box in macros)
row_south = min(box.yMin() for box in macros)
west_edge = core.xMin() + round(args.west_zone * dbu)
south_edge = core.yMin() + round(args.south_band * dbu)
print(f"{args.database}: core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, macro row x {row_west / dbu:.2f} to "
      f"{row_east / dbu:.2f} um from y {row_south / dbu:.2f} um")


# Zone of a point: west zone, east region beside and under the row's east end, south band, or the
# band under the row.
def zone(x, y):
    if x < west_edge:
        return "west zone"
    if x >= row_east:
        return "east region"
    if y < south_edge:
        return "south band"
    if y < row_south:
        return "band under the row"
    return "macro row"


ZONES = ["west zone", "south band", "band under the row", "east region", "macro row"]

# Row area of each zone, site by site in steps of 0.54 um, which is ten sites.
rows = collections.Counter()
for row in block.getRows():
    box = row.getBBox()
    step = row.getSite().getWidth() * 10
    y = (box.yMin() + box.yMax()) // 2
    for x in range(box.xMin(), box.xMax(), step):
        width = min(step, box.xMax() - x)
        rows[zone(x + width // 2, y)] += width * (box.yMax() - box.yMin())

cells = collections.Counter()
units = collections.defaultdict(collections.Counter)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER"):
        continue
    box = inst.getBBox()
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
    where = zone((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    cells[where] += area
    match = re.match(r"\\?(u_[a-z_]+?\d*)[./\[]", inst.getName())
    name = inst.getName()
    if match:
        unit = match.group(1)
    elif master.getType() == "CORE_WELLTAP" or master.isEndCap() or name.startswith("TAP_"):
        unit = "taps"
    elif name.startswith(("clkbuf", "clkload", "sram_clock", "split_clock")) or "_leaf" in name:
        unit = "clock buffers"
    elif name.startswith("hold"):
        unit = "hold buffers"
    else:
        unit = "repair and unnamed"
    units[where][unit] += area

square = dbu * dbu
print(f"{'zone':20s} {'rows um2':>10s} {'cells um2':>10s} {'density':>8s}  largest units")
for name in ZONES:
    if not rows[name] and not cells[name]:
        continue
    density = 100.0 * cells[name] / rows[name] if rows[name] else float("nan")
    largest = ", ".join(f"{unit} {area / square:.0f}" for unit, area in units[name].most_common(6))
    print(f"{name:20s} {rows[name] / square:10.0f} {cells[name] / square:10.0f} {density:7.1f}%  {largest}")
print(f"{'all':20s} {sum(rows.values()) / square:10.0f} {sum(cells.values()) / square:10.0f} "
      f"{100.0 * sum(cells.values()) / sum(rows.values()):7.1f}%")
