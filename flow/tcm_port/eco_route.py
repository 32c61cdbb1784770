"""Route of the nets that an ECO changed, with every other net held in place.

Run with openroad -python:
  eco_route.py ORFS_VARS PLACED.odb ROUTE_NETS.txt NEW_CELLS.txt ROUTED.odb REPORTS
"""

import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import attach_held, detach_held, read, router_session, session_failure, wire_shapes  # noqa: E402

vars_path, placed_path, nets_path, cells_path, routed_path, reports = sys.argv[1:7]
# The router stops early once no marker is left. With five passes a round
# the freed held nets brought more markers each round on ECO 1 (25, 121,
# 189). On ECO 2 the first twelve passes took 35 minutes and 3,893 markers
# to 92, and from the thirteenth, where the router's tiles grow, each pass
# took six minutes for a marker or two. A round therefore ends after twelve,
# and the next frees the held nets at what is left.
PASSES = 12
TILE = 10000
GRID = 2000


db, block = read(placed_path)
with open(nets_path) as text:
    to_route = {line.strip() for line in text if line.strip()}
for name in to_route:
    if block.findNet(name) is None:
        raise SystemExit(f"Net {name} to route not found")


# A held net keeps its wires and becomes special, which both routers leave
# alone. Within the tiles that the changed nets reach, a copy of its shapes
# as special wiring is what they see of it. The detailed router of the whole
# routed partition takes about 24 GB and moves untouched nets, while in this
# way it routes only the changed ones.
held = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in to_route:
        continue
    if net.getWire() is None:
        continue
    held[net.getName()] = net.getWire().length()
    net.setSpecial()
    net.clearGuides()
print(f"Nets held: {len(held)}, to route: {len(to_route)}")
routed_at_start = len(to_route)


