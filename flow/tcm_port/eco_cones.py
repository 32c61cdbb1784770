"""Functional patch of a routed tcm_port from the resynthesized netlist of an ECO.

Run with openroad -python:
  eco_cones.py netlist ORFS_VARS NETLIST.v OUT.json
  eco_cones.py patch ORFS_VARS START.odb BASE.json NEW.json PREFIX OUT_FOLDER
"""

import gzip
import json
import math
import os
import random
import re
import subprocess
import sys

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
SCAN_PINS = {"SI", "SE"}
SKIPPED_PORTS = re.compile(r"^scan_out")


def orfs_variables(path):
    variables = {}
    with open(path) as text:
        for line in text:
            found = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
            if found:
                variables[found.group(1)] = found.group(2).replace("$::env(FLOW_HOME)", FLOW_HOME).split()
    return variables


# Liberty: output functions, clock pins and sequential cells

def liberty_functions(files):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            depth = 0
            cell = pin = None
            for line in text:
                stripped = line.strip()
                if depth == 1:
                    found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                    if found:
                        cell = cells.setdefault(found.group(1), {"outputs": {}, "clocks": set(), "sequential": False})
                elif depth == 2 and cell is not None:
                    found = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                    pin = found.group(1) if found else None
                    if re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                        cell["sequential"] = True
                elif depth == 3 and cell is not None and pin is not None:
                    found = re.match(r'function\s*:\s*"(.*)"', stripped)
                    if found:
                        cell["outputs"][pin] = found.group(1)
                    if re.match(r"clock\s*:\s*true", stripped):
                        cell["clocks"].add(pin)
                depth += line.count("{") - line.count("}")
                if depth < 2:
                    pin = None
                if depth < 1:
                    cell = None
    return cells


def compile_function(text):
    """Liberty Boolean function to a Python expression over v[pin] and MASK."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "(":
            value = either()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ")+|^":
            if peek() in "*&":
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return either()


# Netlist from a database block, the same for a linked netlist and a layout

def netlist_from_block(block):
    cells = {}
    ports = {}
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in masters:
            masters[name] = {
                "block": bool(master.isBlock()),
                "type": master.getType(),
                "pins": {m.getName(): (m.getIoType(), m.getSigType()) for m in master.getMTerms()},
            }
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = net.getName()
        if not pins:
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = {
            "master": name,
            "pins": pins,
            "location": [x, y],
            "status": inst.getPlacementStatus(),
            "orient": inst.getOrient(),
        }
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        box = bterm.getBBox()
        ports[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "net": net.getName(),
            "location": [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2],
        }
    return {"cells": cells, "ports": ports, "masters": masters}


def read_netlist(variables, path, top):
    from openroad import Design, Tech

    tech = Tech()
    for lef in variables["TECH_LEF"] + variables["SC_LEF"] + variables["ADDITIONAL_LEFS"]:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(path)
    design.link(top)
    return netlist_from_block(design.getBlock())


class Netlist:
    def __init__(self, data, library):
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.masters = data["masters"]
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if self.is_output(cell["master"], pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, set()).add((name, pin))
        for name, port in self.ports.items():
            if port["direction"] == "INPUT":
                self.driver[port["net"]] = ("", name)
            else:
                self.loads.setdefault(port["net"], set()).add(("", name))

    def is_output(self, master, pin):
        return self.masters[master]["pins"][pin][0] == "OUTPUT"

    def kind(self, master):
        """block, sequential, tie, logic or other (fill, taps)"""
        if self.masters[master]["block"]:
            return "block"
        liberty = self.library.get(master)
        if liberty is None:
            return "other"
        if liberty["sequential"]:
            return "sequential"
        if not any(self.masters[master]["pins"][p][0] == "INPUT" for p in self.masters[master]["pins"]):
            return "tie"
        return "logic"

    def is_clock_pin(self, master, pin):
        if self.masters[master]["pins"][pin][1] == "CLOCK":
            return True
        liberty = self.library.get(master)
        return liberty is not None and pin in liberty["clocks"]

    def location(self, net):
        """Where a net starts: its driver's place, or its port's"""
        cell, pin = self.driver.get(net, (None, None))
        if cell is None:
            return None
        if cell == "":
            return self.ports[pin]["location"]
        return self.cells[cell]["location"]


def register_key(name):
    """Register name without yosys's flop type suffix or an ECO prefix"""
    name = re.sub(r"\$_[A-Z0-9]*DFF[A-Z0-9]*_[A-Z0-9]*_$", "", name)
    return re.sub(r"(^|/)eco\d+_", r"\1", name)


