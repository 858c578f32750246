# Floorplan and scan targets of milkfish_bank, run by openroad -python

import argparse
import re
import sys

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = (1.0, 1.4)
MACRO = "fakeram_256x64"
MACRO_LIFT = (3.5, 4.5)
# the two lane pairs of a group: the gap between them
MACRO_GAP = (10.0, 14.0)
# the flow's 7 um, taken up to the next pin edge on the router's 0.57 um cells
CHANNEL = (7.0, 7.9)
GRID = 0.048
TOP_LAYER = 5
PIN_LAYERS = {"M3", "M5"}
SUPPLY_LAYER = "M5"
CONTROL_SPAN = 10.0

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


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--config", required=True)
arguments = parser.parse_args()

settings = read_config(arguments.config)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# settings of the flow
report(float(settings.get("CORE_UTILIZATION", 0)) == UTILIZATION, "setting utilization",
       "CORE_UTILIZATION " + settings.get("CORE_UTILIZATION", "unset"))
top = settings.get("MAX_ROUTING_LAYER", "unset")
bottom = settings.get("MIN_ROUTING_LAYER", "unset")
report(layer_level(top) <= TOP_LAYER and 1 <= layer_level(bottom) <= layer_level(top),
       "setting routing layers", bottom + " to " + top)
pin_layers = set(settings.get("PIN_LAYERS", "").split())
report(pin_layers and pin_layers <= PIN_LAYERS, "setting pin layers", " ".join(sorted(pin_layers)) or "unset")

