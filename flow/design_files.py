#!/usr/bin/env python3
"""RTL file list for synthesis."""
import glob
import json
import os
import sys

key = sys.argv[1] if len(sys.argv) > 1 else "files"
if os.path.exists("design.json"):
    with open("design.json") as handle:
        design = json.load(handle)
    print(" ".join(design.get(key) or []))
elif key == "files":
    print(" ".join(sorted(glob.glob("rtl/*.sv"))))
