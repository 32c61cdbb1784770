#!/usr/bin/env python3
"""Counts the copies of the top's core reset in a synthesized netlist (Yosys JSON) and the flops that each resets."""
import json
import sys

EXPECTED_COPIES = 39
MOST_FLOPS = 17

netlist = json.load(open(sys.argv[1]))
top = netlist["modules"]["tcm_top"]


def port_bit(name):
    return top["ports"][name]["bits"][0]


def is_flop(cell_type):
    return cell_type.startswith(("$_DFF", "$_SDFF", "$_DLATCH", "$_ALDFF"))


cells = top["cells"]
drivers = {}
loads = {}
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if directions.get(pin) == "output":
                drivers[bit] = (name, pin)
            else:
                loads.setdefault(bit, []).append((name, pin))


def flops_fed_by(source, clock):
    return [name for name, pin in loads.get(source, [])
            if is_flop(cells[name]["type"]) and pin == "D" and cells[name]["connections"]["C"] == [clock]]


def output_bit(name):
    pin = "Q" if "Q" in cells[name]["connections"] else "Y"
    return cells[name]["connections"][pin][0]


# Synchronizer of rst_n on clk, and the flops that copy its output
clock = port_bit("clk")
first = flops_fed_by(port_bit("rst_n"), clock)
second = flops_fed_by(output_bit(first[0]), clock) if len(first) == 1 else []
if len(second) != 1:
    print(f"FAIL  core reset synchronizer not found ({len(first)} first stages)")
    sys.exit(1)
core_reset = output_bit(second[0])
copies = flops_fed_by(core_reset, clock)


# Flops with a copy in the cone of a data, enable or reset input
def reset_flops(source):
    reached = set()
    seen = set()
    pending = [source]
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin in loads.get(bit, []):
            cell_type = cells[name]["type"]
            if is_flop(cell_type):
                if pin != "C":
                    reached.add(name)
            elif cell_type.startswith("$_"):
                for out_pin, bits in cells[name]["connections"].items():
                    if cells[name]["port_directions"].get(out_pin) == "output":
                        pending.extend(bits)
    return reached


counts = sorted((len(reset_flops(output_bit(copy))), copy) for copy in copies)
direct = reset_flops(core_reset) - set(copies)
most = counts[-1][0] if counts else 0
print(f"      {len(copies)} copies of the core reset, {EXPECTED_COPIES} expected")
print(f"      flops reset by one copy: at most {most} ({counts[-1][1] if counts else 'none'}), {MOST_FLOPS} allowed")
print(f"      flops reset straight from the synchronizer: {len(direct)}")
print(f"FIGURE reset_copies {len(copies)}")
print(f"FIGURE reset_copy_most_flops {most}")
good = len(copies) == EXPECTED_COPIES and most <= MOST_FLOPS and not direct
sys.exit(0 if good else 1)
