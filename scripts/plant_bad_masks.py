#!/usr/bin/env python3
"""Moves one placed standard cell of a copy of a GDS by one site, so that its base layers differ."""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("INVx1_ASAP7"):
        instance.transform(db.DTrans(0.054, 0.0))
        break
else:
    sys.exit(f"plant_bad_masks: no INVx1 in {source}")
layout.write(target)
print(f"planted: one {name} moved by 0.054 um")
