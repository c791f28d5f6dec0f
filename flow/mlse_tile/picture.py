"""Placed mlse_tile picture, cells coloured by slice column."""

import sys

import klayout.db as kdb
import klayout.lay as klay

cells_file, image_file = sys.argv[1], sys.argv[2]

colours = {
    "state0": 0x1f77b4,
    "state1": 0xff7f0e,
    "shared": 0x8c8c8c,
    "state2": 0x2ca02c,
    "state3": 0xd62728,
    "dfe": 0x9467bd,
    "none": 0xd0d0d0,
    "die": 0x000000,
}

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("mlse_tile")
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, 1)}

with open(cells_file) as cells:
    for line in cells:
        group, *corners = line.split()
        box = kdb.DBox(*(float(value) for value in corners))
        top.shapes(layers[group]).insert(box)

view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, colour in colours.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 160, 1100)
