#!/usr/bin/env python3
# Holds a placed milkfish_tla and the flow's settings to the top's floorplan targets.
# Run under OpenROAD: openroad -python -exit scripts/check_top_floorplan.py --db DB --config flow/top/top.mk

import argparse
import re
import sys

import odb

EDGE_MARGIN = 2.0
BAND_UTILIZATION = 0.35
CHANNEL = (8.0, 12.0)
KEEPOUT = 30.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
TOP_LAYER = 7
BANK = "milkfish_bank"
REGFILE = "fakeregfile_32x46"
BANK_PLACES = {
    "u_bank0": ("north", "west", "R0"),
    "u_bank1": ("north", "east", "MY"),
    "u_bank2": ("south", "west", "R0"),
    "u_bank3": ("south", "east", "MY"),
}
BAND_SHARE = 0.95

failures = []


def report(ok, name, detail):
    print(("PASS " if ok else "FAIL ") + name + ": " + detail)
    if not ok:
        failures.append(name)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--config", required=True)
arguments = parser.parse_args()

settings = read_config(arguments.config)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
um = block.getDbUnitsPerMicron()


def box_um(box):
    return (box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um)


die = box_um(block.getDieArea())
width = die[2] - die[0]
height = die[3] - die[1]

# settings of the flow
report(float(settings.get("TOP_BAND_UTILIZATION", 0)) == BAND_UTILIZATION, "setting band utilization",
       "TOP_BAND_UTILIZATION " + settings.get("TOP_BAND_UTILIZATION", "unset"))
channel_setting = float(settings.get("TOP_CHANNEL", 0))
report(CHANNEL[0] <= channel_setting <= CHANNEL[1], "setting channel", f"TOP_CHANNEL {channel_setting}")
report(float(settings.get("TOP_KEEPOUT", 0)) == KEEPOUT, "setting keep-out",
       "TOP_KEEPOUT " + settings.get("TOP_KEEPOUT", "unset"))
top = settings.get("TOP_MAX_ROUTING_LAYER", "unset")
bottom = settings.get("TOP_MIN_ROUTING_LAYER", "unset")
report(layer_level(top) == TOP_LAYER and 1 <= layer_level(bottom) <= layer_level(top),
       "setting routing layers", bottom + " to " + top)

# partition array
banks = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == BANK}
report(sorted(banks) == sorted(BANK_PLACES), "partitions", ", ".join(sorted(banks)) or "none")
if sorted(banks) != sorted(BANK_PLACES):
    print("check_top_floorplan: " + str(len(failures)) + " failed")
    sys.exit(1)
boxes = {name: box_um(inst.getBBox()) for name, inst in banks.items()}
for name, (row, column, orientation) in BANK_PLACES.items():
    inst = banks[name]
    report(inst.getOrient() == orientation and inst.getPlacementStatus() in ("FIRM", "LOCKED"), "orientation " + name,
           f"{inst.getOrient()} {inst.getPlacementStatus()}, expected {orientation}")
report(boxes["u_bank0"][1] > boxes["u_bank2"][3] and boxes["u_bank1"][1] > boxes["u_bank3"][3]
       and boxes["u_bank1"][0] > boxes["u_bank0"][2] and boxes["u_bank3"][0] > boxes["u_bank2"][2],
       "array", "banks 0 and 1 north, 2 and 3 south, 0 and 2 west")
report(abs(boxes["u_bank0"][0] - boxes["u_bank2"][0]) < 1e-3 and abs(boxes["u_bank1"][0] - boxes["u_bank3"][0]) < 1e-3,
       "lanes aligned", "south partitions directly below the north ones")
for label, gap in [("channel north row", boxes["u_bank1"][0] - boxes["u_bank0"][2]),
                   ("channel south row", boxes["u_bank3"][0] - boxes["u_bank2"][2]),
                   ("channel between rows", boxes["u_bank0"][1] - boxes["u_bank2"][3])]:
    report(CHANNEL[0] <= gap <= CHANNEL[1], label, f"{gap:.3f} um")

# logic band
# outline: the array with its channel across, and nothing beside it but the edge margins
array_width = boxes["u_bank1"][2] - boxes["u_bank0"][0]
south_strip = float(settings["TOP_SOUTH_STRIP"])
report(array_width <= width <= array_width + 2 * EDGE_MARGIN
       and boxes["u_bank2"][1] - die[1] <= south_strip + EDGE_MARGIN,
       "die", f"{width:.3f} x {height:.3f} um around an array {array_width:.3f} um wide, "
       f"{boxes['u_bank2'][1] - die[1]:.3f} um above the south edge")

band = (die[0], max(boxes["u_bank0"][3], boxes["u_bank1"][3]), die[2], die[3])
band_height = band[3] - band[1]
report(band_height >= KEEPOUT, "band", f"{band_height:.3f} um tall above the partitions")

# The channels hold no macro, so they stay plain
channels = [
    (boxes["u_bank0"][2], die[1], boxes["u_bank1"][0], band[1]),
    (die[0], boxes["u_bank2"][3], die[2], boxes["u_bank0"][1]),
]
regfiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == REGFILE]
in_channels = [inst.getName() for inst in block.getInsts()
               if inst.getMaster().isBlock() and inst.getMaster().getName() != BANK
               and any(overlaps(box_um(inst.getBBox()), channel) for channel in channels)]
report(not in_channels, "plain channels", ", ".join(in_channels) or "no macro in a channel")

