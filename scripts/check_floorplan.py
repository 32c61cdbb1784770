"""Hold the placed tcm_port to its floorplan, pin, scan and layer targets.

Run as: openroad -python -exit scripts/check_floorplan.py [placed.odb]
"""

import os
import re
import sys

import odb

PLACED = sys.argv[1] if len(sys.argv) > 1 else "build/port/place.odb"
FLOORPLAN = os.path.join(os.path.dirname(PLACED), "floorplan.odb")
SETTINGS = os.path.join(os.path.dirname(PLACED), "orfs_vars.tcl")

# Targets
UTILIZATION = 0.46
ASPECT = 1.5
# Placed cells, taps and macros may fill at most this share of the core, which
# leaves room for the clock tree, the hold buffers and routing repair.
PLACED_UTILIZATION_MAX = 0.60
HALO_UM = 1.08
NORTH_ROW_GAP_UM = 2.5
STACK_GAP_UM = 2 * HALO_UM
CHAIN_COUNT = 8
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def fail(check, message):
    failures.append(f"{check}: {message}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(block, box):
    return (um(block, box.xMin()), um(block, box.yMin()), um(block, box.xMax()), um(block, box.yMax()))


# Utilization

def check_utilization():
    _, start = load(FLOORPLAN)
    core = box_um(start, start.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    used = sum(area_um2(start, inst.getMaster()) for inst in start.getInsts())
    utilization = used / (width * height)
    print(f"starting utilization {100 * utilization:.2f}%, core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}")
    # 46% to the whole percent, as the requirements give it. The core was
    # sized at 46% for the netlist of runs/port-place-6, and the die limit
    # of 33,100 um2 leaves it no room to grow with the netlist.
    if not UTILIZATION - 0.005 <= utilization < UTILIZATION + 0.005:
        fail("utilization", f"starting utilization {100 * utilization:.2f}% is not {100 * UTILIZATION:.0f}%")
    if abs(width / height - ASPECT) > 0.01:
        fail("utilization", f"core aspect {width / height:.3f} is not {ASPECT}")

    if box_um(block, block.getCoreArea()) != core:
        fail("utilization", "the floorplan database has another core than the placed one")

    core = box_um(block, block.getCoreArea())
    placed = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts()
                 if inst.getMaster().getType() not in ("CORE_SPACER",))
    placed_utilization = placed / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"placed utilization {100 * placed_utilization:.2f}%")
    if placed_utilization > PLACED_UTILIZATION_MAX:
        fail("utilization", f"placed utilization {100 * placed_utilization:.2f}% is over {100 * PLACED_UTILIZATION_MAX:.0f}%")


# Keep-outs: no row and no cell within a halo of a macro

def check_halos():
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    cell_boxes = [(inst.getName(), box_um(block, inst.getBBox())) for inst in cells]
    margin = HALO_UM - 0.001
    for macro in macros_of(block):
        box = box_um(block, macro.getBBox())
        kept = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        for row in rows:
            if overlaps(row, kept):
                fail("halo", f"a row reaches into the halo of {macro.getName()}")
                break
        for name, cell in cell_boxes:
            if overlaps(cell, kept):
                fail("halo", f"{name} lies in the halo of {macro.getName()}")
                break


# Pin sides and layers

def check_pins():
    die = box_um(block, block.getDieArea())
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith("ing_"):
            side, layer = "west", "M4"
        elif name.startswith("egr_"):
            side, layer = "east", "M4"
        else:
            side, layer = "south", "M5"
        pins = bterm.getBPins()
        if not pins:
            fail("pins", f"{name} has no pin")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                box = box_um(block, shape)
                edge = {"west": abs(box[0] - die[0]), "east": abs(box[2] - die[2]),
                        "south": abs(box[1] - die[1])}[side]
                if edge > 0.001:
                    fail("pins", f"{name} is not on the {side} edge")
                if shape.getTechLayer().getName() != layer:
                    fail("pins", f"{name} is on {shape.getTechLayer().getName()}, not {layer}")


# Macro orientation, north row and channels

def pin_edge(macro):
    """The side where the signal pins are, after orientation."""
    master = macro.getMaster()
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                xs.append((shape.xMin() + shape.xMax()) / 2)
    west = sum(xs) / len(xs) < master.getWidth() / 2
    if macro.getOrient() in ("MY", "R180"):
        west = not west
    return "west" if west else "east"


