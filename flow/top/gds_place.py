# Places the hardened partitions in the top's GDS where the DEF has them.
# KLayout's DEF reader put each mirrored partition (FN) at its DEF location
# without adding the partition's width, so that it lay over its western
# neighbour (run top_route_3); the mirrored SRAMs inside the partition were
# placed right. Every instance of BLOCK must end with its lower left corner
# at its DEF location, or the script fails.
import os
import re
import sys

import pya

gds = os.environ["GDS"]
definition = os.environ["DEF"]
block = os.environ["BLOCK"]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# DEF locations of the block's instances, in database units of the DEF
text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
wanted = {}
for name, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+" + re.escape(block) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        text, re.M):
    wanted[(round(int(x) / units / dbu), round(int(y) / units / dbu))] = (name, orient)
if not wanted:
    print(f"gds_place: no {block} in {definition}")
    sys.exit(1)

cell = layout.cell(block)
if cell is None or cell.bbox().empty():
    print(f"gds_place: {block} has no layout in {gds}")
    sys.exit(1)
width = cell.bbox().width()

found = {}
for inst in list(top.each_inst()):
    if inst.cell_index != cell.cell_index():
        continue
    box = inst.bbox()
    corner = (box.left, box.bottom)
    if corner not in wanted and inst.trans.is_mirror():
        inst.transform(pya.Trans(pya.Vector(width, 0)))
        box = inst.bbox()
        corner = (box.left, box.bottom)
        if corner in wanted:
            print(f"gds_place: {wanted[corner][0]} ({wanted[corner][1]}) moved by {width * dbu:.3f} um")
    if corner not in wanted:
        print(f"gds_place: an instance of {block} at {box} is at no DEF location")
        sys.exit(1)
    found[corner] = found.get(corner, 0) + 1

missing = [wanted[corner][0] for corner in wanted if found.get(corner) != 1]
if missing:
    print(f"gds_place: not placed once as in the DEF: {' '.join(missing)}")
    sys.exit(1)
layout.write(gds)
print(f"gds_place: {len(found)} instances of {block} at their DEF locations")
