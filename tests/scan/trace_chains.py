#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_out back to its scan_in"""

import argparse
import json
import sys


class ChainError(Exception):
    pass


def is_constant(bit):
    return isinstance(bit, str)


def cell_kind(cell_type):
    if cell_type.startswith("SDFH"):
        return "scan_flop"
    if cell_type.startswith("SDFL"):
        return "negative_scan_flop"
    if cell_type.startswith("DLL"):
        return "lockup"
    if cell_type.startswith(("BUF", "HB")):
        return "buffer"
    if cell_type.startswith(("INV", "CKINVDC")):
        return "inverter"
    if cell_type.startswith("ICG"):
        return "clock_gate"
    return "other"


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.drivers = {}
        self.shorted = set()
        for port_name, port in self.ports.items():
            if port["direction"] == "input":
                for position, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", port_name, position)
        for cell_name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for position, bit in enumerate(cell["connections"][pin]):
                    if is_constant(bit):
                        continue
                    if bit in self.drivers:
                        self.shorted.add(bit)
                    self.drivers[bit] = (cell_name, pin, position)

    def pin_bit(self, cell_name, pin, position=0):
        bits = self.cells[cell_name]["connections"].get(pin)
        if bits is None or position >= len(bits):
            raise ChainError(f"{self.name}: {cell_name} has no connection on {pin}")
        return bits[position]

    def describe(self, bit):
        driver = self.drivers.get(bit)
        if driver is None:
            return "an undriven net"
        if driver[0] == "port":
            return f"port {driver[1]}[{driver[2]}]"
        return f"{self.cells[driver[0]]['type']} {driver[0]}.{driver[1]}"


