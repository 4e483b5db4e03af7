"""How full the rows are: logic cell area over each square of a placed database, fullest squares first.

Run as: openroad -no_init -python -exit scripts/cell_density.py DATABASE [SQUARE_UM] [COUNT]

Fill, decap and tap cells and hardened blocks are left out, so that the figure is the logic's own share
of each square. It is a report, not a check; it fails when the database has no logic cell.
"""

import collections
import sys

from openroad import Design, Tech

LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP")
LEFT_OUT_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

database = sys.argv[1]
side = float(sys.argv[2]) if len(sys.argv) > 2 else 6.0
count = int(sys.argv[3]) if len(sys.argv) > 3 else 15

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

area = collections.Counter()
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in LEFT_OUT or master.getName().startswith(LEFT_OUT_PREFIXES):
        continue
    box = inst.getBBox()
    cells += 1
    x = box.xMin() / dbu
    y = box.yMin() / dbu
    area[(int(x // side), int(y // side))] += (box.getDX() / dbu) * (box.getDY() / dbu)

if not cells:
    sys.exit(f"cell_density: no logic cell in {database}")
print(f"{cells} logic cells in {database}; logic area over each {side:g} um square, fullest first")
for (column, row), used in area.most_common(count):
    print(f"  x {column * side:7.1f}  y {row * side:7.1f}  {used / (side * side):.2f}")
