# Picture of a routed level: its macros and three routing layers, small
# enough to commit. The partition shows its SRAMs and M3 to M5 (the
# defaults); the top names its partitions and M5 to M7 in PICTURE_MACRO
# and PICTURE_LAYERS.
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
macro_prefix = os.environ.get("PICTURE_MACRO", "fakeram")
wanted = os.environ.get("PICTURE_LAYERS", "M3 M4 M5").split()
styles = [("SRAM", 0x2f5f9f)] + list(zip(wanted, [0x6fa86f, 0xd9a441, 0xc0282d]))
picture = pya.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top.name)
by_name = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    by_name[info.name or f"{info.layer}/{info.datatype}"] = index
numbers = {f"M{n}": ("19/0" if n == 1 else f"{n}0/0") for n in range(1, 10)}
# The SRAM cells read from LEF are empty, so their outline comes from the LEF's size.
sram = picture_top.shapes(picture.layer(1, 0))
size = None
for path in options.lefdef_config.lef_files:
    if macro_prefix in os.path.basename(path):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
# Each macro's outline is taken from its DEF place, since KLayout's DEF reader
# misplaces mirrored instances of a hardened block.
components = open(os.environ["DEF"]).read().split("\nCOMPONENTS ", 1)[1].split("END COMPONENTS", 1)[0]
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(os.environ["DEF"]).read(200000)).group(1))
pattern = r"-\s+\S+\s+(" + re.escape(macro_prefix) + r"\S*)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for master, x, y, orient in re.findall(pattern, components):
    if size:
        width, height = float(size.group(1)), float(size.group(2))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        sram.insert(pya.DBox(x0, y0, x0 + width, y0 + height).to_itype(layout.dbu))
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
# A hardened block's macros go on top as outlines, so that the wires over
# them show; the SRAMs stay filled under the partition's wires.
order = list(enumerate(styles, start=1))
if macro_prefix != "fakeram":
    order.reverse()
for number, (name, color) in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    if name == "SRAM" and macro_prefix != "fakeram":
        properties.dither_pattern = 1
        properties.width = 3
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ.get("PICTURE_WIDTH", "760")), int(os.environ.get("PICTURE_HEIGHT", "560")))
