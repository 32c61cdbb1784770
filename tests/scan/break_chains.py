#!/usr/bin/env python3
"""Copy of a netlist with the scan defects of a case file, for the scan self-test"""

import re
import sys


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return re.escape(name) + r"\s*\("
    return re.escape("\\" + name) + r"\s+\("


def find_instance(text, name):
    matches = list(re.finditer(r"^\s*\w+\s+" + verilog_name(name) + r".*?\)\s*;",
                               text, re.MULTILINE | re.DOTALL))
    if len(matches) != 1:
        raise SystemExit(f"instance {name}: found {len(matches)} times in the netlist")
    return matches[0]


def pin_connection(statement, pin):
    matches = list(re.finditer(r"\." + pin + r"\(([^()]*)\)", statement))
    if len(matches) != 1:
        raise SystemExit(f"pin {pin}: found {len(matches)} times in {statement[:80]}")
    return matches[0]


def reconnect(text, name, pin, net):
    instance = find_instance(text, name)
    statement = instance.group(0)
    connection = pin_connection(statement, pin)
    old_net = connection.group(1)
    statement = statement[:connection.start(1)] + net + statement[connection.end(1):]
    return text[:instance.start()] + statement + text[instance.end():], old_net


def main():
    netlist_path, chains_path, defects_path, broken_path, expected_path = sys.argv[1:6]
    flops = {}
    with open(chains_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "flop":
                flops[(int(fields[1]), int(fields[2]))] = fields[3]
    with open(netlist_path) as handle:
        text = handle.read()

    expected = []
    with open(defects_path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            kind = fields[0]
            places = [(int(fields[i]), int(fields[i + 1])) for i in range(1, len(fields), 2)]
            for place in places:
                if place not in flops:
                    raise SystemExit(f"{line.strip()}: chain {place[0]} has no flop {place[1]}")
            names = [flops[place] for place in places]
            chains = [place[0] for place in places]
            # SI tied low, as if the chain were cut there
            if kind == "cut" and len(names) == 1:
                text, _ = reconnect(text, names[0], "SI", "1'b0")
                expected += [f"trace {chains[0]}", f"simulation {chains[0]}"]
            # SI nets of two flops exchanged
            elif kind == "swap" and len(names) == 2:
                text, first_net = reconnect(text, names[0], "SI", "SCAN_SWAP_PLACEHOLDER")
                text, second_net = reconnect(text, names[1], "SI", first_net)
                text, _ = reconnect(text, names[0], "SI", second_net)
                for chain in chains:
                    expected += [f"trace {chain}", f"simulation {chain}"]
            # SE tied low, so the flop captures D while the others shift
            elif kind == "no_shift" and len(names) == 1:
                text, _ = reconnect(text, names[0], "SE", "1'b0")
                expected += [f"simulation {chains[0]}"]
            else:
                raise SystemExit(f"unknown defect: {line.strip()}")
            print(f"{kind}: {', '.join(f'chain {c} flop {p} ({n})' for (c, p), n in zip(places, names))}")

    with open(broken_path, "w") as handle:
        handle.write(text)
    with open(expected_path, "w") as handle:
        handle.write("\n".join(sorted(set(expected))) + "\n")


if __name__ == "__main__":
    main()
