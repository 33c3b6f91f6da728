# ============================================================================
# picture.py: layout picture from instance outlines
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x404040, "partition": 0x6a8caf, "sram": 0x3c6e47, "logic": 0xc8a13c,
    "flop": 0xb04a3a, "buffer": 0x8a6fb0, "spare": 0x20c0c0, "tap": 0x909090, "pin": 0xffffff,
}

# Colours of the units, in the order in which the units file lists them
PALETTE = [
    0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6,
    0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8, 0x800000, 0xaaffc3,
    0x808000, 0xffd8b1,
]
FIXED = {"Spare cells": 0x20c0c0, "Taps": 0x505050, "Unattributed": 0xffffff}
MACRO_FILL = 0x202020
LABEL = 0xffffff

# Wrapper levels that a macro's label leaves out
WRAPPERS = {"u_macro", "u_sram", "u_front", "u_queue"}


def read_boxes(path):
    with open(path) as lines:
        for line in lines:
            words = line.split()
            yield words[0], [int(value) for value in words[1:5]], words[5].replace("\\", "") if words[5:] else ""


def show(layout, layers, picture, width, height, texts=False, area=None):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true" if texts else "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", f"#{LABEL:06x}")
    view.show_layout(layout, False)
    for source, fill, frame in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if area:
        view.zoom_box(area.to_dtype(layout.dbu))
    else:
        view.zoom_fit()
    view.save_image(picture, width, height)


# ----------------------------------------------------------------------------
# Picture by kind of cell
# ----------------------------------------------------------------------------

def by_kind(boxes, picture, size):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stage")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}
    for kind, (x0, y0, x1, y1), name in read_boxes(boxes):
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                     db.Point(x0, y1), db.Point(x0, y0)], 300))
        else:
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
    show(layout, [(f"{index}/0@1", COLOURS[kind], COLOURS[kind]) for index, kind in enumerate(COLOURS)],
         picture, size, size)


# ----------------------------------------------------------------------------
# Picture by unit, macros outlined and labelled, with a legend
# ----------------------------------------------------------------------------

def label_lines(name):
    levels = [level for level in name.split(".") if level not in WRAPPERS]
    return levels or [name]


def outline(shapes, box, width):
    corners = [db.Point(box.left, box.bottom), db.Point(box.right, box.bottom), db.Point(box.right, box.top),
               db.Point(box.left, box.top), db.Point(box.left, box.bottom)]
    shapes.insert(db.Path(corners, width))


def label(shapes, lines, box, limit):
    """Text centred in a box, along its longer side, as large as fits. A long
    single name is broken after the underscore nearest its middle when that
    lets it grow."""
    along, across = max(box.width(), box.height()), min(box.width(), box.height())

    def fit(lines):
        longest = max(len(line) for line in lines)
        return min(across * 0.8 / (1.5 * len(lines)), along * 0.9 / (0.75 * longest), limit)

    if len(lines) == 1 and "_" in lines[0][1:]:
        name = lines[0]
        cut = min((position for position, character in enumerate(name) if character == "_" and position > 0),
                  key=lambda position: abs(position - len(name) / 2))
        broken = [name[:cut + 1], name[cut + 1:]]
        if fit(broken) > fit(lines):
            lines = broken
    text = db.Text("\n".join(lines), db.Trans(1 if box.height() > box.width() else 0, False, box.center().x,
                                               box.center().y), int(fit(lines)), 2)
    text.halign = db.Text.HAlignCenter
    text.valign = db.Text.VAlignCenter
    shapes.insert(text)


def by_unit(boxes, units_file, picture, size):
    units = {}
    order = []
    with open(units_file) as lines:
        for line in lines:
            name, unit = line.rstrip("\n").split("\t")
            units[name] = unit
            if unit not in order:
                order.append(unit)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stage")
    cells = [layout.layer(1, index) for index in range(len(order))]
    macro_fill = layout.layer(2, 0)
    frame = layout.layer(3, 0)
    pins = layout.layer(4, 0)
    texts = layout.layer(5, 0)

    palette = iter(PALETTE * 2)
    colours = {unit: FIXED[unit] if unit in FIXED else next(palette) for unit in order}

    # Cells by unit, macros and partitions as labelled outlines
    die = None
    macros = []
    drawn = set()
    for kind, corners, name in read_boxes(boxes):
        box = db.Box(*corners)
        if kind == "die":
            die = box
            outline(top.shapes(frame), box, 300)
        elif kind in ("sram", "partition"):
            macros.append((name, box))
        elif kind == "pin":
            top.shapes(pins).insert(box)
        else:
            unit = units.get(name, "Unattributed")
            if unit not in order:
                order.append(unit)
                cells.append(layout.layer(1, len(cells)))
                colours[unit] = FIXED.get(unit, 0xffffff)
            top.shapes(cells[order.index(unit)]).insert(box)
            drawn.add(unit)
    for name, box in macros:
        top.shapes(macro_fill).insert(box)
        outline(top.shapes(frame), box, 200)
        label(top.shapes(texts), label_lines(name), box, die.height() / 30)

    # Legend to the east of the die, one row per unit drawn
    shown = [unit for unit in order if unit in drawn]
    row = die.height() / max(len(shown) + 2, 30)
    left = int(die.right + row)
    for position, unit in enumerate(shown):
        y = die.top - (position + 1) * row
        top.shapes(cells[order.index(unit)]).insert(db.Box(left, int(y), int(left + row * 0.8), int(y + row * 0.8)))
        text = db.Text(unit, db.Trans(0, False, int(left + row * 1.2), int(y + row * 0.4)), int(row * 0.6), 2)
        text.valign = db.Text.VAlignCenter
        top.shapes(texts).insert(text)
    legend = int(row * 2 + max(len(unit) for unit in shown) * row * 0.55)
    area = db.Box(die.left, die.bottom, die.right + legend, die.top).enlarged(int(row / 2))

    layers = [(f"1/{order.index(unit)}@1", colours[unit], colours[unit]) for unit in order]
    layers += [("2/0@1", MACRO_FILL, MACRO_FILL), ("3/0@1", LABEL, LABEL), ("4/0@1", LABEL, LABEL),
               ("5/0@1", LABEL, LABEL)]
    width = int(size * area.width() / area.height())
    show(layout, layers, picture, width, size, texts=True, area=area)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("picture")
    parser.add_argument("--units", help="instances and their units, tab-separated, for a picture by unit")
    parser.add_argument("--size", type=int, default=480)
    options = parser.parse_args()
    if options.units:
        by_unit(options.boxes, options.units, options.picture, options.size)
    else:
        by_kind(options.boxes, options.picture, options.size)


main()
