# ============================================================================
# picture.py: layout picture from instance outlines
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x404040, "partition": 0x6a8caf, "sram": 0x3c6e47, "logic": 0xc8a13c,
    "flop": 0xb04a3a, "buffer": 0x8a6fb0, "spare": 0x20c0c0, "tap": 0x909090, "pin": 0xffffff,
}

boxes, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("stage")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                     db.Point(x0, y1), db.Point(x0, y0)], 300))
        else:
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(kind)}/0@1"
    properties.fill_color = COLOURS[kind]
    properties.frame_color = COLOURS[kind]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 480, 480)
