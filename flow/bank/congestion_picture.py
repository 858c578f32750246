# Congestion map: grid cells over 60, 80 and 100% of their tracks, with the SRAMs
import os

import pya

styles = {"die": 0xffffff, "macro": 0x2f5f9f, "medium": 0xf2d16b, "high": 0xf08a3c, "over": 0xc0282d}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("milkfish_bank")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(styles)}
for line in open(os.environ["SHAPES"]):
    kind, *corners = line.split()
    top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "milkfish_bank"
for index, (kind, color) in enumerate(styles.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = 0x000000 if kind == "die" else color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 760, 560)
