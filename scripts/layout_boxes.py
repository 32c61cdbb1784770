"""List the die, macros, cells and pins of a database as boxes in um.

Run as: openroad -python -exit scripts/layout_boxes.py DATABASE BOXES [CELLS]
Each line is a kind (die, macro, cell, pin, marker) and x1 y1 x2 y2. The
instances named in CELLS, one a line, such as an ECO's new cells, are
listed as markers.
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

marked = set()
if len(sys.argv) > 3:
    with open(sys.argv[3]) as names:
        marked = {name.strip() for name in names if name.strip()}


def line(kind, box):
    return f"{kind} {box.xMin() / scale:.3f} {box.yMin() / scale:.3f} {box.xMax() / scale:.3f} {box.yMax() / scale:.3f}\n"


with open(sys.argv[2], "w") as boxes:
    boxes.write(line("die", block.getDieArea()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            boxes.write(line("macro", inst.getBBox()))
        elif inst.getName() in marked:
            boxes.write(line("marker", inst.getBBox()))
            marked.discard(inst.getName())
        elif master.getType() == "CORE" and inst.isPlaced():
            boxes.write(line("cell", inst.getBBox()))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if bterm.getSigType() not in ("POWER", "GROUND"):
                    boxes.write(line("pin", shape))

if marked:
    sys.exit(f"{len(marked)} named cells are not in the database, such as {sorted(marked)[0]}")
