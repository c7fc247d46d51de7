"""Draws the routing layers M1 to M7 of a GDS, one colour each."""
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture = sys.argv[1], sys.argv[2]
# the M5 and M6 power straps stand every 2.7 um, so those layers are stippled to let the cells' wiring
# show through
layers = [(19, 0x9e9e9e, 0), (20, 0x4363d8, 0), (30, 0xe6194b, 0), (40, 0x3cb44b, 0), (50, 0xf58231, 9),
          (60, 0x911eb4, 9), (70, 0x42d4f4, 0)]

view = lay.LayoutView()
view.load_layout(layout_file, False)
view.clear_layers()
for number, colour, pattern in layers:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
top = view.cellview(0).layout().top_cell().dbbox()
width = 1400
view.save_image(picture, width, int(width * top.height() / top.width()))
