# Picture of the routed partition: the SRAMs and M3 to M5, small enough to commit
import os
import re

import pya

technology = pya.Technology()
technology.load(os.environ["TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# The SRAM outlines and the wanted layers are copied flat into a layout of
# their own.
styles = [("SRAM", 0x2f5f9f), ("M3", 0x6fa86f), ("M4", 0xd9a441), ("M5", 0xc0282d)]
picture = pya.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top.name)
by_name = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    by_name[info.name or f"{info.layer}/{info.datatype}"] = index
numbers = {"M3": "30/0", "M4": "40/0", "M5": "50/0"}
# The SRAM cells read from LEF are empty, so their outline comes from the LEF's size.
sram = picture_top.shapes(picture.layer(1, 0))
size = None
for path in options.lefdef_config.lef_files:
    if "fakeram" in path:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
for instance in top.each_inst():
    if size and layout.cell(instance.cell_index).name.startswith("fakeram"):
        outline = pya.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(layout.dbu)
        sram.insert(outline.transformed(instance.cplx_trans))
for number, (name, color) in enumerate(styles, start=1):
    target = picture.layer(number, 0)
    source = by_name.get(name) if name in by_name else by_name.get(numbers.get(name, ""))
    if name == "SRAM" or source is None:
        continue
    shapes = picture_top.shapes(target)
    iterator = top.begin_shapes_rec(source)
    while not iterator.at_end():
        if not iterator.shape().is_text():
            shapes.insert(iterator.shape().polygon.transformed(iterator.trans()))
        iterator.next()

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = top.name
for number, (name, color) in enumerate(styles, start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 760, 560)
