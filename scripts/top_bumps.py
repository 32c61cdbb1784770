"""Write the feed points of the tcm_top bumps on the M9 straps beneath them.

Run as: openroad -python -exit scripts/top_bumps.py [grid.odb] [bumps.toml]
"""

import sys

import odb

GRID = sys.argv[1] if len(sys.argv) > 1 else "build/top/pdn.odb"
OUTPUT = sys.argv[2] if len(sys.argv) > 2 else "flow/tcm_top/bumps.toml"

PITCH_UM = 50.0
PAD_UM = 16.0
LAYER = "M9"

# Feed points along each strap under a pad, as fractions of the pad's height
ALONG = (-1 / 3, 0.0, 1 / 3)


def um(value):
    return value / block.getDbUnitsPerMicron()


def straps(net_name):
    """Rectangles of the net's M9 straps, in um."""
    found = []
    for swire in block.findNet(net_name).getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == LAYER:
                found.append((um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax())))
    return found


def lattice(low, high):
    """Positions half a rail pitch apart, centred in the span with room for a pad at each end."""
    step = PITCH_UM / 2
    count = int((high - low - PAD_UM) // step) + 1
    first = low + (high - low - (count - 1) * step) / 2
    return [first + i * step for i in range(count)]


def feed_points(net_name, bumps):
    points = []
    shapes = straps(net_name)
    for x, y in bumps:
        pad = (x - PAD_UM / 2, y - PAD_UM / 2, x + PAD_UM / 2, y + PAD_UM / 2)
        under = [s for s in shapes if s[0] >= pad[0] and s[2] <= pad[2] and s[1] <= pad[1] and s[3] >= pad[3]]
        if not under:
            sys.exit(f"top_bumps: the {net_name} bump at {x:.3f} {y:.3f} um has no {LAYER} strap beneath it")
        for strap in under:
            for fraction in ALONG:
                points.append(((strap[0] + strap[2]) / 2, y + fraction * PAD_UM))
    return points


db = odb.dbDatabase.create()
odb.read_db(db, GRID)
block = db.getChip().getBlock()
die = block.getDieArea()
left, bottom, right, top = um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())

# Each rail's bumps stand on a 50 um square grid, and the VSS grid is offset
# by half a pitch in x and in y from the VDD grid.
columns = lattice(left, right)
rows = lattice(bottom, top)
vdd_bumps = [(x, y) for y in rows[1::2] for x in columns[0::2]]
vss_bumps = [(x, y) for y in rows[0::2] for x in columns[1::2]]

lines = [
    "# tcm_top bump feed points on the M9 straps, written by scripts/top_bumps.py",
    f"# {len(vdd_bumps)} VDD and {len(vss_bumps)} VSS bumps, {PAD_UM:.0f} um pads at a {PITCH_UM:.0f} um pitch per rail",
    "[power]",
]
for net_name, bumps in (("VDD", vdd_bumps), ("VSS", vss_bumps)):
    points = feed_points(net_name, bumps)
    lines.append(f"sources.{net_name} = [")
    lines.extend(f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points)
    lines.append("]")
    print(f"{net_name}: {len(bumps)} bumps, {len(points)} feed points")

with open(OUTPUT, "w") as output:
    output.write("\n".join(lines) + "\n")
