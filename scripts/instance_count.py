# Instance count by class

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
chip = db.getChip()
if chip is None:
    print(f"FAIL database {args.database} holds no design")
    sys.exit(1)
block = chip.getBlock()

# Classes by the names that the flow's steps give their cells, then by master. Every instance must
# fall in one class, so that a new kind of cell is seen rather than counted as logic.
CLASSES = [
    ("macros", lambda name, master: master.isBlock()),
    ("fill", lambda name, master: master.getName().startswith(("FILLER", "DECAP"))),
    ("taps", lambda name, master: master.getName().startswith("TAPCELL")),
    ("clock", lambda name, master: master.getName().startswith("ICG")
        or re.match(r"(clkbuf|clkload|delaybuf|sram_clock_buffer|eco_clock_buffer)", name)),
    ("hold", lambda name, master: name.startswith("hold")),
    ("scan", lambda name, master: name.startswith(("scan_out_gate", "scan_out_buffer"))),
    ("ports", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("repair", lambda name, master: re.match(r"(place|rebuffer|wire|split|clone|load|max_cap|max_length|gate_clone)\d*", name)
        and master.getName().startswith(("BUF", "INV", "HB"))),
    ("logic", lambda name, master: True),
]

counts = {name: 0 for name, _ in CLASSES}
sequential = 0
for inst in block.getInsts():
    master = inst.getMaster()
    for name, test in CLASSES:
        if test(inst.getName(), master):
            counts[name] += 1
            break
    if master.isSequential() and not master.getName().startswith("ICG") and not master.isBlock():
        sequential += 1

# Class each hold buffer by what its chain of hold buffers ends on: an SRAM input, a scan input
# only, or a functional input.
def hold_loads(net, seen):
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getName().startswith("hold"):
            if inst.getName() not in seen:
                seen.add(inst.getName())
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        loads += hold_loads(output.getNet(), seen)
        else:
            loads.append(iterm)
    return loads


hold_classes = {"SRAM inputs": 0, "functional inputs": 0, "scan inputs": 0, "no load": 0}
for inst in block.getInsts():
    if not inst.getName().startswith("hold"):
        continue
    loads = []
    for output in inst.getITerms():
        if output.isOutputSignal() and output.getNet() is not None:
            loads = hold_loads(output.getNet(), set())
    if any(load.getInst().getMaster().isBlock() for load in loads):
        hold_classes["SRAM inputs"] += 1
    elif any(load.getMTerm().getName() != "SI" for load in loads):
        hold_classes["functional inputs"] += 1
    elif loads:
        hold_classes["scan inputs"] += 1
    else:
        hold_classes["no load"] += 1

placed = sum(count for name, count in counts.items() if name != "fill")
print(f"instances of {args.database}, fill cells apart")
for name, _ in CLASSES:
    if name != "fill":
        print(f"  {name:8s} {counts[name]:7,d}")
print(f"  {'total':8s} {placed:7,d}")
print(f"fill cells {counts['fill']:,d}, flip-flops {sequential:,d} among the logic")
print("hold buffers by what they feed: " + ", ".join(f"{name} {count:,d}" for name, count in hold_classes.items()))
