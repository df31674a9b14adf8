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
    sys.exit(f"layout_picture: {definition} does not exist")

# Read the DEF over the kit's LEF
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef", "fakeregfile_64x64.lef"]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# Show the macros (M4), the mesh and the blockages only, since rails and cells cover the core at this scale
shown = ("M4", "M8", "M9", "PLACEMENT_BLK")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if not properties.source_name.startswith(shown):
        properties.visible = False
    layers.next()
view.set_config("text-visible", "false")

# Write the picture
view.zoom_fit()
view.save_image(picture, 1200, 760)
if not os.path.exists(picture):
    sys.exit(f"layout_picture: {picture} was not written")
print(f"layout_picture: wrote {picture}")
