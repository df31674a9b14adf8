# Layout picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DEF PNG")
definition, picture = sys.argv[1:]
print(f"layout_picture: reading {definition}")
if not os.path.exists(definition):
    sys.exit(f"layout_picture: FAIL, {definition} does not exist")

# Read the DEF over the kit's LEF
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef", "fakeregfile_64x64.lef"]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
source = db.Layout()
source.read(definition, options)
top = source.top_cell()

# Take each master's size from its LEF, because the reader leaves the masters empty
sizes = {}
for name in lefs[1:]:
    master = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = db.Box(0, 0, round(float(words[1]) / source.dbu), round(float(words[3]) / source.dbu))

# Draw each kind of object on a layer of its own, as plain boxes
layout = db.Layout()
layout.dbu = source.dbu
canvas = layout.create_cell(top.name)
kinds = ["die", "cells", "macros", "M5", "M8", "M9", "pins"]
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(kinds, 1)}

canvas.shapes(layers["die"]).insert(top.bbox())
counts = {"cells": 0, "macros": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if name not in sizes:
        sys.exit(f"layout_picture: FAIL, no LEF size for {name}")
    kind = "macros" if name.startswith("fake") else "cells"
    canvas.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))
    counts[kind] += 1
print(f"layout_picture: {counts['cells']} cells, {counts['macros']} macros")
if counts["cells"] == 0 or counts["macros"] == 0:
    sys.exit("layout_picture: FAIL, the DEF has no placed cells or macros")

# Copy the supply straps and the pin shapes from the top cell
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    name = info.name or ""
    if name in ("M5", "M8", "M9"):
        target = layers[name]
    elif name.endswith(".PIN"):
        target = layers["pins"]
    else:
        continue
    # Grow the pins by a micrometre, or they are narrower than a pixel
    grow = round(1.0 / source.dbu) if target == layers["pins"] else 0
    for shape in top.shapes(layer_index).each():
        if shape.is_box() or shape.is_path() or shape.is_polygon():
            canvas.shapes(target).insert(shape.polygon.sized(grow))

# Colour the layers, drawn in this order
style = {
    "die": (0x000000, 0xffffff, 0, 2),
    "cells": (0x8fb3d9, 0x8fb3d9, 0, 0),
    "macros": (0x1f3a5f, 0x4a6f99, 0, 1),
    "M5": (0xe8d9a0, 0xe8d9a0, 0, 0),
    "M8": (0x9c4a1a, 0x9c4a1a, 0, 0),
    "M9": (0x6b2d5c, 0x6b2d5c, 0, 0),
    "pins": (0xd62828, 0xd62828, 0, 0),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("no-stipple", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind in kinds:
    frame, fill, stipple, width = style[kind]
    properties = lay.LayerProperties()
    properties.source = f"{kinds.index(kind) + 1}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = stipple if kind != "die" else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Write the picture
view.zoom_fit()
view.save_image(picture, 1200, 760)
if not os.path.exists(picture):
    sys.exit(f"layout_picture: FAIL, {picture} was not written")
print(f"layout_picture: wrote {picture}, {os.path.getsize(picture) // 1024} KB")
