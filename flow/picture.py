import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
colors = {"die": 0x000000, "core": 0x808080, "channel": 0xe0b040, "macro": 0x505050,
          "tap": 0xa0a0a0, "cell": 0x3060c0, "flop": 0xd06020, "pin": 0xc00000}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pitangor_ocm")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors)}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))
drawing = boxes.rsplit(".", 1)[0] + ".oas"
layout.write(drawing)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(drawing, True)
view.clear_layers()
for number, (kind, color) in enumerate(colors.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind in ("die", "core") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
