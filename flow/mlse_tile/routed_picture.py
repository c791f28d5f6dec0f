"""Routed mlse_tile picture from the final GDS, signal layers M2 to M5."""

import sys

import klayout.db as kdb
import klayout.lay as klay

gds_file, image_file = sys.argv[1], sys.argv[2]

# GDS layers of the ASAP7 stream
colours = {
    (20, 0): 0x1f77b4,
    (30, 0): 0x2ca02c,
    (40, 0): 0xff7f0e,
    (50, 0): 0xd62728,
}

layout = kdb.Layout()
layout.read(gds_file)

view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for (layer, datatype), colour in colours.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 240, 1650)
