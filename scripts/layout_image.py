"""Small PNG of a placement from its instance boxes, drawn by kind."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Layers in order; an ECO's cells, drawn larger than they are, come late so as to lie on top
kinds = [
    ("gate", 0xD32F2F),
    ("macro", 0x6D4C41),
    ("flop", 0x2E7D32),
    ("logic", 0x90A4C8),
    ("tap", 0xC8C8C8),
    ("eco", 0xFF8F00),
    ("die", 0x000000),
]
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
layers = {name: picture.layer(number + 1, 0) for number, (name, _) in enumerate(kinds)}
with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "eco":
            # An ECO's cells are a few sites wide: drawn 2 um larger on each side to be seen.
            box = box.enlarged(2000, 2000)
        canvas.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, colour) in enumerate(kinds):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
