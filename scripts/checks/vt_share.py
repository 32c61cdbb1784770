"""SLVT share of the cells at each level and over the whole hierarchy.

Run as: openroad -python -exit scripts/checks/vt_share.py LEVEL.odb [LEVEL.odb ...]
"""

import os
import sys

import odb

SLVT_MAX = 0.25
# Fill, taps, end caps and decaps switch nothing and are not counted
COUNTED_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

failures = []
levels = {}

if len(sys.argv) < 2:
    failures.append("no database given")

for path in sys.argv[1:]:
    if not os.path.isfile(path):
        failures.append(f"{path} cannot be read: no such file")
        continue
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
        block = db.getChip().getBlock()
    except Exception as error:
        failures.append(f"{path} cannot be read: {error}")
        continue
    counts = {name: 0 for name in THRESHOLDS.values()}
    blocks = {}
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks[master.getName()] = blocks.get(master.getName(), 0) + 1
            continue
        if master.getType() not in COUNTED_TYPES:
            left_out += 1
            continue
        suffix = master.getName().rsplit("_", 1)[-1]
        if suffix not in THRESHOLDS:
            failures.append(f"{block.getName()}: {inst.getName()} is a {master.getName()}, of no known threshold")
            continue
        counts[THRESHOLDS[suffix]] += 1
    cells = sum(counts.values())
    if cells == 0:
        failures.append(f"{path} holds no standard cells")
        continue
    levels[block.getName()] = (counts, blocks)
    share = counts["SLVT"] / cells
    mix = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"{block.getName():10s} {cells:7d} cells ({mix}), SLVT {100 * share:5.2f}%, "
          f"{left_out} physical cells left out, from {path}")
    if share > SLVT_MAX:
        failures.append(f"{block.getName()}: SLVT share {100 * share:.2f}% is over {100 * SLVT_MAX:.0f}%")


def totals(name):
    """Cells of a level with every copy of the levels below it, by threshold."""
    counts, blocks = levels[name]
    summed = dict(counts)
    for child, copies in blocks.items():
        if child in levels:
            for threshold, count in totals(child).items():
                summed[threshold] += copies * count
    return summed


below = {child for counts, blocks in levels.values() for child in blocks}
for name in levels:
    if name in below or not any(child in levels for child in levels[name][1]):
        continue
    summed = totals(name)
    cells = sum(summed.values())
    share = summed["SLVT"] / cells
    print(f"{name} with its partitions: {cells} cells, SLVT {100 * share:.2f}%")
    if share > SLVT_MAX:
        failures.append(f"{name} with its partitions: SLVT share {100 * share:.2f}% is over {100 * SLVT_MAX:.0f}%")

for line in failures:
    print("FAIL " + line)
print("vt-share: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
