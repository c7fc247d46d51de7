#!/usr/bin/env python3
"""Adds an M7 box on reserved track 300 of the block's M7 grid to a copy of a GDS."""
import re
import sys

import klayout.db as db

source, target, def_file = sys.argv[1:4]
header = ""
with open(def_file) as lines:
    for line in lines:
        header += line
        if line.startswith("COMPONENTS"):
            break
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
start, pitch = [int(value) for value in re.search(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER M7 ;", header).groups()]

layout = db.Layout()
layout.read(source)
x = (start + 300 * 3 * pitch) / units
box = db.DBox(x - 0.016, 20.0, x + 0.016, 30.0)
layout.top_cell().shapes(layout.layer(70, 0)).insert(box)
layout.write(target)
print(f"planted: an M7 box at x {x:.3f} um, y 20 to 30 um")
