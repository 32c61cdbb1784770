"""Hold the placed tcm_top to its floorplan, pin, scan, layer and bump targets.

Run as: openroad -python -exit scripts/check_top_floorplan.py [placed.odb]
"""

import re
import sys

import odb

PLACED = sys.argv[1] if len(sys.argv) > 1 else "build/top/place.odb"
SETTINGS = "build/top/orfs_vars.tcl"
BUMPS = "flow/tcm_top/bumps.toml"

CHANNEL_MAX_UM = 12.0
TRACE_MASTER = "fakeram7_256x256"
PORT_MASTER = "tcm_port"
PORT_ORIENT = {"u_port0": "MX", "u_port1": "MX", "u_port2": "R0", "u_port3": "R0"}
CHAIN_COUNT = 8
RING_CHAIN = 8
TOP_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
PORT_SUPPLY_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
WEST_SYSTEM = ("clk", "rst_n", "fsync", "sec_tick", "test_mode", "scan_en", "scan_in", "scan_out")
SOUTH = ("ring_", "alm_")

failures = []


def fail(check, message):
    failures.append(f"{check}: {message}")


def um(value):
    return value / block.getDbUnitsPerMicron()


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def instances_of(master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                  key=lambda inst: inst.getName())


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# Partitions: one column between the edge strips, interface edge toward the
# trace region

def check_partitions():
    die = box_um(block.getDieArea())
    ports = {inst.getName(): inst for inst in instances_of(PORT_MASTER)}
    if sorted(ports) != sorted(PORT_ORIENT):
        fail("partitions", f"partitions are {sorted(ports)}")
        return None
    for name, orient in PORT_ORIENT.items():
        inst = ports[name]
        box = box_um(inst.getBBox())
        if inst.getOrient() != orient:
            fail("partitions", f"{name} is {inst.getOrient()}, not {orient}")
        west_strip = box[0] - die[0]
        east_strip = die[2] - box[2]
        if abs(west_strip - east_strip) > 0.001:
            fail("partitions", f"{name} leaves strips of {west_strip:.3f} and {east_strip:.3f} um, not equal")
        if min(west_strip, east_strip) < -0.001 or max(west_strip, east_strip) > CHANNEL_MAX_UM:
            fail("partitions", f"{name} leaves edge strips of {west_strip:.3f} and {east_strip:.3f} um, "
                 f"outside 0 to {CHANNEL_MAX_UM:.0f} um")
    boxes = {name: box_um(inst.getBBox()) for name, inst in ports.items()}
    order = sorted(boxes, key=lambda name: boxes[name][1])
    if order != list(PORT_ORIENT):
        fail("partitions", f"south to north the partitions are {order}")
    region = (die[0], boxes["u_port1"][3], die[2], boxes["u_port2"][1])
    for name, inst in ports.items():
        pin = inst.findITerm("reg_req").getBBox()
        centre = um((pin.yMin() + pin.yMax()) / 2)
        near = region[1] if name in ("u_port0", "u_port1") else region[3]
        box = boxes[name]
        if abs(centre - near) > abs(centre - (box[1] + box[3] - near)):
            fail("partitions", f"the interface edge of {name} does not face the trace region")
    print(f"partitions {', '.join(f'{n} {ports[n].getOrient()} at y {boxes[n][1]:.3f}' for n in order)}")
    return region, boxes


# Trace macros: four columns of three, pins toward the logic column

def pin_side(inst):
    """The side of the instance's signal pins after orientation."""
    master = inst.getMaster()
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                xs.append((shape.xMin() + shape.xMax()) / 2)
    west = sum(xs) / len(xs) < master.getWidth() / 2
    if inst.getOrient() in ("MY", "R180"):
        west = not west
    return "west" if west else "east"


