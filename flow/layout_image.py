import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("reference store", ["u_reference_store"], 0x4363d8),
    ("difference array", ["u_difference_array"], 0xe6194b),
    ("cost and decision", ["u_cost_decision"], 0xf58231),
    ("search control", ["u_search_control"], 0xd4b000),
    ("candidate unit", ["u_candidate_unit"], 0x3cb44b),
    ("vector store", ["u_vector_store"], 0x911eb4),
    ("reconstruction writer", ["u_recon_writer"], 0x2fb8d8),
    ("source FIFO", ["u_source_fifo"], 0xf032e6),
    ("command queue", ["u_command_queue"], 0x8fbf1a),
    ("result queue", ["u_result_queue"], 0x469990),
    ("register file", ["u_register_file", "u_register_reset_sync", "u_core_reset_sync"], 0x9a6324),
    ("sensor control", ["u_sensor_control", "u_sensor", "u_sensor_reset_sync"], 0x000075),
    ("spare cells", ["spare"], 0x000000),
]
OTHER = ("buffers and clock tree", 0xbdbdbd)
MACRO_FILL = 0xe8e8e8
SENSOR_FILL = 0x303030
INK = 0x202020
PAPER = 0xffffff

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1400)
arguments = parser.parse_args()


def lef_sizes(paths):
    found = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[:2] == ["END", name]:
                name = None
            elif name and len(words) >= 4 and words[0] == "SIZE":
                found[name] = (float(words[1]), float(words[3]))
    return found


lef_folder = os.path.join(os.environ["PLATFORM"], "lef")
lefs = [os.path.join(lef_folder, name) for name in sorted(os.listdir(lef_folder))
        if name.endswith(".lef") and "tech" not in name]
lefs.append(os.environ["SENSOR_LEF"])
masters = lef_sizes(lefs)

# read the DEF
component_pattern = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
placed_pattern = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
scale = 1000.0
die = None
cells = []
macros = []
pins = []
section = None
special = False
with open(arguments.definition) as definition:
    for line in definition:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith(("COMPONENTS", "PINS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
            if line.startswith("END PINS"):
                break
        elif section == "COMPONENTS":
            match = component_pattern.match(line)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in masters:
                continue
            width, height = masters[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = float(x) / scale, float(y) / scale
            box = db.DBox(left, bottom, left + width, bottom + height)
            name = name.replace("\\", "")
            if master.startswith(("fakeram", "thermal_droop_sensor")):
                macros.append((name, master, box))
            else:
                cells.append((name.split(".")[0], box))
        elif section == "PINS":
            if line.lstrip().startswith("- "):
                special = "+ SPECIAL" in line
            match = placed_pattern.search(line)
            if match and not special:
                pins.append(db.DPoint(float(match.group(1)) / scale, float(match.group(2)) / scale))

# shapes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ibc_search")
drawing = []


def layer(fill, frame, pattern=0, line_width=1):
    index = layout.layer(len(drawing) + 1, 0)
    drawing.append((len(drawing) + 1, fill, frame, pattern, line_width))
    return index


def text(target, string, height, centre=None, left=None):
    generator = db.TextGenerator.default_generator()
    lines = string.split("\n")
    shapes = db.Region()
    line_pitch = height * 1.45
    for number, words in enumerate(lines):
        glyphs = generator.text(words, layout.dbu, height / (generator.height() * generator.dbu()), False, 0.02)
        box = glyphs.bbox()
        shift_y = int(round((len(lines) - 1 - number) * line_pitch / layout.dbu))
        shift_x = -box.width() // 2 if centre else 0
        shapes += glyphs.moved(shift_x, shift_y)
    box = shapes.bbox()
    if centre:
        shapes.move(int(round(centre.x / layout.dbu)) - box.center().x, int(round(centre.y / layout.dbu)) - box.center().y)
    else:
        shapes.move(int(round(left.x / layout.dbu)) - box.left, int(round(left.y / layout.dbu)) - box.center().y)
    top.shapes(target).insert(shapes)


# buffers go under the units, since many of them sit between a unit's own cells
other_layer = layer(OTHER[1], OTHER[1])
unit_layers = {}
legend = []
for label, instances, colour in UNITS:
    index = layer(colour, colour)
    legend.append((label, index))
    for instance in instances:
        unit_layers[instance] = index
legend.append((OTHER[0], other_layer))
for unit, box in cells:
    unit = "spare" if unit.startswith("spare_") else unit
    top.shapes(unit_layers.get(unit, other_layer)).insert(box)

outline_layer = layer(PAPER, INK, 1, 2)
top.shapes(outline_layer).insert(die)

pin_layer = layer(INK, INK)
for point in pins:
    if point.x < die.left + 1.0 or point.x > die.right - 1.0:
        tick = db.DBox(0, -0.15, 1.8, 0.15) if point.x < die.center().x else db.DBox(-1.8, -0.15, 0, 0.15)
    else:
        tick = db.DBox(-0.15, 0, 0.15, 1.8) if point.y < die.center().y else db.DBox(-0.15, -1.8, 0.15, 0)
    top.shapes(pin_layer).insert(tick.moved(point.x, point.y))

macro_layer = layer(MACRO_FILL, INK, 0, 2)
sensor_layer = layer(SENSOR_FILL, INK, 0, 2)
halo_layer = layer(PAPER, INK, 1, 1)
label_layer = layer(INK, INK)
white_label_layer = layer(PAPER, PAPER)
for name, master, box in macros:
    leaf = re.search(r"u_(ref_bank|vec_ctu|vec_above|src_fifo|sensor)(?:\[(\d+)\])?", name)
    kind, number = leaf.group(1), leaf.group(2)
    if kind == "sensor":
        top.shapes(halo_layer).insert(box.enlarged(3.0, 3.0))
        top.shapes(sensor_layer).insert(box)
        text(white_label_layer, "sensor", 2.7, centre=box.center())
        continue
    top.shapes(macro_layer).insert(box)
    label = {"ref_bank": f"bank\n{number}", "vec_ctu": f"vector\nCTU {number}", "vec_above": "vector\nabove",
             "src_fifo": f"source\nFIFO {number}"}[kind]
    text(label_layer, label, 3.4 if kind != "ref_bank" else 4.0, centre=box.center())

# legend below the die
columns = 4
rows = -(-len(legend) // columns)
entry_height = 6.0
column_width = die.width() / columns
swatch = 3.6
legend_top = die.bottom - 5.0
for position, (label, index) in enumerate(legend):
    column, row = position // rows, position % rows
    x = die.left + column * column_width
    y = legend_top - row * entry_height
    top.shapes(index).insert(db.DBox(x, y - swatch, x + swatch * 1.6, y))
    text(label_layer, label, 3.3, left=db.DPoint(x + swatch * 1.6 + 2.0, y - swatch / 2))
legend_bottom = legend_top - rows * entry_height

# render
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, pattern, line_width in drawing:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", f"#{PAPER:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
frame = db.DBox(die.left - 2.0, legend_bottom - 2.0, die.right + 2.0, die.top + 2.0)
height = int(round(arguments.width * frame.height() / frame.width()))
view.save_image_with_options(arguments.picture, arguments.width, height, 0, 2, 0, frame, False)
