# Broken copies of the hand-off views

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
target.mkdir(parents=True)
for path in sorted(source.glob("ppmd_*.lib")):
    shutil.copy(path, target)
lef = (source / "ppmd.lef").read_text()
width = float(re.search(r"SIZE ([0-9.]+) BY", lef)[1])

# move lane0_data[0] to the east edge
pin = re.search(r"  PIN lane0_data\[0\]\n.*?  END lane0_data\[0\]\n", lef, re.S)[0]
x1, y1, x2, y2 = (float(word) for word in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", pin).groups())
moved = re.sub(r"RECT\s+\S+ \S+ \S+ \S+", f"RECT  {width - (x2 - x1):.3f} {y1} {width:.3f} {y2}", pin)
lef = lef.replace(pin, moved)
print("moved lane0_data[0] to the east edge")

# take the M8 straps out of VDD
vdd = re.search(r"  PIN VDD\n.*?  END VDD\n", lef, re.S)[0]
lef = lef.replace(vdd, re.sub(r"    PORT\n      LAYER M8 ;\n.*?    END\n", "", vdd, count=1, flags=re.S))
print("took the M8 straps out of VDD")

# open M3
lef = re.sub(r"    LAYER M3 ;\n\s*RECT[^\n]*\n", "", lef)
print("removed the M3 obstruction")
(target / "ppmd.lef").write_text(lef)

# time lane1_data[5] to core_clk and drop the insertion delay of hk_clk
model = target / "ppmd_func_ss.lib"
text = model.read_text()
pin = re.search(r'    pin\("lane1_data\[5\]"\) \{\n.*?\n    \}\n', text, re.S)[0]
text = text.replace(pin, pin.replace('related_pin : "lane1_clk"', 'related_pin : "core_clk"'))
clock = re.search(r'    pin\("hk_clk"\) \{\n.*?\n    \}\n', text, re.S)[0]
text = text.replace(clock, clock.replace("max_clock_tree_path", "min_clock_tree_path"))
model.write_text(text)
print("timed lane1_data[5] to core_clk and dropped the late insertion delay of hk_clk in", model)
