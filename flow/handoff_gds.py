#!/usr/bin/env python3
"""Fills the black boxes of the routed GDS with the LEF views of the SRAMs and the sensor.

These cells are abstracts (outline, pins with their labels, obstructions), not layouts: the kit ships
no SRAM layout and the sensor's layout is not this project's.
"""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
lefs = sys.argv[3:]

# ASAP7 layer numbers and the purposes of its layer properties
metals = {f"M{level}": number for level, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
purposes = {"PIN": 251, "LABEL": 2, "OBS": 4}
outline = (100, 0)

layout = db.Layout()
layout.read(source)
black_boxes = {cell.name: cell for cell in layout.each_cell()
               if cell.is_empty() and cell.name != layout.top_cell().name}

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = layout.dbu
config.produce_cell_outlines = True
config.produce_obstructions = True
config.produce_lef_pins = True
config.produce_lef_labels = True

filled = set()
for lef in lefs:
    abstracts = db.Layout()
    abstracts.read(lef, options)
    layers = {}
    for index in abstracts.layer_indexes():
        name = abstracts.get_info(index).name
        if name == "OUTLINE":
            layers[index] = [outline]
            continue
        metal, _, purpose = name.partition(".")
        if metal not in metals or purpose not in purposes:
            sys.exit(f"handoff_gds: {lef} has shapes on {name}, which has no GDS layer here")
        layers[index] = [(metals[metal], purposes[purpose])]
        # pin metal is drawn too, so a top-level extraction connects to it
        if purpose == "PIN":
            layers[index].append((metals[metal], 0))
    for cell in abstracts.each_cell():
        if cell.name not in black_boxes:
            continue
        box = black_boxes[cell.name]
        counts = {}
        for index, places in layers.items():
            for layer, datatype in places:
                shapes = box.shapes(layout.layer(layer, datatype))
                for shape in cell.shapes(index).each():
                    shapes.insert(shape.dtext if shape.is_text() else shape.dpolygon)
            counts[abstracts.get_info(index).name] = cell.shapes(index).size()
        filled.add(cell.name)
        print(f"handoff_gds: {cell.name} from {lef}: " +
              ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))

missing = sorted(set(black_boxes) - filled)
if missing:
    sys.exit(f"handoff_gds: no LEF abstract for {', '.join(missing)}")
layout.write(target)
print(f"handoff_gds: {len(filled)} macros filled with their abstracts in {target}")
