# Router checker on one window of a routed database

import argparse
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="window in um")
parser.add_argument("--grid", choices=("router", "eco"), default="router",
                    help="the router's gcell grid, or the grid of four gcells that the ECO's check uses")
parser.add_argument("--report", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    print(f"FAIL database {args.database} holds no design")
    sys.exit(1)

# coarsen the grid as flow/eco_route.py does
if args.grid == "eco":
    grid = block.getGCellGrid()
    die = block.getDieArea()
    columns = grid.getGridX()
    step = 4 * (columns[1] - columns[0])
    grid.resetGrid()
    grid.addGridPatternX(die.xMin(), die.dx() // step, step)
    grid.addGridPatternY(die.yMin(), die.dy() // step, step)

# check the window
if os.path.exists(args.report):
    os.remove(args.report)
dbu = block.getDbUnitsPerMicron()
box = " ".join(str(int(round(value * dbu))) for value in args.box)
design.evalTclString("source flow/common.tcl")
design.evalTclString(f"drt::check_drc -box {{{box}}} -output_file {args.report}")
if not os.path.exists(args.report):
    print(f"FAIL the checker wrote no report for {args.box}")
    sys.exit(1)
markers = sum(1 for line in open(args.report) if line.startswith("violation type"))
print(f"drc_window: {markers} markers in x {args.box[0]:g} to {args.box[2]:g}, y {args.box[1]:g} to {args.box[3]:g} um, "
      f"{args.grid} grid, report {args.report}")