def leaf_nets(netlist):
    """Nets that start a cone: input ports, macro and register outputs. Each
    gets a key common to all netlists and whether it is the key's complement."""
    leaves = {}
    for name, port in netlist.ports.items():
        if port["direction"] == "INPUT":
            leaves[port["net"]] = ("port:" + name, False)
    for name, cell in netlist.cells.items():
        kind = netlist.kind(cell["master"])
        if kind not in ("block", "sequential"):
            continue
        for pin, net in cell["pins"].items():
            if not netlist.is_output(cell["master"], pin):
                continue
            function = netlist.library.get(cell["master"], {}).get("outputs", {}).get(pin, "")
            if kind == "sequential" and re.fullmatch(r"IQN?", function):
                leaves[net] = ("reg:" + register_key(name), False)
            elif kind == "sequential" and re.fullmatch(r"IQNN|!IQN?", function):
                leaves[net] = ("reg:" + register_key(name), True)
            else:
                leaves[net] = (f"pin:{name}/{pin}", False)
    return leaves


class Patterns:
    """Random values of every leaf. The first patterns hold each counterexample
    of an earlier round and 255 neighbours of it, in which every leaf differs
    with a probability of 1 in 32, so that the next round sees many patterns
    on either side of the condition that the counterexample met."""

    NEIGHBOURS = 256

    def __init__(self, seed):
        self.seed = seed
        self.found = []

    def value(self, key):
        draw = random.Random(f"{self.seed}:{key}")
        value = draw.getrandbits(PATTERNS)
        whole = (1 << self.NEIGHBOURS) - 1
        for index, pattern in enumerate(self.found):
            flips = whole
            for _ in range(5):
                flips &= draw.getrandbits(self.NEIGHBOURS)
            bits = (whole if pattern.get(key) else 0) ^ (flips & ~1)
            shift = index * self.NEIGHBOURS
            value = value & ~(whole << shift) | (bits << shift)
        return value


# Simulation over the patterns at every leaf

def simulate(netlist, patterns, functions):
    values = {}
    for net, (key, inverted) in leaf_nets(netlist).items():
        values[net] = patterns.value(key) ^ (MASK if inverted else 0)

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            cell_name, pin = netlist.driver.get(top, (None, None))
            if cell_name is None:
                values[top] = 0
                stack.pop()
                continue
            cell = netlist.cells[cell_name]
            waiting = [n for p, n in cell["pins"].items()
                       if not netlist.is_output(cell["master"], p) and n not in values]
            if waiting:
                stack.extend(waiting)
                if len(stack) > 200000:
                    raise SystemExit(f"Combinational loop through {cell_name}")
                continue
            inputs = {p: values[n] for p, n in cell["pins"].items() if not netlist.is_output(cell["master"], p)}
            for output, function in functions[cell["master"]].items():
                if output in cell["pins"]:
                    values[cell["pins"][output]] = function(inputs, MASK)
            stack.pop()

    for net in list(netlist.driver):
        evaluate(net)
    return values


# Proof with ABC: two netlists over the same leaves are equal at every sink

def write_blif(netlist, path, inputs, outputs, functions):
    index = {key: number for number, key in enumerate(inputs)}
    names = {}

    def name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    tables = {}
    with open(path, "w") as text:
        text.write(".model tcm_port\n.inputs " + " ".join(f"i{n}" for n in range(len(inputs))) + "\n")
        text.write(".outputs " + " ".join(f"o{n}" for n in range(len(outputs))) + "\n")
        driven = set()
        for net, (key, inverted) in leaf_nets(netlist).items():
            text.write(f".names i{index[key]} {name(net)}\n{'0' if inverted else '1'} 1\n")
            driven.add(net)
        for cell_name, cell in netlist.cells.items():
            master = cell["master"]
            if netlist.kind(master) not in ("logic", "tie"):
                continue
            pins = sorted(p for p in netlist.masters[master]["pins"] if netlist.masters[master]["pins"][p][0] == "INPUT"
                          and netlist.masters[master]["pins"][p][1] not in ("POWER", "GROUND"))
            for output, function in functions[master].items():
                if output not in cell["pins"]:
                    continue
                if (master, output) not in tables:
                    rows = []
                    for row in range(1 << len(pins)):
                        bits = {pin: (row >> k) & 1 for k, pin in enumerate(pins)}
                        if function(bits, 1):
                            rows.append("".join(str(bits[pin]) for pin in pins))
                    tables[master, output] = rows
                nets = [name(cell["pins"][pin]) if pin in cell["pins"] else name(f"{cell_name}/{pin} open")
                        for pin in pins]
                text.write(".names " + " ".join(nets + [name(cell["pins"][output])]) + "\n")
                for row in tables[master, output]:
                    text.write((f"{row} 1" if pins else "1") + "\n")
                driven.add(cell["pins"][output])
        for number, net in enumerate(outputs):
            text.write(f".names {name(net)} o{number}\n1 1\n")
        for net in list(names):
            if net not in driven:
                text.write(f".names {names[net]}\n")
        text.write(".end\n")


