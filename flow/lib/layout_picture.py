# ============================================================================
# layout_picture.py: routed layout picture from a GDS
# ============================================================================

import sys

import klayout.lay as lay

gds, picture = sys.argv[1:3]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 640

# Routing layers only, as the kit's layer map numbers them. Cell internals
# and the supply straps above M7 would hide the signal routing.
LAYERS = [
    ("M2", 20, 0x3050c0), ("M3", 30, 0x40a040), ("M4", 40, 0xc0a030),
    ("M5", 50, 0xc05030), ("M6", 60, 0xa040c0), ("M7", 70, 0x40c0c0),
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in LAYERS:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, size, size)
