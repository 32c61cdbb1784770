"""Wires of a routed database for the ECO route stages: shapes by net, the
router's markers, and a router session with held nets."""

import os
import re
import subprocess

import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def wire_shapes(net):
    """The shapes of a net's wire as (layer, x_min, y_min, x_max, y_max)"""
    found = []
    # A net whose wire the router session dropped has no shapes to read
    # (the wire iterator crashes on it)
    if net.getWire() is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia():
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                found.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                               y + box.yMax()))
    return found


def signal_nets(block):
    """Nets that the routers route: neither supply nor special"""
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]


def markers(report, dbu):
    """The detailed router's markers: (type, names of the nets as the report
    writes them, layer, box in database units)"""
    found = []
    kind, sources = None, []
    with open(report) as text:
        for line in text:
            if line.startswith("violation type:"):
                kind, sources = line.split(":", 1)[1].strip(), []
            elif line.strip().startswith("srcs:"):
                sources = re.findall(r"net:(\S+)", line)
            else:
                box = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)"
                                r" on Layer (\S+)", line)
                if box:
                    found.append((kind, sources, box.group(5),
                                  tuple(round(float(box.group(n)) * dbu) for n in range(1, 5))))
                elif line.strip():
                    raise SystemExit(f"Unread line in the router's report {report}: {line.strip()}")
    return found


def router_session(vars_path, round_input, round_output, report, error_path, passes, threads, log_path):
    """One global and detailed route of the plain nets (eco_route.tcl); the
    text of a stop of the detailed router, or an empty string"""
    environment = dict(os.environ, ECO_VARS=vars_path, ECO_ROUTE_INPUT=round_input, ECO_ROUTE_OUTPUT=round_output,
                       ECO_ROUTE_DRC=report, ECO_ROUTE_ERROR=error_path, ECO_ROUTE_PASSES=str(passes))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_route.tcl")]
    with open(log_path, "w") as log:
        if subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"Router session failed, see {log_path}")
    return session_failure(error_path, log_path)


def session_failure(error_path, log_path):
    """What stopped a router session's detailed route, or an empty string.
    The error that the session caught names only its code: the pins without
    access are read from the log."""
    with open(error_path) as text:
        failed = text.read().strip()
    if failed:
        with open(log_path) as text:
            failed += "\n" + "".join(line for line in text if line.startswith("[ERROR"))
    return failed


def detach_held(block, names):
    """Takes the held nets' pins off them and detaches their wires, for a
    router session: the detailed router fails to save the access points of
    pins on special nets (DRT-0300, or a crash in dbITerm::setAccessPoint),
    and drops the wires of special nets. Each wire is kept by its id."""
    pins_held = []
    wires_held = {}
    for name in names:
        net = block.findNet(name)
        wire = net.getWire()
        wires_held[name] = wire.getId()
        wire.detach()
        for iterm in list(net.getITerms()):
            pins_held.append((iterm.getInst().getName(), iterm.getMTerm().getName(), name))
            iterm.disconnect()
    return pins_held, wires_held


def attach_held(block, pins_held, wires_held, lengths):
    """Puts back what detach_held took off; the names of held nets whose wire
    is gone or changed"""
    for inst_name, pin, name in pins_held:
        block.findInst(inst_name).findITerm(pin).connect(block.findNet(name))
    lost = []
    for name, wire_id in wires_held.items():
        net = block.findNet(name)
        wire = odb.dbWire_getWire(block, wire_id)
        if net.getWire() is not None or wire is None or wire.getNet() is not None or wire.length() != lengths[name]:
            lost.append(name)
            continue
        wire.attach(net)
    return lost


def find_net(block, name):
    """A net by the name that the router writes, whose brackets it may escape"""
    return block.findNet(name) or block.findNet(name.replace("\\", ""))