class Design:
    def __init__(self, netlist, top):
        self.modules = {name: Module(name, body) for name, body in netlist["modules"].items()
                        if not body.get("attributes", {}).get("blackbox")}
        if top not in self.modules:
            raise ChainError(f"module {top} is not in the netlist")
        self.top = top
        self.chain_cache = {}
        self.clock_cache = {}
        self.unscanned = 0

    # Clock root of one bit: (port name, position, inverted)
    def clock_root(self, module, bit):
        key = (module.name, bit)
        if key in self.clock_cache:
            return self.clock_cache[key]
        inverted = False
        seen = set()
        while True:
            if is_constant(bit):
                raise ChainError(f"{module.name}: clock tied to constant {bit}")
            if bit in seen:
                raise ChainError(f"{module.name}: loop on a clock net at {module.describe(bit)}")
            seen.add(bit)
            driver = module.drivers.get(bit)
            if driver is None:
                raise ChainError(f"{module.name}: clock net is undriven")
            name, pin, position = driver
            if name == "port":
                root = (pin, position, inverted)
                break
            cell_type = module.cells[name]["type"]
            kind = cell_kind(cell_type)
            if kind == "buffer":
                bit = module.pin_bit(name, "A")
            elif kind == "inverter":
                inverted = not inverted
                bit = module.pin_bit(name, "A")
            elif kind == "clock_gate" and pin == "GCLK":
                bit = module.pin_bit(name, "CLK")
            else:
                raise ChainError(f"{module.name}: clock passes through {cell_type} {name}.{pin}")
        self.clock_cache[key] = root
        return root

    def flop_clock(self, module, index, bit):
        try:
            return self.clock_root(module, bit)
        except ChainError as error:
            raise ChainError(f"{module.name} chain {index}: {error}") from None

    # One chain of a module, traced from scan_out[index] back to scan_in[index]
    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.chain_cache:
            return self.chain_cache[key]
        module = self.modules[module_name]
        if "scan_out" not in module.ports or index >= len(module.ports["scan_out"]["bits"]):
            raise ChainError(f"{module_name} has no scan_out[{index}]")
        bit = module.ports["scan_out"]["bits"][index]
        elements = []
        length = 0
        inverted = False
        lockups = 0
        buffers = 0
        clocks = set()
        seen = set()
        while True:
            if is_constant(bit):
                raise ChainError(f"{module_name} chain {index}: reaches constant {bit}")
            if bit in seen:
                raise ChainError(f"{module_name} chain {index}: loop at {module.describe(bit)}")
            if bit in module.shorted:
                raise ChainError(f"{module_name} chain {index}: net with more than one driver "
                                 f"at {module.describe(bit)}")
            seen.add(bit)
            driver = module.drivers.get(bit)
            if driver is None:
                raise ChainError(f"{module_name} chain {index}: reaches an undriven net "
                                 f"after {length} flops from scan_out")
            name, pin, position = driver
            if name == "port":
                if pin == "scan_in" and position == index:
                    break
                raise ChainError(f"{module_name} chain {index}: starts at port {pin}[{position}], "
                                 f"not scan_in[{index}]")
            cell_type = module.cells[name]["type"]
            kind = cell_kind(cell_type)
            if kind == "scan_flop" and pin == "QN":
                length += 1
                inverted = not inverted
                elements.append(("flop", name))
                clocks.add(self.flop_clock(module, index, module.pin_bit(name, "CLK")))
                bit = module.pin_bit(name, "SI")
            elif kind == "lockup" and pin == "Q":
                lockups += 1
                elements.append(("lockup", name))
                bit = module.pin_bit(name, "D")
            elif kind == "buffer":
                buffers += 1
                bit = module.pin_bit(name, "A")
            elif kind == "inverter":
                buffers += 1
                inverted = not inverted
                bit = module.pin_bit(name, "A")
            elif cell_type in self.modules and pin == "scan_out":
                part = self.chain(cell_type, position)
                length += part["length"]
                inverted ^= part["inverted"]
                lockups += part["lockups"]
                buffers += part["buffers"]
                elements.append(("chain", name, position))
                for port_name, port_position, port_inverted in part["clocks"]:
                    root = self.flop_clock(module, index,
                                           module.pin_bit(name, port_name, port_position))
                    clocks.add((root[0], root[1], root[2] ^ port_inverted))
                bit = module.pin_bit(name, "scan_in", position)
            else:
                raise ChainError(f"{module_name} chain {index}: driven by {cell_type} {name}.{pin} "
                                 f"after {length} flops from scan_out")
        elements.reverse()
        result = {"length": length, "inverted": inverted, "lockups": lockups,
                  "buffers": buffers, "clocks": clocks, "elements": elements}
        self.chain_cache[key] = result
        return result

    # Every scan flop of every module on exactly one chain, and every
    # partition chain used exactly once
    def coverage(self, chains):
        errors = []
        used = {}
        flops = set()

        def visit(module_name, index, where, top_index):
            for element in self.chain_cache[(module_name, index)]["elements"]:
                if element[0] == "chain":
                    visit(self.modules[module_name].cells[element[1]]["type"], element[2],
                          where + (element[1],), top_index)
                    continue
                key = where + (element[1],)
                if key in used:
                    errors.append(f"{'/'.join(key)} is on chains {used[key]} and {top_index}")
                used[key] = top_index
                if element[0] == "flop":
                    flops.add(key)

        for index in range(len(chains)):
            visit(self.top, index, (), index)

        def all_flops(module_name, where):
            for cell_name, cell in self.modules[module_name].cells.items():
                if cell["type"] in self.modules:
                    yield from all_flops(cell["type"], where + (cell_name,))
                elif cell_kind(cell["type"]) in ("scan_flop", "negative_scan_flop"):
                    yield where + (cell_name,)

        def state_elements(module_name, where):
            for cell_name, cell in self.modules[module_name].cells.items():
                if cell["type"] in self.modules:
                    yield from state_elements(cell["type"], where + (cell_name,))
                elif cell["type"].startswith(("DFF", "DLL", "DHL")):
                    yield where + (cell_name,)

        self.unscanned = sum(1 for key in state_elements(self.top, ()) if key not in used)
        missing = [key for key in all_flops(self.top, ()) if key not in flops]
        for key in missing[:20]:
            errors.append(f"scan flop {'/'.join(key)} is on no chain")
        if len(missing) > 20:
            errors.append(f"... and {len(missing) - 20} more scan flops on no chain")
        return errors, len(flops), len(used) - len(flops)


