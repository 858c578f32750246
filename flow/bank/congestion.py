# Route guide demand over track capacity in each 0.57 um cell of the grid, as boxes for the picture
import collections
import os

import odb

GRID = 0.57
TRACKS = {"M2": 0.57 / 0.039, "M3": 0.57 / 0.036, "M4": 0.57 / 0.048, "M5": 0.57 / 0.048}
HORIZONTAL = {"M2", "M4"}
OVER_MACROS = {"M5"}

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CONGESTION_DB"])
block = database.getChip().getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def over_macro(x, y):
    return any(box.xMin() / um <= x <= box.xMax() / um and box.yMin() / um <= y <= box.yMax() / um for box in macros)


# A guide that spans cells along its layer's direction is a wire through each
# of them. Guides of one cell are pin and via access and are not counted.
# A net counts once in each cell and layer, however many of its guides overlap there.
used = set()
net = None
for line in open(os.environ["GUIDES"]):
    fields = line.split()
    if len(fields) == 1 and fields[0] not in "()":
        net = fields[0]
        continue
    if len(fields) != 5 or fields[4] not in TRACKS:
        continue
    x0, y0, x1, y1 = (int(value) / um for value in fields[:4])
    layer = fields[4]
    columns = range(int(x0 / GRID + 0.01), max(int(x0 / GRID + 0.01) + 1, int(x1 / GRID + 0.01)))
    rows = range(int(y0 / GRID + 0.01), max(int(y0 / GRID + 0.01) + 1, int(y1 / GRID + 0.01)))
    along = columns if layer in HORIZONTAL else rows
    across = rows if layer in HORIZONTAL else columns
    if len(along) < 2 or len(across) > 1:
        continue
    for column in columns:
        for row in rows:
            used.add((net, layer, column, row))
demand = collections.Counter((layer, column, row) for net, layer, column, row in used)

worst = {}
for (layer, column, row), count in demand.items():
    x = (column + 0.5) * GRID
    y = (row + 0.5) * GRID
    capacity = TRACKS[layer] if layer in OVER_MACROS or not over_macro(x, y) else 0.0
    ratio = count / capacity if capacity else 2.0
    worst[(column, row)] = max(worst.get((column, row), 0.0), ratio)

with open(os.environ["SHAPES"], "w") as shapes:
    shapes.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for box in macros:
        shapes.write(f"macro {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for (column, row), ratio in worst.items():
        level = "over" if ratio > 1.0 else "high" if ratio > 0.8 else "medium" if ratio > 0.6 else None
        if level:
            x = int(column * GRID * um)
            y = int(row * GRID * um)
            shapes.write(f"{level} {x} {y} {x + int(GRID * um)} {y + int(GRID * um)}\n")
over = sum(1 for ratio in worst.values() if ratio > 1.0)
print(f"congestion: {over} grid cells over capacity, {sum(1 for r in worst.values() if 0.8 < r <= 1.0)} above 80%")
