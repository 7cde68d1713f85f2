# Draws a DEF or GDS of the node as a small PNG for the run records.
import os
import sys

import klayout.db as db
import klayout.lay as lay

source = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += ["fakeram_256x128.lef", "fakeram7_64x256.lef"]

# READ
options = db.LoadLayoutOptions()
if source.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, name) for name in lefs]
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# SHOW ONLY OUTLINES, MACROS AND UPPER METAL
shown = tuple(os.environ.get("PICTURE_LAYERS", "OUTLINE M4 M5 M6 M7 M8 M9 boundary prBoundary").split())
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    label = properties.name or str(properties.source)
    properties.visible = any(key in label for key in shown) or "235" in label or "108" in label
    view.set_layer_properties(layers, properties)
    layers.next()

outline = view.active_cellview().cell.dbbox()
height = int(width * outline.height() / max(outline.width(), 1e-9))
view.save_image(picture, width, height)
print("PICTURE %s %dx%d" % (picture, width, height))
