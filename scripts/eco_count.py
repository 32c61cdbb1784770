"""Cells that an ECO added and moved, against its start database.

Run as: openroad -python scripts/eco_count.py START.odb END.odb
"""

import re
import sys

import odb

ADDED_LIMIT = 200
MOVED_LIMIT = 400

# Filler, decap and tap cells may be taken out and placed again around new
# cells, so they are counted apart and never as added or moved cells.
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        found[inst.getName()] = (master, tuple(inst.getLocation()), inst.getOrient(), bool(FILL.match(master)))
    return found


start_path, end_path = sys.argv[1:3]
start = cells(start_path)
end = cells(end_path)

added = sorted(name for name in end if name not in start and not end[name][3])
removed = sorted(name for name in start if name not in end and not start[name][3])
fill_added = sum(1 for name in end if name not in start and end[name][3])
fill_removed = sum(1 for name in start if name not in end and start[name][3])
moved = sorted(name for name in end if name in start and end[name][1:3] != start[name][1:3])
resized = sorted(name for name in end if name in start and end[name][0] != start[name][0])

print(f"start {start_path}: {len(start)} cells")
print(f"end   {end_path}: {len(end)} cells")
print(f"added    {len(added):6d}  (limit {ADDED_LIMIT})")
print(f"moved    {len(moved):6d}  (limit {MOVED_LIMIT})")
print(f"removed  {len(removed):6d}")
print(f"resized  {len(resized):6d}")
print(f"filler, decap and tap cells: {fill_removed} taken out, {fill_added} placed")
for title, names in (("added", added), ("moved", moved), ("removed", removed), ("resized", resized)):
    for name in names:
        print(f"  {title} {name} {end.get(name, start.get(name))[0]}")

over = []
if len(added) > ADDED_LIMIT:
    over.append(f"{len(added)} cells added, limit {ADDED_LIMIT}")
if len(moved) > MOVED_LIMIT:
    over.append(f"{len(moved)} cells moved, limit {MOVED_LIMIT}")
if over:
    print("ECO COUNT FAIL: " + "; ".join(over))
    sys.exit(1)
print("ECO COUNT PASS")
