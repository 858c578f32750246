# Picture of the placed top, small enough to commit
import os

import pya

out = os.environ["OUT_DIR"]
styles = {"die": (0xffffff, 0x000000, 0), "strap": (0xe3c27a, 0xe3c27a, 0), "cell": (0x9aa7b8, 0x9aa7b8, 0),
          "macro": (0x2f5f9f, 0x1f3f6f, 0), "keepout": (0xf2d0d0, 0xc0282d, 0), "pin": (0xc0282d, 0xc0282d, 0)}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("milkfish_tla")
layers = {}
for index, kind in enumerate(styles):
    layers[kind] = layout.layer(index + 1, 0, kind)
for line in open(out + "/placed.shapes"):
    kind, *corners = line.split()
    x0, y0, x1, y1 = map(int, corners)
    if kind == "pin":
        # pins are drawn longer than they are, to be seen at this scale
        if x1 - x0 < y1 - y0:
            y0, y1 = (y0, y0 + 1500) if y0 < 1000 else (y1 - 1500, y1)
        else:
            x1 = x0 + 1500
    top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "milkfish_tla"
for kind, (fill, frame, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 800, 690)