def flat_flops(design, module_name, index, prefix=""):
    names = []
    for element in design.chain_cache[(module_name, index)]["elements"]:
        if element[0] == "chain":
            child = design.modules[module_name].cells[element[1]]["type"]
            names += flat_flops(design, child, element[2], prefix + element[1] + "/")
        elif element[0] == "flop":
            names.append(prefix + element[1])
    return names


# DUT instance of the testbench: clocks and scan ports to the testbench,
# shift controls and resets held, every other input low
def dut_instance(module):
    held_high = {"scan_en", "test_mode", "rst_n", "ring_rst_n"}
    lines = [f"{module.name} dut ("]
    connections = []
    for name, port in module.ports.items():
        if name in ("clk", "ring_clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif port["direction"] == "input":
            value = "'1" if name in held_high else "'0"
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list to write")
    parser.add_argument("--parameters", help="testbench parameters to write")
    parser.add_argument("--instance", help="DUT instance to write")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = json.load(handle)
    try:
        design = Design(netlist, arguments.top)
    except ChainError as error:
        print(f"FAIL: {error}")
        return 1
    top = design.modules[arguments.top]
    if "scan_out" not in top.ports or "scan_in" not in top.ports:
        print(f"FAIL: {arguments.top} has no scan_in or scan_out port")
        return 1
    chain_count = len(top.ports["scan_out"]["bits"])

    errors = []
    chains = []
    for index in range(chain_count):
        try:
            chains.append(design.chain(arguments.top, index))
        except ChainError as error:
            errors.append(str(error))
            chains.append(None)

    flop_total = 0
    lockup_total = 0
    if not errors:
        coverage_errors, flop_total, lockup_total = design.coverage(chains)
        errors += coverage_errors

    for index, chain in enumerate(chains):
        if chain is None:
            continue
        ports = sorted({root[0] for root in chain["clocks"]})
        if len(ports) != 1:
            errors.append(f"chain {index}: flops on more than one clock port ({', '.join(ports)})")
        if any(root[2] for root in chain["clocks"]):
            errors.append(f"chain {index}: a flop is clocked through an odd number of inverters")
        if chain["length"] == 0:
            errors.append(f"chain {index}: no flops")

    with open(arguments.chains, "w") as handle:
        handle.write(f"# {arguments.top}: chain length inverted lockups clock\n")
        for index, chain in enumerate(chains):
            if chain is None:
                handle.write(f"chain {index} broken\n")
                continue
            clock = ",".join(sorted({root[0] for root in chain["clocks"]}))
            handle.write(f"chain {index} {chain['length']} {int(chain['inverted'])} "
                         f"{chain['lockups']} {clock}\n")
        for index, chain in enumerate(chains):
            if chain is None:
                continue
            for position, name in enumerate(flat_flops(design, arguments.top, index)):
                handle.write(f"flop {index} {position} {name}\n")

    print(f"{arguments.top}: {chain_count} chains")
    for index, chain in enumerate(chains):
        if chain is None:
            print(f"  chain {index}: broken")
            continue
        clock = ",".join(sorted({root[0] for root in chain["clocks"]}))
        print(f"  chain {index}: {chain['length']} flops, "
              f"{'inverted' if chain['inverted'] else 'not inverted'}, "
              f"{chain['lockups']} lockup latches, {chain['buffers']} buffers and inverters, "
              f"clock {clock}")
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        return 1
    print(f"{flop_total} scan flops and {lockup_total} lockup latches, each on exactly one chain")
    print(f"{design.unscanned} other flops and latches")

    if arguments.parameters:
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inversions = ", ".join(str(int(chain["inverted"])) for chain in chains)
        ring = ", ".join("1" if "ring_clk" in {root[0] for root in chain["clocks"]} else "0"
                         for chain in chains)
        with open(arguments.parameters, "w") as handle:
            handle.write(f"localparam int CHAINS = {chain_count};\n")
            handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
            handle.write(f"localparam bit RING_CLOCK [CHAINS] = '{{{ring}}};\n")
    if arguments.instance:
        with open(arguments.instance, "w") as handle:
            handle.write(dut_instance(top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
