# Static drop map of a supply net, with the SRAMs and the net's M5 straps
import csv
import os
import re

import pya

supply = float(os.environ.get("SUPPLY", "0.7"))
net = os.path.basename(os.environ["VOLTAGE"]).split(".")[0]
definition = open(os.environ["DEF"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))

# drop classes in percent of the supply, the last one over the partition's share
classes = [(0.25, 0xd6e9c6), (0.5, 0x9cc98a), (0.75, 0xf2d16b), (1.0, 0xf08a3c), (None, 0xc0282d)]
styles = [("die", 0xffffff), ("SRAM", 0x2f5f9f)] + [(f"drop{index}", color) for index, (_, color) in enumerate(classes)] \
    + [("M5", 0x404040)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("milkfish_bank")
layers = {name: layout.layer(index + 1, 0, name) for index, (name, _) in enumerate(styles)}

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
top.shapes(layers["die"]).insert(pya.DBox(*[int(value) / units for value in die.groups()]))

# SRAM outlines from their places and the LEF's size
size = None
for path in os.environ["LEFS"].split():
    if "fakeram" in os.path.basename(path):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
components = definition.split("\nCOMPONENTS ", 1)[1].split("END COMPONENTS", 1)[0]
pattern = r"-\s+\S+\s+fakeram\S*\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for x, y, orient in re.findall(pattern, components):
    width, height = float(size.group(1)), float(size.group(2))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    top.shapes(layers["SRAM"]).insert(pya.DBox(x0, y0, x0 + width, y0 + height))

# each cell's supply pin as a short piece of its rail
worst = 0.0
for row in csv.DictReader(open(os.environ["VOLTAGE"])):
    x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
    drop = 100.0 * (supply - volts if net != "VSS" else volts) / supply
    worst = max(worst, drop)
    index = next(index for index, (limit, _) in enumerate(classes) if limit is None or drop < limit)
    top.shapes(layers[f"drop{index}"]).insert(pya.DBox(x - 0.3, y - 0.135, x + 0.3, y + 0.135))

# the net's M5 straps
specials = definition.split("\nSPECIALNETS ", 1)[1].split("END SPECIALNETS", 1)[0]
for block in specials.split("\n    - ")[1:]:
    if block.split()[0] != net:
        continue
    stripes = r"M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
    for width, x0, y0, x1, y1 in re.findall(stripes, block):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = int(width) / 2
        top.shapes(layers["M5"]).insert(pya.DBox((int(x0) - half) / units, int(y0) / units,
                                                 (int(x1) + half) / units, int(y1) / units))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "milkfish_bank"
for index, (name, color) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = 0x000000 if name == "die" else color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
# WINDOW (x0 y0 x1 y1 in um) shows a part of the die
if os.environ.get("WINDOW"):
    x0, y0, x1, y1 = map(float, os.environ["WINDOW"].split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    view.save_image(os.environ["PICTURE"], 760, int(760 * (y1 - y0) / (x1 - x0)))
else:
    view.zoom_fit()
    view.save_image(os.environ["PICTURE"], 760, 760)
print(f"drop picture: {net} worst {worst:.3f}% of {supply} V")
