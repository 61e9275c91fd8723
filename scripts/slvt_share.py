"""SLVT share of the standard cells"""

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="share of standard cells that are SLVT")
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=35.0, help="highest share in percent")
arguments = parser.parse_args()

# read the database
if not os.path.isfile(arguments.database):
    print(f"FAIL {arguments.database} does not exist")
    sys.exit(1)
database = odb.dbDatabase.create()
try:
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
except Exception as error:
    print(f"FAIL cannot read {arguments.database}: {error}")
    sys.exit(1)
print(f"counting cells of {arguments.database}")

# Taps, fill and decap have no signal pin and are left out, as are the macros.
flavors = {"R": 0, "L": 0, "SL": 0}
physical = 0
macros = 0
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms()):
        physical += 1
        continue
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
    if match is None:
        unknown.append(master.getName())
        continue
    flavors[match.group(1)] += 1

# share
cells = sum(flavors.values())
print(f"{cells} standard cells: {flavors['L']} LVT, {flavors['R']} RVT, {flavors['SL']} SLVT; "
      f"{physical} physical-only cells and {macros} macros left out")
if unknown:
    print(f"FAIL {len(unknown)} cells have no ASAP7 flavor suffix: {' '.join(sorted(set(unknown))[:5])}")
    sys.exit(1)
if cells == 0:
    print("FAIL no standard cells found")
    sys.exit(1)
share = 100.0 * flavors["SL"] / cells
if share > arguments.limit:
    print(f"FAIL SLVT share {share:.1f}% is above {arguments.limit:g}%")
    sys.exit(1)
print(f"pass SLVT share {share:.1f}%, limit {arguments.limit:g}%")