def prove(first, second, inputs, work):
    """None when ABC proves every output equal, else the failing outputs and
    the inputs of the counterexample"""
    result = subprocess.run(["yosys-abc", "-c", f"cec {first} {second}"], capture_output=True, text=True, cwd=work)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return None
    failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", text)
    pattern = re.search(r"Input pattern:\s*(.*)", text)
    if not failed or not pattern:
        raise SystemExit("ABC neither proved nor disproved the netlists equal:\n" + text[-2000:])
    outputs = [int(item[1:]) for item in failed.group(1).split() if re.fullmatch(r"o\d+", item)]
    ones = {inputs[int(re.search(r"(\d+)=1$", item).group(1))] for item in pattern.group(1).split()
            if item.endswith("=1")}
    return outputs, {key: 1 for key in ones}


def sinks(netlist):
    """Every point whose function the ECO may change: register D pins, macro
    and clock gate inputs, and output ports, by a key common to all netlists"""
    points = {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(cell["master"])
        if kind not in ("block", "sequential"):
            continue
        for pin, net in cell["pins"].items():
            if netlist.is_output(cell["master"], pin) or netlist.is_clock_pin(cell["master"], pin):
                continue
            if kind == "block" or "GCLK" in netlist.masters[cell["master"]]["pins"]:
                points[f"pin:{name}/{pin}"] = (name, pin, net)
            elif pin not in SCAN_PINS and not name.startswith("scan_lockup"):
                points[f"reg:{register_key(name)}/{pin}"] = (name, pin, net)
    for name, port in netlist.ports.items():
        if port["direction"] == "OUTPUT" and not SKIPPED_PORTS.match(name):
            points["port:" + name] = ("", name, port["net"])
    return points


def compile_library(library, netlists):
    functions = {}
    for netlist in netlists:
        for master in netlist.masters:
            if master in functions:
                continue
            kind = netlist.kind(master)
            functions[master] = {}
            if kind in ("logic", "tie"):
                for pin, text in library[master]["outputs"].items():
                    functions[master][pin] = eval("lambda v, MASK: " + compile_function(text))
    return functions


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# The patch

WINDOW = (1 << 512) - 1
UNREACHABLE = 10 ** 6
AND_CELLS = {2: "AND2x2", 3: "AND3x1", 4: "AND4x1", 5: "AND5x1"}


class Patch:
    def __init__(self, start, new, block, prefix, new_values, start_values, functions):
        self.start = start
        self.new = new
        self.block = block
        self.prefix = prefix
        self.new_values = new_values
        self.values = start_values
        self.functions = functions
        self.commands = []
        self.created = {}
        self.created_nets = set()
        self.touched = set()
        self.memo = {}
        self.inverted = {}
        self.count = 0
        self.reused = 0

        # Existing nets by function, and a short window of each for a quick
        # first test of the bounds below
        self.by_value = {}
        self.windows = []
        for net, value in start_values.items():
            if start.driver.get(net, (None, None))[0] is None:
                continue
            self.add_value(net, value)

    def add_value(self, net, value):
        self.values[net] = value
        self.by_value.setdefault(hash(value), []).append(net)
        self.windows.append((value & WINDOW, net))

    def fresh_name(self, hint, kind):
        hierarchy = hint.rsplit("/", 1)[0] + "/" if "/" in hint else ""
        while True:
            self.count += 1
            name = f"{hierarchy}{self.prefix}_{kind}{self.count}"
            if name not in self.start.cells and self.block.findInst(name) is None \
                    and self.block.findNet(name) is None and name not in self.created_nets:
                return name

    def create_cell(self, name, master, anchor):
        self.created[name] = {"master": master, "pins": {}, "location": list(anchor)}
        self.commands.append(f"eco_cell {{{name}}} {master}")

    def create_net(self, hint):
        name = self.fresh_name(hint, "net")
        self.created_nets.add(name)
        self.commands.append(f"eco_net {{{name}}}")
        return name

    def is_output(self, master, pin):
        if master not in self.start.masters:
            found = self.block.getDataBase().findMaster(master)
            if found is None:
                raise SystemExit(f"Master {master} not found")
            self.start.masters[master] = {
                "block": False, "type": found.getType(),
                "pins": {m.getName(): (m.getIoType(), m.getSigType()) for m in found.getMTerms()}}
        return self.start.is_output(master, pin)

    def connect(self, cell, pin, net):
        if cell in self.created:
            self.created[cell]["pins"][pin] = net
            output = self.is_output(self.created[cell]["master"], pin)
        else:
            old = self.start.cells[cell]["pins"].get(pin)
            if old is not None:
                self.start.loads.get(old, set()).discard((cell, pin))
                self.touched.add(old)
            self.start.cells[cell]["pins"][pin] = net
            output = self.start.is_output(self.start.cells[cell]["master"], pin)
        if output:
            self.start.driver[net] = (cell, pin)
        else:
            self.start.loads.setdefault(net, set()).add((cell, pin))
        self.touched.add(net)
        self.commands.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")

    def gate(self, hint, master, inputs, anchor):
        """A new cell on existing or new nets, driving a new net"""
        name = self.fresh_name(hint, "")
        self.create_cell(name, master, anchor)
        output = self.create_net(hint)
        self.connect(name, "Y", output)
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        if master not in self.functions:
            self.functions[master] = {pin: eval("lambda v, MASK: " + compile_function(text))
                                      for pin, text in self.start.library[master]["outputs"].items()}
        self.add_value(output, self.functions[master]["Y"]({p: self.values[n] for p, n in inputs.items()}, MASK))
        return output

    def invert(self, net, anchor):
        if net not in self.inverted:
            self.inverted[net] = self.gate(net, "INVx1_ASAP7_75t_L", {"A": net}, anchor)
        return self.inverted[net]

    def place(self, net, anchor):
        cell, pin = self.start.driver.get(net, (None, None))
        if cell in self.created:
            return self.created[cell]["location"]
        return self.start.location(net) or anchor

    def nearest(self, candidates, anchor):
        return min(candidates, key=lambda net: distance(self.place(net, anchor), anchor))

    def existing(self, value):
        return [n for n in self.by_value.get(hash(value), []) if self.values[n] == value]

    def cost(self, net, cache):
        """Cells needed to build a new net from existing ones, roughly"""
        if net in self.memo:
            return 0
        if net in cache:
            return cache[net]
        cache[net] = UNREACHABLE
        value = self.new_values[net]
        if self.existing(value):
            cache[net] = 0
            return 0
        cell_name, pin = self.new.driver.get(net, (None, None))
        if not cell_name or self.new.kind(self.new.cells[cell_name]["master"]) != "logic":
            return UNREACHABLE
        if self.existing(MASK ^ value):
            cache[net] = 1
            return 1
        cell = self.new.cells[cell_name]
        total = 1 + sum(self.cost(n, cache) for p, n in cell["pins"].items()
                        if not self.new.is_output(cell["master"], p))
        cache[net] = min(total, UNREACHABLE)
        return cache[net]

    def realize(self, net, anchor):
        """A net of the start database with the function of this new net,
        found among the existing ones or built from a copy of its driver"""
        if net in self.memo:
            return self.memo[net]
        value = self.new_values[net]
        exact = self.existing(value)
        if exact:
            self.reused += 1
            self.memo[net] = self.nearest(exact, anchor)
            return self.memo[net]
        cell_name, pin = self.new.driver[net]
        if cell_name == "":
            raise SystemExit(f"Port {pin} has no counterpart in the start database")
        cell = self.new.cells[cell_name]
        kind = self.new.kind(cell["master"])
        if kind in ("sequential", "block"):
            raise SystemExit(f"Output {cell_name}/{pin} has no counterpart in the start database")
        complement = self.existing(MASK ^ value)
        if complement and kind == "logic":
            self.memo[net] = self.invert(self.nearest(complement, anchor), anchor)
            return self.memo[net]
        inputs = {p: n for p, n in cell["pins"].items() if not self.new.is_output(cell["master"], p)}
        outputs = {p: n for p, n in cell["pins"].items() if self.new.is_output(cell["master"], p)}

        # A buffer of the new netlist is not copied
        same = [n for n in inputs.values() if self.new_values[n] == value]
        if same and len(outputs) == 1:
            self.memo[net] = self.realize(same[0], anchor)
            return self.memo[net]
        name = self.fresh_name(cell_name, "")
        self.create_cell(name, cell["master"], anchor)
        for pin, other_net in outputs.items():
            output = self.create_net(cell_name)
            self.memo[other_net] = output
            self.connect(name, pin, output)
        for pin, other_net in inputs.items():
            self.connect(name, pin, self.realize(other_net, anchor))
        for pin, other_net in outputs.items():
            self.add_value(self.memo[other_net], self.new_values[other_net])
        return self.memo[net]

    def literals(self, low, high, anchor):
        """Existing nets, or their complements, whose AND lies between two
        bounds: every pattern of low set and none outside high. Greedy, each
        step taking the net that clears most of the patterns still wrong."""
        short_low = low & WINDOW
        candidates = []
        for short, net in self.windows:
            for inverted in (False, True):
                window = (WINDOW ^ short) if inverted else short
                if short_low & ~window == 0:
                    value = self.values[net]
                    value = MASK ^ value if inverted else value
                    if low & ~value == 0:
                        candidates.append((net, inverted, value))
        chosen = []
        current = MASK
        while current & ~high:
            wrong = current & ~high

            def merit(candidate):
                net, inverted, value = candidate
                cleared = (wrong & ~value).bit_count()
                extra = inverted and net not in self.inverted
                return (cleared, -extra, -distance(self.place(net, anchor), anchor))

            best = max(candidates, key=merit, default=None)
            if best is None or (wrong & ~best[2]) == 0 or len(chosen) == 8:
                return None
            chosen.append(best)
            current &= best[2]
        return chosen

    def condition(self, low, high, anchor, hint):
        """A net between two bounds: an existing one, or an AND of existing
        nets and complements. None when no such AND is found."""
        choice = self.literals(low, high, anchor)
        if choice is None:
            return None
        nets = [self.invert(net, anchor) if inverted else net for net, inverted, _ in choice]
        while len(nets) > 1:
            group, nets = nets[:5], nets[5:]
            master = AND_CELLS[len(group)] + "_ASAP7_75t_L"
            pins = ["A", "B", "C", "D", "E"][:len(group)]
            nets.append(self.gate(hint, master, dict(zip(pins, group)), anchor))
        return nets[0]


def build(start, new, block, prefix, new_values, start_values, functions, changed, start_sinks, new_sinks, say):
    """The patch of one round: new cells and connections in the model of the
    start database, and the commands that make them"""
    work = Patch(start, new, block, prefix, new_values, start_values, functions)

    # New registers: the scan twin of the synthesized flop, named after it
    flops = {}
    for key in changed:
        if key.startswith("reg:") and key not in start_sinks:
            cell_name = new_sinks[key][0]
            master = new.cells[cell_name]["master"]
            found = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master)
            if not found:
                raise SystemExit(f"New register {cell_name} is a {master}, which has no scan twin")
            hierarchy, leaf = cell_name.rsplit("/", 1) if "/" in cell_name else ("", cell_name)
            name = f"{hierarchy}/{prefix}_{leaf}" if hierarchy else f"{prefix}_{leaf}"
            anchor = anchor_of_new_register(new, start, cell_name)
            work.create_cell(name, f"SDF{found.group(1)}x{found.group(2)}_ASAP7_75t_{found.group(3)}", anchor)
            flops[cell_name] = name
            for pin, net in new.cells[cell_name]["pins"].items():
                if new.is_output(master, pin):
                    output = work.create_net(name)
                    work.memo[net] = output
                    work.connect(name, pin, output)

    # Where the new function of a sink only sets or only clears the old one,
    # the old net stays and one gate adds a condition, which the sinks of one
    # change share. Other sinks get a copy of their new cone.
    clusters = []
    copied = []
    for key in changed:
        if key not in start_sinks:
            copied.append(key)
            continue
        wanted, old = new_values[new_sinks[key][2]], start_values[start_sinks[key][2]]
        if wanted & ~old == 0:
            form, low, high = "clear", old & ~wanted, MASK ^ wanted
        elif old & ~wanted == 0:
            form, low, high = "set", wanted & ~old, wanted
        else:
            copied.append(key)
            continue
        for cluster in clusters:
            if (cluster["low"] | low) & ~(cluster["high"] & high) == 0:
                cluster["low"] |= low
                cluster["high"] &= high
                cluster["sinks"].append((key, form))
                break
        else:
            clusters.append({"low": low, "high": high, "sinks": [(key, form)]})

    old_nets = {}

    def rewire(key, net):
        cell, pin, old_net = start_sinks[key]
        if cell == "":
            raise SystemExit(f"Output port {pin} changes, which is not handled")
        old_nets[old_net] = key
        work.connect(cell, pin, net)

    for cluster in clusters:
        sinks_here = [start_sinks[key] for key, _ in cluster["sinks"]]
        anchor = [sum(start.cells[cell]["location"][i] for cell, _, _ in sinks_here) // len(sinks_here)
                  for i in (0, 1)]
        literals = work.literals(cluster["low"], cluster["high"], anchor)
        copies = sum(work.cost(new_sinks[key][2], {}) for key, _ in cluster["sinks"])
        if literals is not None:
            cells = len(cluster["sinks"]) + math.ceil((len(literals) - 1) / 4) + sum(
                1 for net, inverted, _ in literals if inverted and net not in work.inverted)
            cells += any(form == "clear" for _, form in cluster["sinks"])
        if literals is None or cells >= copies:
            copied.extend(key for key, _ in cluster["sinks"])
            continue
        before = len(work.created)
        hint = sinks_here[0][2]
        condition = work.condition(cluster["low"], cluster["high"], anchor, hint)
        for key, form in cluster["sinks"]:
            cell, pin, old_net = start_sinks[key]
            driver = start.driver.get(old_net, (None, None))[0]
            flavour = start.cells[driver]["master"].rsplit("_", 1)[1] if driver in start.cells else "L"
            if form == "set":
                net = work.gate(old_net, f"OR2x2_ASAP7_75t_{flavour}", {"A": old_net, "B": condition}, anchor)
            else:
                net = work.gate(old_net, f"AND2x2_ASAP7_75t_{flavour}",
                                {"A": old_net, "B": work.invert(condition, anchor)}, anchor)
            rewire(key, net)
        say(f"  {len(cluster['sinks'])} sinks on one condition of {len(literals)} nets, "
            f"{len(work.created) - before} new cells (copies would take {copies}): "
            + " ".join(key for key, _ in cluster["sinks"]))

    for key in sorted(copied):
        new_cell, pin, new_net = new_sinks[key]
        before = len(work.created)
        if key in start_sinks:
            cell, pin, old_net = start_sinks[key]
            net = work.realize(new_net, start.cells[cell]["location"] if cell else start.location(old_net))
            if net != old_net:
                rewire(key, net)
        else:
            cell = flops[new_cell]
            work.connect(cell, pin, work.realize(new_net, work.created[cell]["location"]))
        say(f"  {key}: copy of its cone, {len(work.created) - before} new cells")

    # Logic that drives nothing any more
    removed_cells = []
    pending = list(old_nets)
    while pending:
        net = pending.pop()
        if start.loads.get(net) or net in work.created_nets:
            continue
        cell_name, pin = start.driver.get(net, (None, None))
        if not cell_name:
            continue
        cell = start.cells[cell_name]
        if start.kind(cell["master"]) not in ("logic", "tie") or cell_name in removed_cells:
            continue
        outputs = [n for p, n in cell["pins"].items() if start.is_output(cell["master"], p)]
        if any(start.loads.get(n) for n in outputs):
            continue
        inputs = [n for p, n in cell["pins"].items() if not start.is_output(cell["master"], p)]
        if any(start.driver.get(n, (None,))[0] == "" for n in inputs):
            continue
        removed_cells.append(cell_name)
        for p, n in cell["pins"].items():
            start.loads.get(n, set()).discard((cell_name, p))
            work.touched.add(n)
        work.commands.append(f"eco_remove {{{cell_name}}}")
        pending.extend(inputs)

    # New cells stand at the mean place of the drivers of their inputs and
    # the loads of their outputs, a few rounds from the sink
    for _ in range(4):
        for name, cell in work.created.items():
            points = []
            for pin, net in cell["pins"].items():
                if work.is_output(cell["master"], pin):
                    others = start.loads.get(net, set())
                else:
                    others = {start.driver.get(net, (None, None))}
                for other, other_pin in others:
                    if other is None or other == name:
                        continue
                    if other in work.created:
                        points.append(work.created[other]["location"])
                    elif other == "":
                        points.append(start.ports[other_pin]["location"])
                    elif other in start.cells:
                        points.append(start.cells[other]["location"])
            if points:
                cell["location"] = [sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points)]

    # New registers join the nearest clock leaf of their own tree and a scan chain
    for new_name, name in flops.items():
        join_clock_and_chain(work, new, start, new_name, name)

    for name, cell in work.created.items():
        start.cells[name] = {"master": cell["master"], "pins": dict(cell["pins"]),
                             "location": cell["location"], "status": "PLACED", "orient": "R0"}
    for name in removed_cells:
        del start.cells[name]
    patched = Netlist({"cells": start.cells, "ports": start.ports, "masters": start.masters}, start.library)
    return work, removed_cells, patched


