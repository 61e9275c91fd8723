# Router markers by class, layer and place

import argparse
import os
import collections
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import open_block, write_png  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("database", help="database that the markers belong to")
parser.add_argument("report", nargs="?", help="marker report of detailed_route -output_drc; without it, cell area only")
parser.add_argument("--picture", help="PNG of marker density over the die")
parser.add_argument("--zone", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="die coordinates in um of a zone whose tiles are listed by cell area")
parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
args = parser.parse_args()

db, block = open_block(args.database)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / dbu
die_height = die.dy() / dbu

# read the markers
markers = []
kind = None
text = open(args.report).read() if args.report else None
if text is not None and not text.strip():
    print(f"FAIL marker report {args.report} is empty")
    sys.exit(1)
for line in (text or "").splitlines():
    match = re.match(r"\s*violation type:\s*(.+?)\s*$", line)
    if match:
        kind = match.group(1)
        continue
    match = re.match(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
    if match:
        if kind is None:
            print(f"FAIL marker without a type: {line.strip()}")
            sys.exit(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
        markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
        kind = None
        continue
    if line.strip().startswith("srcs:") or not line.strip():
        continue
    print(f"FAIL unparsed line in {args.report}: {line.strip()}")
    sys.exit(1)
print(f"markers: {len(markers)}")

# count by class and layer
by_class = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
layers = sorted({layer for _, layer in by_class}, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name[0] == "V"))
kinds = sorted({kind for kind, _ in by_class})
print("class".ljust(22) + "".join(layer.rjust(7) for layer in layers) + "total".rjust(8))
for kind in kinds:
    counts = [by_class[(kind, layer)] for layer in layers]
    print(kind.ljust(22) + "".join(str(count).rjust(7) for count in counts) + str(sum(counts)).rjust(8))
print("total".ljust(22) + "".join(str(sum(by_class[(kind, layer)] for kind in kinds)).rjust(7) for layer in layers)
      + str(len(markers)).rjust(8))

# count by tile
columns = int(numpy.ceil(die_width / args.tile))
rows = int(numpy.ceil(die_height / args.tile))
tiles = numpy.zeros((rows, columns), dtype=int)
for _, _, x, y in markers:
    column = min(columns - 1, max(0, int((x - die.xMin() / dbu) / args.tile)))
    row = min(rows - 1, max(0, int((y - die.yMin() / dbu) / args.tile)))
    tiles[row, column] += 1
# cell area of each tile, by the cells' centres
density = numpy.zeros((rows, columns))
pins = numpy.zeros((rows, columns), dtype=int)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    box = inst.getBBox()
    column = min(columns - 1, max(0, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / dbu / args.tile)))
    row = min(rows - 1, max(0, int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / dbu / args.tile)))
    if not master.isEndCap() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
        pins[row, column] += sum(1 for term in inst.getITerms() if not term.getSigType() in ("POWER", "GROUND"))
    density[row, column] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
density /= args.tile * args.tile
if args.zone:
    x0, y0, x1, y1 = args.zone
    zone = [(density[row, column], column, row) for row in range(rows) for column in range(columns)
            if x0 <= column * args.tile and (column + 1) * args.tile <= x1 and y0 <= row * args.tile and (row + 1) * args.tile <= y1]
    if not zone:
        print(f"FAIL no whole tile of {args.tile:g} um lies in the zone {args.zone}")
        sys.exit(1)
    zone.sort(reverse=True)
    values = [value for value, _, _ in zone]
    print(f"zone x {x0:g} to {x1:g}, y {y0:g} to {y1:g} um: {len(zone)} tiles, cell area {100 * numpy.mean(values):.1f}% on average, "
          f"densest {', '.join(f'{100 * value:.0f}%' for value in values[:12])}")
    for value, column, row in zone[:12]:
        print(f"  tile x {column * args.tile:6.1f} to {(column + 1) * args.tile:6.1f}, y {row * args.tile:6.1f} to {(row + 1) * args.tile:6.1f} um: "
              f"cell area {100 * value:.0f}%")
