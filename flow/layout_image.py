"""Draws the routing layers M1 to M7 of a GDS, one colour each."""
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture = sys.argv[1], sys.argv[2]
layers = [(19, 0x9e9e9e), (20, 0x4363d8), (30, 0xe6194b), (40, 0x3cb44b), (50, 0xf58231), (60, 0x911eb4),
          (70, 0x42d4f4)]

view = lay.LayoutView()
view.load_layout(layout_file, False)
view.clear_layers()
for number, colour in layers:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
top = view.cellview(0).layout().top_cell().dbbox()
width = 1000
view.save_image(picture, width, int(width * top.height() / top.width()))
