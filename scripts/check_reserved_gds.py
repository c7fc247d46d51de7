#!/usr/bin/env python3
"""Counts the M7 shapes of a GDS that overlap the reserved tracks of the block's M7 grid."""
import re
import sys

import klayout.db as db

gds, def_file = sys.argv[1:3]
track_step = 3
m7_layer = 70
wire_width = 0.032

# the M7 grid and the die, from the header of the DEF
header = ""
with open(def_file) as source:
    for line in source:
        header += line
        if line.startswith("COMPONENTS"):
            break
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
start, count, pitch = [int(value) for value in re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", header).groups()]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
scale = 1.0 / units / layout.dbu

# every datatype of M7: drawing, pins and labels' boxes
metal = db.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == m7_layer:
        metal.insert(db.Region(top.begin_shapes_rec(index)))
metal.merge()

tracks = db.Region()
half = wire_width / 2 / layout.dbu
reserved = range(0, count, track_step)
for track in reserved:
    x = (start + track * pitch) * scale
    tracks.insert(db.Box(round(x - half), round(die[1] * scale), round(x + half), round(die[3] * scale)))

on_tracks = metal & tracks
crossed = sum(1 for box in tracks.each() if not (db.Region(box) & metal).is_empty()) if not on_tracks.is_empty() else 0
if metal.is_empty() or top.dbbox().width() * units < die[2] - die[0] - 1:
    print(f"FAIL  reserved_tracks_gds    no M7 shapes or a top cell smaller than the die in {gds}")
    sys.exit(1)
passed = on_tracks.is_empty()
print(f"{'PASS' if passed else 'FAIL'}  reserved_tracks_gds    {len(reserved)} reserved M7 tracks, "
      f"{on_tracks.count()} M7 shapes on {crossed} of them, {metal.count()} M7 shapes in all")
sys.exit(0 if passed else 1)
