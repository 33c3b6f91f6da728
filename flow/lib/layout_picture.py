# ============================================================================
# layout_picture.py: routed layout picture from a GDS
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

gds, properties, picture = sys.argv[1:4]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 640

# Cell internals below M2 and the supply layers above M7 would hide the
# signal routing, so only the routing layers and outlines are drawn.
SHOWN = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (100, 0), (235, 0)}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(properties)
for node in view.each_layer():
    node.visible = (node.source_layer, node.source_datatype) in SHOWN
view.max_hier()
view.zoom_fit()
view.save_image(picture, size, size)