if not args.report:
    sys.exit(0)
if not args.picture:
    print("FAIL a marker map needs --picture")
    sys.exit(1)
order = numpy.argsort(tiles, axis=None)[::-1]
print(f"tiles of {args.tile:g} um: {columns} x {rows}, {int((tiles > 0).sum())} with markers, "
      f"the densest 10% of tiles hold {tiles.flatten()[order[:len(order) // 10]].sum()} markers")
for index in order[:10]:
    row, column = divmod(int(index), columns)
    print(f"tile x {column * args.tile:6.1f} to {(column + 1) * args.tile:6.1f}, "
          f"y {row * args.tile:6.1f} to {(row + 1) * args.tile:6.1f} um: {tiles[row, column]} markers, "
          f"cell area {100 * density[row, column]:.0f}%, {pins[row, column]} signal pins")
placed = density > 0.05
if placed.sum() > 2:
    print(f"tiles with cells: {int(placed.sum())}, correlation of markers with cell area "
          f"{numpy.corrcoef(tiles[placed], density[placed])[0, 1]:.2f}, with signal pins "
          f"{numpy.corrcoef(tiles[placed], pins[placed])[0, 1]:.2f}")
    for low, high in ((0.0, 0.5), (0.5, 0.6), (0.6, 0.7), (0.7, 0.8), (0.8, 2.0)):
        band = placed & (density >= low) & (density < high)
        if band.any():
            print(f"  cell area {100 * low:3.0f}% to {min(100, 100 * high):3.0f}%: {int(band.sum()):3d} tiles, "
                  f"{tiles[band].mean():6.1f} markers and {pins[band].mean():6.0f} signal pins a tile")

# count by the unit of the nearest cell that carries a unit's name, on a grid of 5 um bins
grid = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    match = re.match(r"(u_[a-z_]+?)(\d*)[./\[]", inst.getName().replace("\\", ""))
    if not match:
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    grid[(int(x / 5), int(y / 5))].append((x, y, match.group(1) + match.group(2)))
by_unit = collections.Counter()
for _, _, x, y in markers:
    best = None
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for cx, cy, name in grid.get((int(x / 5) + dx, int(y / 5) + dy), []):
                distance = (cx - x) ** 2 + (cy - y) ** 2
                if best is None or distance < best[0]:
                    best = (distance, name)
    by_unit[best[1] if best is not None else "none within 10 um"] += 1
print("markers by the unit of the nearest cell:")
for unit, count in by_unit.most_common(15):
    print(f"  {unit:24s} {count}")

# draw tiles as grey levels, macros outlined
width = int(die_width * args.scale) + 1
height = int(die_height * args.scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
peak = max(1, tiles.max())
for row in range(rows):
    for column in range(columns):
        level = int(255 * tiles[row, column] / peak)
        x0 = int(column * args.tile * args.scale)
        x1 = min(width, int((column + 1) * args.tile * args.scale))
        y1 = height - int(row * args.tile * args.scale)
        y0 = max(0, height - int((row + 1) * args.tile * args.scale))
        image[y0:y1, x0:x1] = (level, level // 3, 0)
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) / dbu * args.scale)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) / dbu * args.scale))
    y0 = max(0, height - 1 - int((box.yMax() - die.yMin()) / dbu * args.scale))
    y1 = min(height - 1, height - 1 - int((box.yMin() - die.yMin()) / dbu * args.scale))
    image[y0:y1 + 1, x0] = image[y0:y1 + 1, x1] = (0, 160, 255)
    image[y0, x0:x1 + 1] = image[y1, x0:x1 + 1] = (0, 160, 255)


write_png(args.picture, image)
print(f"marker_map: wrote {args.picture}, peak {peak} markers in a tile")
