# Routed layout picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: gds_picture.py GDS PNG")
stream, picture = sys.argv[1:]
print(f"gds_picture: reading {stream}")
if not os.path.exists(stream):
    sys.exit(f"gds_picture: FAIL, {stream} does not exist")

# Load the stream
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(stream, True)
view.max_hier()
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    sys.exit(f"gds_picture: FAIL, {stream} has no top cell")

# Colour the metals M4 to M7 by their kit layer numbers
# M2 and M3 fill every pixel at this scale, and the M8 and M9 straps cover the die.
colours = {40: "#2e8b57", 50: "#d9a02a", 60: "#8a3ad9", 70: "#d94a4a"}
view.clear_layers()
shown = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 0 and info.layer in colours:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/0@{index + 1}"
        properties.fill_color = int(colours[info.layer][1:], 16)
        properties.frame_color = int(colours[info.layer][1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
        shown += 1
if shown == 0:
    sys.exit(f"gds_picture: FAIL, no metal layer found in {stream}")

# Write the picture
view.zoom_fit()
view.save_image(picture, 1600, 1000)
print(f"gds_picture: wrote {picture} with {shown} metal layers")