# Held shapes by layer and place, made again after each router session,
# since they take 1.5 GB that the session needs
def index_shapes():
    found = {}
    for name in held:
        net = block.findNet(name)
        if not net.isSpecial():
            continue
        for shape in wire_shapes(net):
            layer, x_min, y_min, x_max, y_max = shape
            for i in range(x_min // GRID, x_max // GRID + 1):
                for j in range(y_min // GRID, y_max // GRID + 1):
                    found.setdefault((layer, i, j), []).append((layer, (name, x_min, y_min, x_max, y_max)))
    return found


shapes = index_shapes()
layer_names = sorted({layer for layer, _, _ in shapes})


def blocking(layers, x_min, y_min, x_max, y_max):
    found = set()
    for layer in layers:
        for i in range(x_min // GRID, x_max // GRID + 1):
            for j in range(y_min // GRID, y_max // GRID + 1):
                for _, (name, left, bottom, right, top) in shapes.get((layer, i, j), []):
                    if left < x_max and right > x_min and bottom < y_max and top > y_min:
                        found.add(name)
    return {name for name in found if block.findNet(name).isSpecial()}


def free(names):
    for name in names:
        net = block.findNet(name)
        net.destroySWires()
        net.clearSpecial()
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        to_route.add(name)


covered = set()
copied = set()


def cover(x_min, y_min, x_max, y_max):
    """Copies of the held shapes in the tiles of a box, once a tile"""
    tiles = {(i, j) for i in range(x_min // TILE, x_max // TILE + 1) for j in range(y_min // TILE, y_max // TILE + 1)}
    count = 0
    tech = block.getDataBase().getTech()
    for tile_x, tile_y in tiles - covered:
        left, bottom, right, top = tile_x * TILE, tile_y * TILE, (tile_x + 1) * TILE, (tile_y + 1) * TILE
        for layer in layer_names:
            for i in range(left // GRID, right // GRID + 1):
                for j in range(bottom // GRID, top // GRID + 1):
                    for item in shapes.get((layer, i, j), []):
                        name, x_lo, y_lo, x_hi, y_hi = item[1]
                        if item in copied or not (x_lo < right and x_hi > left and y_lo < top and y_hi > bottom):
                            continue
                        net = block.findNet(name)
                        if not net.isSpecial():
                            continue
                        swire = net.getFirstSWire() or odb.dbSWire_create(net, "ROUTED")
                        odb.dbSBox_create(swire, tech.findLayer(layer), x_lo, y_lo, x_hi, y_hi, "NONE")
                        copied.add(item)
                        count += 1
        covered.add((tile_x, tile_y))
    return count


def reach(name, margin):
    """The box of a net's pins and wires, grown by a margin"""
    net = block.findNet(name)
    boxes = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in
             [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]]
    if net.getWire() is not None:
        boxes += [shape[1:] for shape in wire_shapes(net)]
    return (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
            max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)


# Held wiring over a new cell on the pin layers goes too, since the cell's
# pins would have no access under it
pin_layers = [layer.getName() for layer in block.getDataBase().getTech().getLayers()
              if layer.getRoutingLevel() in (1, 2) or layer.getType() == "CUT" and layer.getLowerLayer() is not None
              and layer.getLowerLayer().getRoutingLevel() == 1]
margin = 100
with open(cells_path) as text:
    for line in text:
        inst = block.findInst(line.strip())
        if inst is None:
            continue
        box = inst.getBBox()
        free(blocking(pin_layers, box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
print(f"Nets freed over the new cells: {len(to_route) - routed_at_start}, to route: {len(to_route)}")


def plain_route():
    return {name.replace("\\", "") for name in to_route}


# A pin that the held wiring leaves without access (DRT-1231), a marker that
# the router does not clear in its first passes, or a wire beyond the tiles
# with copied shapes, frees the held nets there or covers those tiles, and
# the changed nets route again, at most six rounds. A marker with no held
# net near it gets more passes instead. Each round is a router session of
# its own (eco_route.tcl), because the detailed router runs on one thread
# only when called from Python.
passes = PASSES
for attempt in range(1, 7):
    copies = sum(cover(*reach(name, 5000)) for name in sorted(to_route))
    report = os.path.join(reports, f"route_drc_{attempt}.rpt")
    round_input = os.path.join(reports, f"route_{attempt}_in.odb")
    round_output = os.path.join(reports, f"route_{attempt}_out.odb")
    error_path = os.path.join(reports, f"route_{attempt}_error.txt")
    print(f"Round {attempt}: {len(to_route)} nets to route, {len(covered)} tiles covered, {copies} more shapes copied")

    # The pins of held nets are taken off them in the routers' copy and put
    # back after it: the detailed router fails to save the access points of
    # pins on special nets (DRT-0300, or a crash in dbITerm::setAccessPoint).
    # The router session also drops the wires of special nets. Each held
    # net's wire is detached for it, kept by its id in the database, and
    # attached again after it.
    pins_held, wires_held = detach_held(block, [name for name in held if block.findNet(name).isSpecial()])
    odb.write_db(db, round_input)
    odb.dbDatabase.destroy(db)
    shapes = None

    # A round whose output is there already, from a driver that stopped
    # after it, is not routed again
    if not os.path.exists(error_path):
        router_session(vars_path, round_input, round_output, report, error_path, passes, openroad.thread_count(),
                       os.path.join(reports, f"route_{attempt}.log"))
    os.remove(round_input)
    db, block = read(round_output)
    lost = attach_held(block, pins_held, wires_held, held)
    if lost:
        raise SystemExit(f"Round {attempt}: {len(lost)} held nets could not get their wires back, {lost[0]} first")
    shapes = index_shapes()
    failed = session_failure(error_path, os.path.join(reports, f"route_{attempt}.log"))

    freed = set()
    marked = set()
    markers = outside = 0
    if failed:
        pins = re.findall(r"Pin (\S+) does not have access point", failed)
        if not pins:
            raise SystemExit(f"Detailed route failed: {failed}")
        for pin in pins:
            inst_name, _, pin_name = pin.rpartition("/")
            inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
            if inst is None:
                raise SystemExit(f"Instance of pin {pin} not found")
            box = inst.getBBox()
            freed |= blocking(pin_layers, box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300)
        print(f"Round {attempt}: DRT-1231 at {len(pins)} pins")
        if not freed:
            raise SystemExit(f"Round {attempt}: no held net found at the pins without access")
    else:
        unrouted = [name for name in to_route if block.findNet(name).getWire() is None]
        if unrouted:
            raise SystemExit(f"Detailed route left {len(unrouted)} nets without wires, {unrouted[0]} first")
        before = len(covered)
        for name in to_route:
            cover(*reach(name, 1000))
        outside = len(covered) - before

        # Markers between held shapes alone were there before the ECO
        markers = held_markers = 0
        sources = []
        routed_names = plain_route()
        with open(report) as text:
            for line in text:
                if line.strip().startswith("srcs:"):
                    sources = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", line)]
                found = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)"
                                  r" on Layer (\S+)", line)
                if not found:
                    continue
                if not any(name in routed_names for name in sources):
                    held_markers += 1
                    continue
                markers += 1
                marked |= {name for name in to_route if name.replace("\\", "") in sources}
                x_min, y_min, x_max, y_max = (round(float(found.group(n)) * 1000) for n in range(1, 5))
                freed |= blocking([found.group(5)], x_min - 200, y_min - 200, x_max + 200, y_max + 200)
        print(f"Round {attempt}: {markers} markers on routed nets, {held_markers} between held shapes alone, "
              f"{outside} tiles reached beyond the copied shapes")
        if markers == 0 and outside == 0:
            break
    if markers and not freed:
        passes = min(64, passes * 2)
        print(f"Round {attempt}: no held net near the markers, {passes} passes next")
    # Nets that met no marker are held from here on, so that the next round
    # routes only the marked and freed nets. Without this every round routed
    # all changed nets again, and each round's first pass undid the last.
    os.remove(round_output)
    settled = sorted(name for name in to_route if name not in marked and block.findNet(name).getWire() is not None)
    if not failed:
        for name in settled:
            net = block.findNet(name)
            held[name] = net.getWire().length()
            net.setSpecial()
            net.clearGuides()
            to_route.discard(name)
        shapes = index_shapes()
        tech = block.getDataBase().getTech()
        for name in settled:
            swire = None
            net = block.findNet(name)
            for layer, x_lo, y_lo, x_hi, y_hi in wire_shapes(net):
                swire = swire or net.getFirstSWire() or odb.dbSWire_create(net, "ROUTED")
                odb.dbSBox_create(swire, tech.findLayer(layer), x_lo, y_lo, x_hi, y_hi, "NONE")
        print(f"Round {attempt}: {len(settled)} routed nets held from now on")
    free(freed)
    for name in marked if not failed else to_route:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print(f"Round {attempt}: {len(freed)} held nets freed, {len(marked)} routed nets with markers to route again")
else:
    raise SystemExit("The changed nets did not route clean in six rounds")

# The held nets go back to plain nets with their own wires
changed = []
kept = 0
for name, length in held.items():
    net = block.findNet(name)
    if not net.isSpecial():
        continue
    net.destroySWires()
    net.clearSpecial()
    kept += 1
    if net.getWire() is None or net.getWire().length() != length:
        changed.append(name)
if changed:
    raise SystemExit(f"{len(changed)} held nets lost or changed their wires, {changed[0]} first")
print(f"Routed: {len(to_route)} nets, {kept} held nets unchanged")
odb.write_db(db, routed_path)
os.remove(round_output)