def check_macros():
    tech = db.getTech()
    tracks_per_um = 0.5 / um(block, tech.findLayer("M3").getPitch()) + 0.9 / um(block, tech.findLayer("M5").getPitch())
    core = box_um(block, block.getCoreArea())
    macros = macros_of(block)
    boxes = {macro.getName(): box_um(block, macro.getBBox()) for macro in macros}

    # Gap in front of each pin edge, up to the next macro or the core edge
    channels = {}
    for macro in macros:
        name = macro.getName()
        if macro.getOrient() not in ("R0", "MY"):
            fail("macros", f"{name} is {macro.getOrient()}: pins must stay on a side edge with the read data south")
        box = boxes[name]
        side = pin_edge(macro)
        if side == "west":
            start, end = core[0], box[0]
            for other, obox in boxes.items():
                if other != name and obox[1] < box[3] and box[1] < obox[3] and obox[2] <= box[0]:
                    start = max(start, obox[2])
        else:
            start, end = box[2], core[2]
            for other, obox in boxes.items():
                if other != name and obox[1] < box[3] and box[1] < obox[3] and obox[0] >= box[2]:
                    end = min(end, obox[0])
        key = (round(start, 3), round(end, 3))
        channels.setdefault(key, []).append(macro)

    for (start, end), facing in sorted(channels.items()):
        pins = sum(signal_pins(macro.getMaster()) for macro in facing)
        least = pins / tracks_per_um + 2 * HALO_UM
        names = ", ".join(sorted(macro.getName() for macro in facing))
        print(f"channel {start:7.2f} to {end:7.2f} um: {end - start:6.2f} um for {pins} pins (at least {least:.2f}) of {names}")
        if end - start < least:
            fail("channels", f"channel at {start:.2f} um is {end - start:.2f} um wide, {least:.2f} needed for {names}")

    north = [m for m in macros if m.getMaster().getName() != "fakeregfile_128x64"]
    if len(north) != 9:
        fail("macros", f"{len(north)} macros in the north row, not 9")
    for macro in north:
        box = boxes[macro.getName()]
        if box[3] < core[3] - NORTH_ROW_GAP_UM and macro.getMaster().getName() != "fakeram7_256x32":
            fail("macros", f"{macro.getName()} is not at the north edge")
    for macro in macros:
        if macro.getMaster().getName() == "fakeram7_256x32":
            # the stack keeps a gap of two halos between the macros' pin
            # corners, which may be short by the M4 snap of 0.048 um
            gap = [boxes[o.getName()][1] - boxes[macro.getName()][3] for o in north]
            above = [o for o, space in zip(north, gap) if o.getMaster().getName() == "fakeram_256x64"
                     and STACK_GAP_UM - 0.05 < space < STACK_GAP_UM + 0.05
                     and abs(boxes[o.getName()][0] - boxes[macro.getName()][0]) < 0.05]
            if not above:
                fail("macros", f"{macro.getName()} has no 256x64 macro stacked over it")


# Scan chains

def check_chains():
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF[HL]QN", inst.getMaster().getName())]
    if plain:
        fail("scan", f"{len(plain)} flops were not swapped for scan flops, {plain[0]} first")
    seen = set()
    lengths = []
    for index in range(CHAIN_COUNT):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None or start.getNet() is None:
            fail("scan", f"chain {index} has no scan ports")
            continue
        net = start.getNet()
        chain = []
        while True:
            if reaches_port(net, end):
                break
            targets = chain_loads(net)
            if len(targets) != 1:
                fail("scan", f"chain {index} splits or stops at net {net.getName()} after {len(chain)} flops")
                break
            inst, pin = targets[0]
            if pin == "SI":
                if inst.getName() in seen:
                    fail("scan", f"{inst.getName()} is on two chains")
                    break
                seen.add(inst.getName())
                chain.append(inst.getName())
                net = inst.findITerm("QN").getNet()
            else:
                net = inst.findITerm("Q").getNet()
            if net is None:
                fail("scan", f"chain {index} stops at {inst.getName()}")
                break
        if chain and re.search(r"sync_stage\D*0\b", chain[-1]):
            fail("scan", f"chain {index} ends on a synchronizer's first stage {chain[-1]}")
        lengths.append(len(chain))
    print(f"chains {lengths}, {len(scan_flops)} scan flops")
    if len(lengths) != CHAIN_COUNT:
        fail("scan", f"{len(lengths)} chains, not {CHAIN_COUNT}")
    missing = scan_flops - seen
    if missing:
        fail("scan", f"{len(missing)} scan flops are on no chain, {sorted(missing)[0]} first")
    if lengths and max(lengths) - min(lengths) > 0.02 * max(lengths) + 2:
        fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")


def reaches_port(net, port):
    """True when the net drives the port, directly or through buffers."""
    if any(bterm.getName() == port.getName() for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF") and iterm.getMTerm().getName() == "A":
            output = inst.findITerm("Y").getNet()
            if output is not None and reaches_port(output, port):
                return True
    return False


def chain_loads(net):
    """Scan inputs and lockup latches that a net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI":
            found.append((inst, "SI"))
        elif master.startswith("DLL") and pin == "D":
            found.append((inst, "D"))
        elif master.startswith("BUF") and pin == "A":
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found.extend(chain_loads(output))
    return found


# Routing layers

def check_layers():
    settings = open(SETTINGS).read()
    match = re.search(r'set env\(MAX_ROUTING_LAYER\) "(\w+)"', settings)
    if not match or match.group(1) != TOP_LAYER:
        fail("layers", f"MAX_ROUTING_LAYER is {match.group(1) if match else 'unset'}, not {TOP_LAYER}")
    top = LAYER_ORDER.index(TOP_LAYER)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                    fail("layers", f"pin {bterm.getName()} is on {layer}")
                if bterm.getSigType() in ("POWER", "GROUND") and layer != TOP_LAYER:
                    fail("layers", f"supply pin {bterm.getName()} has a shape on {layer}, not {TOP_LAYER}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > top:
                    fail("layers", f"supply net {net.getName()} has a strap on {layer.getName()}")
                    break
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        if bterm is None or not bterm.getBPins():
            fail("layers", f"no {name} pins")


db, block = load(PLACED)
for check in (check_utilization, check_halos, check_pins, check_macros, check_chains, check_layers):
    check()

for line in failures:
    print("FAIL " + line)
print("check-floorplan: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