# descriptor macros at the band's west end
west_end = die[0] + 0.25 * width
placed = [inst for inst in regfiles if covers(band, box_um(inst.getBBox())) and box_um(inst.getBBox())[2] <= west_end]
report(len(regfiles) == 3 and len(placed) == 3, "descriptor macros",
       f"{len(placed)} of {len(regfiles)} {REGFILE} in the band's west quarter")

# keep-out
keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
inside = [inst.getName() for inst in block.getInsts()
          if inst.isPlaced() and overlaps(box_um(inst.getBBox()), keepout)]
report(not inside, "keep-out cells", f"{len(inside)} instances" + (": " + ", ".join(inside[:5]) if inside else ""))
# The grid's M9 supply pins may cross it, since the keep-out ends at M5
pins_inside = []
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            signal = bterm.getSigType() not in ("POWER", "GROUND")
            if overlaps(box_um(box), keepout) and (signal or layer_level(box.getTechLayer().getName()) < 6):
                pins_inside.append(bterm.getName())
report(not pins_inside, "keep-out pins", f"{len(pins_inside)} signal pins or supply pins below M6")
blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer() and covers(box_um(obstruction.getBBox()), keepout)}
missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
report(not missing, "keep-out routing blockage", "M1 to M5 blocked" if not missing else "open on " + " ".join(missing))
hard = [blockage for blockage in block.getBlockages()
        if not blockage.isSoft() and covers(box_um(blockage.getBBox()), keepout)]
report(bool(hard), "keep-out placement blockage", f"{len(hard)} hard blockages over it")
supply_wires = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            name = layer.getName() if layer else ""
            if name in KEEPOUT_LAYERS and overlaps(box_um(box), keepout):
                supply_wires.append(name)
report(not supply_wires, "keep-out supply wires", f"{len(supply_wires)} below M6")

# pins by side and layer
def pin_side(box):
    x0, y0, x1, y1 = box
    if abs(y1 - die[3]) < 0.01:
        return "north"
    if abs(y0 - die[1]) < 0.01:
        return "south"
    if abs(x0 - die[0]) < 0.01:
        return "west"
    if abs(x1 - die[2]) < 0.01:
        return "east"
    return "inside"


rules = [
    (r"^s_axi_", "north", {"M5", "M7"}),
    (r"^m_axi_", "south", {"M7"}),
    (r"^(ring_|scan_|core_)", "west", {"M4", "M6"}),
]
misplaced = {}
unplaced = []
half_misplaced = []
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = bterm.getBPins()
    if not pins:
        unplaced.append(name)
        continue
    box = pins[0].getBoxes()[0]
    layer = box.getTechLayer().getName()
    place = box_um(box)
    for pattern, side, layers in rules:
        if re.match(pattern, name):
            if pin_side(place) != side or layer not in layers or layer_level(layer) > TOP_LAYER:
                misplaced.setdefault(side, []).append(f"{name} {pin_side(place)} {layer}")
            break
    data = re.match(r"^s_axi_(wdata|rdata)\[(\d+)\]$", name) or re.match(r"^s_axi_(wstrb)\[(\d+)\]$", name)
    if data:
        bit = int(data.group(2))
        high = bit >= (32 if data.group(1) == "wstrb" else 256)
        column = boxes["u_bank1"] if high else boxes["u_bank0"]
        centre = (place[0] + place[2]) / 2
        if not column[0] <= centre <= column[2]:
            half_misplaced.append(name)
    if re.match(r"^m_axi_", name):
        centre = (place[0] + place[2]) / 2
        if not boxes["u_bank2"][0] <= centre <= boxes["u_bank3"][2]:
            misplaced.setdefault("south", []).append(f"{name} outside banks 2 and 3")
report(not unplaced, "pins placed", f"{len(unplaced)} unplaced")
for pattern, side, layers in rules:
    wrong = misplaced.get(side, [])
    report(not wrong, "pin side " + side, f"{len(wrong)} off" + (": " + ", ".join(wrong[:3]) if wrong else ""))
report(not half_misplaced, "pin columns", f"{len(half_misplaced)} linear data pins outside their half's column")

# the top's own cells in the band, and the memory port's slices with their
# port buffers and clock tree in the strip under the partitions; fill is not
# counted, since it stands in every row
strip = (die[0], die[1], die[2], min(boxes["u_bank2"][1], boxes["u_bank3"][1]))
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock()
         and not inst.getMaster().getType().startswith(("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"))]
placed_cells = [inst for inst in cells if inst.isPlaced()]
in_band = 0
in_strip = 0
cell_area = 0.0
for inst in placed_cells:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    cell_area += (x1 - x0) * (y1 - y0)
    if band[1] <= (y0 + y1) / 2 <= band[3]:
        in_band += 1
    elif strip[1] <= (y0 + y1) / 2 <= strip[3]:
        in_strip += 1
if placed_cells:
    share = (in_band + in_strip) / len(placed_cells)
    report(share >= BAND_SHARE, "cells in band and strip",
           f"{in_band} in the band and {in_strip} in the strip of {len(placed_cells)} ({100 * share:.1f}%)")
    band_area = (band[2] - band[0]) * band_height - sum(
        (box_um(inst.getBBox())[2] - box_um(inst.getBBox())[0]) * (box_um(inst.getBBox())[3] - box_um(inst.getBBox())[1])
        for inst in regfiles) - KEEPOUT * KEEPOUT
    print(f"INFO band utilization {cell_area / band_area:.3f} ({cell_area:.1f} um2 of cells, {band_area:.1f} um2 free)")
else:
    report(False, "cells in band and strip", "no placed cells")

print("check_top_floorplan: " + ("all passed" if not failures else str(len(failures)) + " failed"))
sys.exit(1 if failures else 0)
