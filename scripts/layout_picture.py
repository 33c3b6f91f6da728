#!/usr/bin/env python3
# ============================================================================
# layout_picture.py: small picture of a routed GDS
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit's GDS map (layer, datatype), lowest first
LAYERS = {
    "M2": ((20, 0), 0x3070c0), "M3": ((30, 0), 0x40a060), "M4": ((40, 0), 0xc09030),
    "M5": ((50, 0), 0xc05040), "M6": ((60, 0), 0x9060c0), "M7": ((70, 0), 0x30b0b0),
    "M8": ((80, 0), 0x808080), "M9": ((90, 0), 0xa0a0a0),
}

gds, picture = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# The top's M8 and M9 grid covers the die, so its picture can stop at M7
highest = sys.argv[4] if len(sys.argv) > 4 else "M9"
LAYERS = {name: layer for name, layer in LAYERS.items() if int(name[1:]) <= int(highest[1:])}

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, ((layer, datatype), colour) in LAYERS.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, size, size)