def check_traces(region):
    die = box_um(block.getDieArea())
    traces = instances_of(TRACE_MASTER)
    if len(traces) != 12:
        fail("macros", f"{len(traces)} trace macros, not 12")
        return None
    boxes = {inst.getName(): box_um(inst.getBBox()) for inst in traces}
    columns = sorted({round(box[0], 3) for box in boxes.values()})
    rows = sorted({round(box[1], 3) for box in boxes.values()})
    if len(columns) != 4 or len(rows) != 3:
        fail("macros", f"trace macros stand in {len(columns)} columns and {len(rows)} rows, not 4 and 3")
        return None
    centre = (die[0] + die[2]) / 2
    for inst in traces:
        box = boxes[inst.getName()]
        west = (box[0] + box[2]) / 2 < centre
        wanted = "MY" if west else "R0"
        if inst.getOrient() != wanted:
            fail("macros", f"{inst.getName()} is {inst.getOrient()}, not {wanted}")
        if pin_side(inst) != ("east" if west else "west"):
            fail("macros", f"the pins of {inst.getName()} do not face the logic column")
        if not (region[1] <= box[1] and box[3] <= region[3]):
            fail("macros", f"{inst.getName()} lies outside the trace region")
    widths = [min(boxes[i.getName()][2] - boxes[i.getName()][0] for i in traces)] * 4
    logic = (columns[1] + widths[1], columns[2])
    print(f"trace macros in columns at x {columns} and rows at y {rows}, logic column {logic[0]:.3f} to {logic[1]:.3f} um")
    return columns, rows, widths[0], logic


# Channels and margins

def check_channels(region, port_boxes, columns, rows, width):
    die = box_um(block.getDieArea())
    height = min(box_um(i.getBBox())[3] - box_um(i.getBBox())[1] for i in instances_of(TRACE_MASTER))
    stack = sorted([port_boxes[n] for n in PORT_ORIENT] +
                   [(columns[0], y, columns[0] + width, y + height) for y in rows], key=lambda box: box[1])
    names = ["south margin", "channel u_port0 to u_port1", "trace region south gap", "gap between rows 0 and 1",
             "gap between rows 1 and 2", "trace region north gap", "channel u_port2 to u_port3", "north margin"]
    edge = die[1]
    gaps = []
    for box in stack:
        gaps.append(box[1] - edge)
        edge = box[3]
    gaps.append(die[3] - edge)
    across = [("west margin", columns[0] - die[0]), ("channel west columns", columns[1] - columns[0] - width),
              ("channel east columns", columns[3] - columns[2] - width), ("east margin", die[2] - columns[3] - width)]
    for name, gap in list(zip(names, gaps)) + across:
        print(f"{name:30s} {gap:7.3f} um")
        if gap < -0.001:
            fail("channels", f"{name} is negative: blocks overlap")
        if gap > CHANNEL_MAX_UM:
            fail("channels", f"{name} is {gap:.3f} um, wider than {CHANNEL_MAX_UM:.0f} um")


# Pin sides and layers

def check_pins(region):
    die = box_um(block.getDieArea())
    ports = {inst.getName(): inst for inst in instances_of(PORT_MASTER)}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            fail("pins", f"{name} has no pin")
            continue
        box = box_um(shapes[0])
        layer = shapes[0].getTechLayer().getName()
        lane = re.match(r"(ing|egr)(\d)_(.*)$", name)
        if lane:
            side, wanted_layer = ("west" if lane.group(1) == "ing" else "east"), "M4"
            inner = ports[f"u_port{lane.group(2)}"].findITerm(f"{lane.group(1)}_{lane.group(3)}").getBBox()
            if abs(um((inner.yMin() + inner.yMax()) / 2) - (box[1] + box[3]) / 2) > 0.001:
                fail("pins", f"{name} is not in front of its partition's pin")
        elif base_name(name) in WEST_SYSTEM:
            side, wanted_layer = "west", "M4"
            if not (region[1] <= box[1] and box[3] <= region[3]):
                fail("pins", f"{name} is not beside the trace region")
        elif name.startswith(SOUTH):
            side, wanted_layer = "south", "M5"
        else:
            fail("pins", f"{name} has no side in the plan")
            continue
        distance = {"west": abs(box[0] - die[0]), "east": abs(box[2] - die[2]), "south": abs(box[1] - die[1])}[side]
        if distance > 0.001:
            fail("pins", f"{name} is not on the {side} edge")
        if layer != wanted_layer:
            fail("pins", f"{name} is on {layer}, not {wanted_layer}")

    # Block pins on the top's tracks
    tracks = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        horizontal = layer.getDirection() == "HORIZONTAL"
        tracks[layer.getName()] = (horizontal, set(grid.getGridY() if horizontal else grid.getGridX()))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            for mpin in iterm.getMTerm().getMPins():
                layer = mpin.getGeometry()[0].getTechLayer().getName()
            box = iterm.getBBox()
            horizontal, positions = tracks[layer]
            centre = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
            if centre not in positions:
                fail("pins", f"{inst.getName()}/{iterm.getMTerm().getName()} is off the {layer} tracks")
                break


