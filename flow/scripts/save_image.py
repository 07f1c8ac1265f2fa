# ============================================================================
# save_image.py
# Layout picture of a placed level, by KLayout
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1], sys.argv[2]

# Die, straps, cells, macros and pins, drawn in that order
styles = {
    "die":   (0, "#ffffff", "#202020", 1),
    "strap": (1, "#e8d8b0", "#e8d8b0", 0),
    "cell":  (2, "#9a9a9a", "#9a9a9a", 0),
    "tap":   (3, "#d0d0d0", "#d0d0d0", 0),
    "macro": (4, "#4a78b8", "#203c68", 0),
    "pin":   (5, "#d02020", "#d02020", 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
layers = {kind: layout.layer(index, 0) for kind, (index, _, _, _) in styles.items()}

with open(shapes_file) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    for kind, (index, fill, frame, dither) in styles.items():
        if properties.source_layer == index:
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = dither
            properties.transparent = kind == "die"
    view.set_layer_properties(layer, properties)
    layer.next()

box = top.dbbox()
width = 400 if box.height() > box.width() else 600
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png_file, width, height)
