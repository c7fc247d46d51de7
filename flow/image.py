"""Draws a placed DEF with its macros, and its cells coloured by unit."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = ["u_reference_store", "u_difference_array", "u_cost_decision", "u_candidate_unit", "u_vector_store",
         "u_search_control", "u_recon_writer", "u_source_fifo", "u_command_queue", "u_result_queue",
         "u_register_file", "u_sensor_control"]
COLOURS = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6, 0xbcf60c,
           0xfabebe, 0x008080, 0x9a6324]


def sizes(paths):
    found = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                found[name] = (float(words[1]), float(words[3]))
    return found


definition, picture = sys.argv[1], sys.argv[2]
lef_folder = os.path.join(os.environ["PLATFORM"], "lef")
lefs = [os.path.join(lef_folder, name) for name in os.listdir(lef_folder) if name.startswith(("asap7sc7p5t_28", "fakeram"))]
lefs.append(os.environ["SENSOR_LEF"])
masters = sizes(lefs)

text = open(definition).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units_per_micron for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.findall(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
outline = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
other_layer = layout.layer(102, 0)
unit_layers = [layout.layer(110 + index, 0) for index in range(len(UNITS))]
top.shapes(outline).insert(db.DBox(*die))
for name, master, x, y, orientation in components:
    if master not in masters or master.startswith("TAPCELL"):
        continue
    width, height = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units_per_micron, float(y) / units_per_micron,
                  float(x) / units_per_micron + width, float(y) / units_per_micron + height)
    if master.startswith(("fakeram", "thermal")):
        top.shapes(macro_layer).insert(box)
        continue
    unit = name.replace("\\", "").split(".")[0]
    layer = unit_layers[UNITS.index(unit)] if unit in UNITS else other_layer
    top.shapes(layer).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def show(layer_index, colour, fill=True):
    properties = lay.LayerProperties()
    properties.source = f"{layer_index}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)


show(100, 0x000000, False)
show(101, 0x808080)
show(102, 0xc0c0c0)
for index, colour in enumerate(COLOURS):
    show(110 + index, colour)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 1000)