# Alarm flops in the trace region, fsync and sec_tick registered beside their pins

def driver_chain(net):
    found = []
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        found.append(inst)
        if inst.getMaster().getName().startswith("SDF"):
            break
        net = inst.findITerm("A").getNet() if inst.findITerm("A") else None
    return found


def check_registers(port_boxes):
    region = (port_boxes["u_port1"][3], port_boxes["u_port2"][1])
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("alm_"):
            continue
        chain = driver_chain(bterm.getNet())
        flops = [inst for inst in chain if inst.getMaster().getName().startswith("SDF")]
        if not flops:
            fail("registers", f"{bterm.getName()} is not driven by a flop")
            continue
        box = box_um(flops[0].getBBox())
        if box[1] < region[0] or box[3] > region[1]:
            fail("registers", f"the flop of {bterm.getName()} is not in the trace region")
    for name in ("fsync", "sec_tick"):
        bterm = block.findBTerm(name)
        pin = box_um(bterm.getBPins()[0].getBoxes()[0])
        net = bterm.getNet()
        loads = [iterm.getInst() for iterm in net.getITerms()]
        while loads and not loads[0].getMaster().getName().startswith("SDF"):
            loads = [iterm.getInst() for iterm in loads[0].findITerm("Y").getNet().getITerms() if iterm.isInputSignal()]
        if len(loads) != 1:
            fail("registers", f"{name} does not enter exactly one flop")
            continue
        # The pins lie between two trace macros of the west column, whose gap
        # holds no cells, so the flop stands in the first row clear of it.
        box = box_um(loads[0].getBBox())
        if abs(box[0] - pin[0]) > 40 or abs(box[1] - pin[1]) > 5:
            fail("registers", f"the flop of {name} stands at {box[0]:.1f} {box[1]:.1f} um, not beside its pin")


# Scan chains of the top's own flops

def chain_loads(net, end):
    """Scan inputs, lockup latches and the chain's end that a net reaches through buffers."""
    found = []
    if any(bterm == end for bterm in net.getBTerms()):
        found.append((None, "end"))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if iterm == end:
            found.append((None, "end"))
        elif pin == "SI":
            found.append((inst, "SI"))
        elif master.startswith("DLL") and pin == "D":
            found.append((inst, "D"))
        elif master.startswith("BUF") and pin == "A":
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found.extend(chain_loads(output, end))
    return found


def follow(net, end, seen, index):
    chain = []
    while True:
        targets = chain_loads(net, end)
        if len(targets) != 1:
            fail("scan", f"chain {index} splits or stops at net {net.getName()} after {len(chain)} flops")
            return chain
        inst, pin = targets[0]
        if pin == "end":
            return chain
        if pin == "SI":
            if inst.getName() in seen:
                fail("scan", f"{inst.getName()} is on two chains")
                return chain
            seen.add(inst.getName())
            chain.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        else:
            net = inst.findITerm("Q").getNet()
        if net is None:
            fail("scan", f"chain {index} stops at {inst.getName()}")
            return chain


