# GDS of the routed partition from its DEF, with the cells' own layout merged
import os
import re
import sys

import pya

definition = os.environ["DEF"]
output = os.environ["GDS"]
allow_empty = re.compile(os.environ["ALLOW_EMPTY"])

# The platform's technology gives the layer map. Its LEF paths are relative
# and would lose every via, so the flow's own LEF files replace them.
technology = pya.Technology()
technology.load(os.environ["TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()
design = top.name

# Cells from the LEF hold only pins and outlines. They are emptied and
# filled from the kit's GDS. Via cells stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
for cell in merged.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is placed nowhere")
        errors += 1

merged.write(output)
print(f"stream: {output} written, {errors} errors")
sys.exit(1 if errors else 0)