# outline
width = die.dx() / um
height = die.dy() / um
aspect = round(max(width, height) / min(width, height), 6)
report(ASPECT[0] <= aspect <= ASPECT[1], "aspect", f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")

# SRAM row
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
report(len(macros) == 8, "macro count", f"{len(macros)} {MACRO}")
slots = {}
for position, inst in enumerate(sorted(macros, key=lambda inst: inst.getName())):
    lane = re.search(r"lane\D*(\d+)", inst.getName(), re.I)
    indices = re.findall(r"\d+", inst.getName())
    key = (int(lane.group(1)), int(indices[-1])) if lane else (position // 2, position % 2)
    slots[key] = inst

# Lanes 0 and 1 form the group at the south-west corner and lanes 2 and 3
# the one at the south-east. All pins of a group face the middle, so the
# west group is mirrored (MY) and the east one is not (R0). Each lane's two
# macros stand in one row, sub-bank 1 inner, with a channel between them.
SIDES = {0: "west", 1: "west", 2: "east", 3: "east"}
rows = {}
for (lane, sub), inst in sorted(slots.items()):
    box = inst.getBBox()
    want = "MY" if SIDES.get(lane) == "west" else "R0"
    report(inst.getOrient() == want, "orientation",
           f"lane {lane} sub-bank {sub} {inst.getName()} is {inst.getOrient()}, wants {want}")
    report(inst.getPlacementStatus() in ("FIRM", "LOCKED"), "macro fixed",
           f"{inst.getName()} {inst.getPlacementStatus()}")
    on_grid = box.xMin() % round(GRID * um) == 0 and box.yMin() % round(GRID * um) == 0
    report(on_grid, "macro grid", f"{inst.getName()} at {box.xMin() / um:.3f}, {box.yMin() / um:.3f}")
    inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
              and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
    report(inside, "macro inside core", inst.getName())

groups = {"west": [], "east": []}
for lane in range(4):
    if (lane, 0) not in slots or (lane, 1) not in slots:
        report(False, "lane pair", f"lane {lane} lacks a sub-bank")
        continue
    outer = slots[(lane, 0)].getBBox()
    inner = slots[(lane, 1)].getBBox()
    west = SIDES[lane] == "west"
    channel = (inner.xMin() - outer.xMax() if west else outer.xMin() - inner.xMax()) / um
    report(CHANNEL[0] <= channel <= CHANNEL[1] and outer.yMin() == inner.yMin(), "lane pair",
           f"lane {lane}: sub-bank 1 inner, one row, channel {channel:.3f} um")
    groups[SIDES[lane]].append((outer.yMin(), outer.yMax(), outer, inner))
for side, pairs in groups.items():
    pairs.sort(key=lambda pair: pair[0])
    ok = len(pairs) == 2
    lift = (pairs[0][0] - core.yMin()) / um if pairs else -1
    gap = (pairs[1][0] - pairs[0][1]) / um if ok else -1
    ok = ok and MACRO_LIFT[0] <= lift <= MACRO_LIFT[1] and MACRO_GAP[0] <= gap <= MACRO_GAP[1]
    if ok:
        edge = (min(pair[2].xMin() for pair in pairs) - core.xMin() if side == "west"
                else core.xMax() - max(pair[2].xMax() for pair in pairs))
        ok = 0 <= edge < CHANNEL[1] * um
    report(ok, "macro group", f"{side}: {len(pairs)} pairs, the lower {lift:.3f} um above the core's south edge, "
           f"gap {gap:.3f} um, at the core's {side} edge")
boxes = [inst.getBBox() for inst in macros]
overlaps = sum(1 for i, a in enumerate(boxes) for b in boxes[i + 1:]
               if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax())
report(overlaps == 0, "macro overlap", f"{overlaps} overlapping pairs")

# utilization at the start, from the synthesized netlist
masters = {}
for library in database.getLibs():
    for master in library.getMasters():
        masters[master.getName()] = master.getWidth() * master.getHeight() / um / um
cell_area = 0.0
synth = arguments.db.rsplit("/", 1)[0] + "/synth.v"
for line in open(synth):
    match = re.match(r"\s*(\S+)\s+\S+\s*\($", line)
    if match and match.group(1) in masters and match.group(1) != MACRO:
        cell_area += masters[match.group(1)]
# Utilization counts cells and macros against the core, as the specification
# and sign-off's placement figure do.
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / um / um
core_area = core.dx() * core.dy() / um / um
utilization = (cell_area + macro_area) / core_area
report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
       f"{cell_area:.1f} um2 of synthesized cells and {macro_area:.1f} um2 of macros in {core_area:.1f} um2 of core, "
       f"{100 * utilization:.1f}% ({100 * cell_area / (core_area - macro_area):.1f}% of the core beside the macros)")

# pins
# Each lane's data pins take a quarter of a span about the middle, lanes in
# order from the west.
span = float(settings.get("LANE_PIN_SPAN", 0)) * um
column = span / 4
first = die.xMin() + (die.dx() - span) / 2
lane_spans = {lane: (first + lane * column, first + (lane + 1) * column) for lane in range(4)}
off_edge = []
wrong_layer = []
off_column = []
off_control = []
for bterm in block.getBTerms():
    name = bterm.getName()
    supply = bterm.getSigType() in ("POWER", "GROUND")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if supply:
                if layer != SUPPLY_LAYER:
                    wrong_layer.append(name + " on " + layer)
                continue
            if layer not in PIN_LAYERS:
                wrong_layer.append(name + " on " + layer)
            if box.yMax() != die.yMax():
                off_edge.append(name)
            centre = (box.xMin() + box.xMax()) / 2
            data = re.match(r"(rd_data|wr_data|fill_data|wr_strb)\[(\d+)\]$", name)
            if data:
                lane = int(data.group(2)) // (8 if data.group(1) == "wr_strb" else 64)
                span = lane_spans.get(lane)
                if not span or not span[0] - um <= centre <= span[1] + um:
                    off_column.append(name)
            elif centre < die.xMax() - CONTROL_SPAN * um:
                off_control.append(name)
report(not off_edge, "pin side", f"{len(off_edge)} signal pins off the north edge {off_edge[:4]}")
report(not wrong_layer, "pin layer", f"{len(wrong_layer)} pins on other layers {wrong_layer[:4]}")
report(not off_column, "pin lanes", f"{len(off_column)} data pins outside their lane's column {off_column[:4]}")
report(not off_control, "pin control", f"{len(off_control)} control pins west of the east end {off_control[:4]}")

# supplies stay on M5 and below
high = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layer = via.getTopLayer()
            else:
                layer = box.getTechLayer()
            if layer_level(layer.getName()) > TOP_LAYER:
                high.add(net.getName() + " " + layer.getName())
report(not high, "supply layers", f"{len(high)} supply shapes above M5 {sorted(high)[:4]}")

# scan chains
chains = int(settings.get("SCAN_CHAINS", 0))
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
if chains == 0:
    print(f"NOT RUN scan: the flow stitches no chains yet (SCAN_CHAINS 0), {len(scan_flops)} scan flops")
else:
    # a chain may pass through port and repair buffers or inverters
    def reach(net, seen):
        scan_inputs = []
        ports = [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(inst)
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and inst.getName() not in seen:
                seen.add(inst.getName())
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet():
                        more_inputs, more_ports = reach(out.getNet(), seen)
                        scan_inputs += more_inputs
                        ports += more_ports
        return scan_inputs, ports

    ends = []
    for index in range(chains):
        start = block.findBTerm(f"scan_in[{index}]")
        net = start.getNet() if start else None
        members = set()
        length = 0
        reached = False
        while net is not None:
            scan_inputs, ports = reach(net, set())
            if len(scan_inputs) != 1 or scan_inputs[0].getName() in members:
                reached = not scan_inputs and f"scan_out[{index}]" in ports
                break
            flop = scan_inputs[0]
            members.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        ends.append((index, length, reached))
    stitched = sum(length for _, length, _ in ends)
    ok = len(ends) == chains and all(reached for _, _, reached in ends) and stitched == len(scan_flops)
    report(ok, "scan chains", f"{chains} chains of {[length for _, length, _ in ends]} flops, "
           f"{len(scan_flops)} scan flops in the design")

print(f"{len(failures)} failures" if failures else "all floorplan checks pass")
sys.exit(1 if failures else 0)