def check_chains():
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF[HL]QN", inst.getMaster().getName())]
    if plain:
        fail("scan", f"{len(plain)} flops were not swapped for scan flops, {plain[0]} first")
    seen = set()
    lengths = []
    for index in range(CHAIN_COUNT):
        start = block.findInst("u_port3").findITerm(f"scan_out[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start.getNet() is None or end.getNet() is None:
            fail("scan", f"chain {index} does not pass from u_port3 to scan_out[{index}]")
            continue
        chain = follow(start.getNet(), end, seen, index)
        lengths.append(len(chain))
        pin = block.findInst("u_port0").findITerm(f"scan_in[{index}]")
        if pin.getNet() is None or not reaches_port(pin.getNet(), f"scan_in[{index}]"):
            fail("scan", f"u_port0 is not on scan_in[{index}]")
        # Repair may buffer the net between two partitions, but no flop or
        # latch of the top may stand on it
        for source, sink in (("u_port0", "u_port1"), ("u_port1", "u_port2"), ("u_port2", "u_port3")):
            net = block.findInst(source).findITerm(f"scan_out[{index}]").getNet()
            sink_pin = block.findInst(sink).findITerm(f"scan_in[{index}]")
            if net is None or chain_loads(net, sink_pin) != [(None, "end")]:
                fail("scan", f"chain {index} does not pass straight from {source} to {sink}")
    start = block.findBTerm(f"scan_in[{RING_CHAIN}]")
    end = block.findBTerm(f"scan_out[{RING_CHAIN}]")
    ring = follow(start.getNet(), end, seen, RING_CHAIN) if start.getNet() is not None else []
    for name in ring:
        clock = block.findInst(name).findITerm("CLK").getNet().getName()
        if "ring_clk" not in clock and not clock.startswith("input"):
            fail("scan", f"{name} on the ring chain is clocked by {clock}")
            break
    print(f"top chain segments {lengths}, ring chain {len(ring)}, {len(scan_flops)} scan flops")
    missing = scan_flops - seen
    if missing:
        fail("scan", f"{len(missing)} scan flops are on no chain, {sorted(missing)[0]} first")
    if lengths and max(lengths) - min(lengths) > 0.02 * max(lengths) + 2:
        fail("scan", f"chain segments of {min(lengths)} to {max(lengths)} flops are not balanced")


def reaches_port(net, name, depth=0):
    """Whether a net reaches the top port NAME, directly or through buffers
    (repair may put more than one between a partition pin and its port)."""
    if any(bterm.getName() == name for bterm in net.getBTerms()):
        return True
    if depth >= 10:
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            other = inst.findITerm("Y" if iterm.getMTerm().getName() == "A" else "A").getNet()
            if other is not None and other != net and reaches_port(other, name, depth + 1):
                return True
    return False


# Routing layers and supply

def check_layers():
    settings = open(SETTINGS).read()
    match = re.search(r'set env\(MAX_ROUTING_LAYER\) "(\w+)"', settings)
    if not match or match.group(1) != TOP_LAYER:
        fail("layers", f"MAX_ROUTING_LAYER is {match.group(1) if match else 'unset'}, not {TOP_LAYER}")
    top = LAYER_ORDER.index(TOP_LAYER)
    for bterm in block.getBTerms():
        layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layers != {"M9"}:
                fail("layers", f"supply pin {bterm.getName()} is on {sorted(layers)}, not M9 alone")
        elif any(LAYER_ORDER.index(layer) > top for layer in layers):
            fail("layers", f"pin {bterm.getName()} is on {sorted(layers)}")
    straps = {"VDD": set(), "VSS": set()}
    for name in straps:
        net = block.findNet(name)
        if net is None:
            fail("layers", f"no {name} net")
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    straps[name].add(f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}")
                else:
                    straps[name].add(shape.getTechLayer().getName())
        for needed in sorted(SUPPLY_LAYERS) + ["M7", "M6-M7", "M7-M8", "M8-M9"]:
            if needed not in straps[name]:
                fail("layers", f"{name} has no {needed} in its grid")
    for inst in instances_of(PORT_MASTER):
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                layers = {shape.getTechLayer().getName() for mpin in mterm.getMPins() for shape in mpin.getGeometry()}
                if layers != {PORT_SUPPLY_LAYER}:
                    fail("layers", f"{inst.getName()} has supply pins on {sorted(layers)}, not {PORT_SUPPLY_LAYER}")


# Bump feed points on the M9 straps of their own net

def check_bumps():
    try:
        text = open(BUMPS).read()
    except OSError:
        fail("bumps", f"{BUMPS} cannot be read")
        return
    for name in ("VDD", "VSS"):
        match = re.search(rf"sources\.{name} = \[(.*?)\n\]", text, re.S)
        if not match:
            fail("bumps", f"no sources for {name}")
            continue
        points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(1))]
        shapes = [box_um(shape) for swire in block.findNet(name).getSWires() for shape in swire.getWires()
                  if not shape.isVia() and shape.getTechLayer().getName() == "M9"]
        off = [point for point in points if not any(s[0] <= point[0] <= s[2] and s[1] <= point[1] <= s[3] for s in shapes)]
        print(f"{name}: {len(points)} feed points")
        if not points:
            fail("bumps", f"no feed points for {name}")
        if off:
            fail("bumps", f"{len(off)} {name} feed points are off its M9 straps, {off[0]} first")


db = odb.dbDatabase.create()
odb.read_db(db, PLACED)
block = db.getChip().getBlock()

found = check_partitions()
if found:
    region, port_boxes = found
    traces = check_traces(region)
    if traces:
        columns, rows, width, logic = traces
        check_channels(region, port_boxes, columns, rows, width)
    check_pins(region)
    check_registers(port_boxes)
check_chains()
check_layers()
check_bumps()

for line in failures:
    print("FAIL " + line)
print("check-top-floorplan: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
