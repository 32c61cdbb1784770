#!/usr/bin/env python3
"""Static drop of the top's own cells and macros, from the sign-off's IR reports."""

import csv
import re
import sys
from pathlib import Path

SUPPLY_V = 0.7
TOP_SHARE_PCT = 2.5
PARTITION = re.compile(r"^u_port\d$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def worst_drop(path, net):
    """Worst drop in % of the supply over every terminal but the partitions'."""
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    worst = None
    partitions = {}
    rows = 0
    with path.open(newline="") as handle:
        for row in csv.DictReader(handle):
            rows += 1
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, ValueError):
                fail(f"{path}: unreadable line {rows + 1}")
                return None
            drop = (SUPPLY_V - volts) if net == "VDD" else volts
            if PARTITION.match(row["Instance"]):
                partitions[row["Instance"]] = 100.0 * drop / SUPPLY_V
                continue
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if worst is None:
        fail(f"{path} holds no terminal of the top's own cells")
        return None
    percent = 100.0 * worst[0] / SUPPLY_V
    print(f"{net}: worst drop {percent:.2f}% ({1000 * worst[0]:.1f} mV) at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}) "
          f"over {rows - len(partitions)} terminals")
    for name in sorted(partitions):
        print(f"{net}: {name}, one node at its centre in the analysis, {partitions[name]:.2f}% (not judged here)")
    if percent > TOP_SHARE_PCT:
        fail(f"{net}: drop {percent:.2f}% at {worst[1]} is over the top's share of {TOP_SHARE_PCT}%")
    return percent


def main():
    if len(sys.argv) != 2:
        print("usage: top_ir.py SIGNOFF_DIR")
        return 2
    ir_dir = Path(sys.argv[1]) / "ir"
    for net in ("VDD", "VSS"):
        worst_drop(ir_dir / f"{net}.voltage.csv", net)
    if failures:
        return 1
    print("PASS top IR drop within its share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