def patch(arguments):
    vars_path, start_path, base_path, new_path, prefix, out = arguments
    variables = orfs_variables(vars_path)
    library = liberty_functions(variables["WC_LIB_FILES"])

    db = odb.dbDatabase.create()
    odb.read_db(db, start_path)
    block = db.getChip().getBlock()
    with open(base_path) as text:
        base = Netlist(json.load(text), library)
    with open(new_path) as text:
        new = Netlist(json.load(text), library)
    start_text = json.dumps(netlist_from_block(block))
    start = Netlist(json.loads(start_text), library)
    functions = compile_library(library, [base, new, start])
    report = open(os.path.join(out, "patch.rpt"), "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # The start database must compute what its own netlist does
    base_sinks, new_sinks, start_sinks = sinks(base), sinks(new), sinks(start)
    removed = sorted(k for k in base_sinks if k not in new_sinks)
    missing = sorted(k for k in base_sinks if k not in start_sinks)
    say(f"Sinks: base {len(base_sinks)}, new {len(new_sinks)}, start database {len(start_sinks)}")
    if missing:
        raise SystemExit(f"The start database lacks {len(missing)} sinks of its netlist, {missing[0]} first")
    if removed:
        raise SystemExit(f"Sinks that the new netlist drops are not handled: {removed[:5]}")
    inputs = sorted({key for netlist in (base, new, start) for key, _ in leaf_nets(netlist).values()})
    keys = sorted(base_sinks)
    write_blif(base, os.path.join(out, "base.blif"), inputs, [base_sinks[k][2] for k in keys], functions)
    write_blif(start, os.path.join(out, "start.blif"), inputs, [start_sinks[k][2] for k in keys], functions)
    differs = prove("base.blif", "start.blif", inputs, out)
    if differs:
        raise SystemExit("The start database does not compute its own netlist at "
                         + ", ".join(keys[n] for n in differs[0][:10]))
    say("The start database computes its netlist at every sink (ABC cec)")

    # Rounds of patch and proof. A counterexample joins the patterns, so that
    # the next round sees the sinks and nets that it tells apart.
    patterns = Patterns(1)
    keys = sorted(new_sinks)
    for round_number in range(1, 9):
        start = Netlist(json.loads(start_text), library)
        start_sinks = sinks(start)
        base_values = simulate(base, patterns, functions)
        new_values = simulate(new, patterns, functions)
        start_values = simulate(start, patterns, functions)
        changed = sorted(k for k in new_sinks if k not in base_sinks
                         or new_values[new_sinks[k][2]] != base_values[base_sinks[k][2]])
        del base_values
        say(f"Round {round_number}: {len(changed)} sinks changed from the base netlist")
        for key in changed:
            say(f"  changed {key}")
        work, removed_cells, patched = build(start, new, block, prefix, new_values, start_values, functions,
                                             changed, start_sinks, new_sinks, say)
        functions.update(compile_library(library, [patched]))
        patched_sinks = sinks(patched)
        absent = [k for k in keys if k not in patched_sinks]
        if absent:
            raise SystemExit(f"The patched database lacks {len(absent)} sinks, {absent[0]} first")
        write_blif(new, os.path.join(out, "new.blif"), inputs, [new_sinks[k][2] for k in keys], functions)
        write_blif(patched, os.path.join(out, "patched.blif"), inputs, [patched_sinks[k][2] for k in keys],
                   functions)
        differs = prove("new.blif", "patched.blif", inputs, out)
        if differs is None:
            say(f"Round {round_number}: the patched database computes the new netlist at every sink (ABC cec)")
            break
        say(f"Round {round_number}: the patch differs from the new netlist at "
            + ", ".join(keys[n] for n in differs[0][:10]))
        patterns.found.append(differs[1])
    else:
        raise SystemExit("No patch proved equal to the new netlist in eight rounds")

    with open(os.path.join(out, "patch.tcl"), "w") as script:
        script.write(f"# {prefix}: {len(work.created)} cells added, {len(removed_cells)} removed (generated by eco_cones.py)\n")
        for line in work.commands:
            script.write(line + "\n")
        for name, cell in work.created.items():
            script.write(f"eco_place {{{name}}} {cell['location'][0]} {cell['location'][1]}\n")
        nets = sorted(n for n in work.touched if n in start.driver or n in start.loads or n in work.created_nets)
        script.write("set eco_nets {\n")
        for net in nets:
            script.write(f"  {{{net}}}\n")
        script.write("}\n")
    say(f"Cells added: {len(work.created)}, removed: {len(removed_cells)}, nets reused: {work.reused}, "
        f"nets touched: {len(work.touched)}")
    for name in removed_cells:
        say(f"  removed {name}")
    report.close()


def anchor_of_new_register(new, start, cell_name):
    """The mean place of the nearest sinks and registers of the start
    database that the new register feeds, or else of those that feed it"""
    registers = {register_key(n): n for n, c in start.cells.items() if start.kind(c["master"]) == "sequential"}
    for forward in (True, False):
        seen = set()
        frontier = [cell_name]
        for _ in range(8):
            found = []
            following = []
            for name in frontier:
                cell = new.cells[name]
                for pin, net in cell["pins"].items():
                    if new.is_output(cell["master"], pin) != forward:
                        continue
                    neighbours = new.loads.get(net, set()) if forward else {new.driver.get(net, (None, None))}
                    for other, _ in neighbours:
                        if not other or other in seen:
                            continue
                        seen.add(other)
                        kind = new.kind(new.cells[other]["master"])
                        if kind in ("sequential", "block"):
                            match = other if kind == "block" else registers.get(register_key(other))
                            if match in start.cells:
                                found.append(start.cells[match]["location"])
                        else:
                            following.append(other)
            if found:
                return [sum(p[0] for p in found) // len(found), sum(p[1] for p in found) // len(found)]
            frontier = following
    raise SystemExit(f"No place found for the new register {cell_name}")


def clock_root(netlist, net):
    """The first driver above a clock net that is not a buffer or inverter"""
    for _ in range(64):
        cell_name, pin = netlist.driver.get(net, (None, None))
        if cell_name is None:
            return None
        if cell_name == "":
            return "port:" + pin
        cell = netlist.cells[cell_name]
        inputs = [n for p, n in cell["pins"].items() if not netlist.is_output(cell["master"], p)]
        if netlist.kind(cell["master"]) != "logic" or len(inputs) != 1:
            return cell_name
        net = inputs[0]
    return None


def join_clock_and_chain(work, new, start, new_name, name):
    cell = work.created[name]
    clock_pin = next(p for p in new.cells[new_name]["pins"] if new.is_clock_pin(new.cells[new_name]["master"], p))
    root = clock_root(new, new.cells[new_name]["pins"][clock_pin])

    # The nearest scan flop of the same tree, whose chain successor is a scan
    # flop of the same tree too, and neither a synchronizer stage
    successor = {}
    for other, other_cell in start.cells.items():
        if not other_cell["master"].startswith("SDF") or "SI" not in other_cell["pins"]:
            continue
        driver, pin = start.driver.get(other_cell["pins"]["SI"], (None, None))
        if driver in start.cells and start.cells[driver]["master"].startswith("SDF"):
            successor[driver] = other
    candidates = []
    for flop, following in sorted(successor.items()):
        if "sync_stage" in flop or "sync_stage" in following:
            continue
        flop_cell = start.cells[flop]
        if clock_root(start, flop_cell["pins"]["CLK"]) != root:
            continue
        if clock_root(start, start.cells[following]["pins"]["CLK"]) != root:
            continue
        candidates.append((distance(flop_cell["location"], cell["location"]), flop, following))
    if not candidates:
        raise SystemExit(f"No scan flop on the clock tree of {new_name} to chain it to")
    _, flop, following = min(candidates)
    flop_cell = start.cells[flop]
    work.connect(name, "CLK", flop_cell["pins"]["CLK"])
    work.connect(name, "SE", flop_cell["pins"]["SE"])
    work.connect(name, "SI", flop_cell["pins"]["QN"])
    work.connect(following, "SI", cell["pins"]["QN"])
    print(f"  {name}: clock leaf {flop_cell['pins']['CLK']}, chain {flop} -> {name} -> {following}")


def main():
    mode = sys.argv[1]
    if mode == "netlist":
        vars_path, netlist_path, out = sys.argv[2:5]
        data = read_netlist(orfs_variables(vars_path), netlist_path, "tcm_port")
        with open(out + ".tmp", "w") as text:
            json.dump(data, text)
        os.replace(out + ".tmp", out)
    elif mode == "patch":
        patch(sys.argv[2:8])
    else:
        raise SystemExit(f"Unknown mode {mode}")


if __name__ == "__main__":
    main()
