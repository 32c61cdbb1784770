"""Windows of a bench run for power, and the pin activity of one window.

Run as:
  python3 scripts/checks/activity.py window PORTS.vcd BENCH.log   prints FROM_NS TO_NS of the idle window
  python3 scripts/checks/activity.py saif RUN.saif FROM_NS TO_NS OUT.tsv   density and duty of every cell pin
"""

import re
import sys

# Inputs that a quiet design sees change: its clocks, and nothing else
CLOCKS = {"clk", "ring_clk"}
# A quiet span counts from the last input change plus this settling time, in
# which the partitions finish a walk or a register access and close their gates.
SETTLE_NS = 1000.0
# Shortest idle window that gives a power figure, about a thousand cycles
SHORTEST_NS = 800.0
DESIGN_SCOPE = ["power_activity", "bench", "dut"]


def fail(message):
    print(f"activity: {message}")
    sys.exit(1)


def read_vcd(path):
    """Times in ns at which any input of the design other than a clock changes, the end time, and the inputs seen."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header, _, body = text.partition("$enddefinitions")
    unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not unit:
        fail(f"{path} has no timescale")
    scale = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]

    # Ports are the variables of the first scope below the bench shell's dut
    inputs = {}
    for code, name in re.findall(r"\$var\s+\w+\s+\d+\s+(\S+)\s+(\w+)(?:\s*\[[^\]]*\])?\s+\$end", header):
        if name.startswith(("ing", "fsync", "sec_tick", "ring_in", "rst_n", "ring_rst_n", "scan", "test_mode")):
            inputs[code] = name
    if not any(name.startswith("ing") for name in inputs.values()) or "fsync" not in inputs.values():
        fail(f"{path} does not hold the design's inputs")

    changes = []
    time = 0.0
    first = True
    for line in body.splitlines():
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            time = int(line[1:]) * scale
            continue
        if line[0] in "01xzXZ":
            code = line[1:]
        elif line[0] in "bBrR":
            code = line.split()[1]
        else:
            fail(f"unparsed line in {path}: {line}")
        if code in inputs and not first:
            changes.append(time)
        if time > 0:
            first = False
    return changes, time


def window(vcd, log):
    changes, end = read_vcd(vcd)
    text = open(log).read()
    if "BENCH PASS" not in text:
        fail(f"{log} does not end in BENCH PASS")
    spans = []
    for start, stop in zip(changes, changes[1:] + [end]):
        if stop - start - SETTLE_NS >= SHORTEST_NS:
            spans.append((stop - start, start + SETTLE_NS, stop))
    if not spans:
        fail(f"no quiet span of {SETTLE_NS + SHORTEST_NS:.0f} ns in {vcd}")
    length, start, stop = max(spans)
    print(f"{start:.1f} {stop:.1f}")


def saif(path, start, stop, out):
    """Density (transitions a ns) and duty of every cell pin below the design, from one window."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = "\n".join(lines[:20])
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ns|ps|fs)\)", header)
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    if not scale or not duration:
        fail(f"{path} has no TIMESCALE or DURATION")
    per_ns = {"ns": 1, "ps": 1000, "fs": 1000000}[scale.group(2)] / int(scale.group(1))
    recorded = int(duration.group(1))
    if abs(recorded - stop * per_ns) > 2 * per_ns:
        fail(f"{path} ends at {recorded / per_ns:.1f} ns, not at the window's end {stop:.1f} ns")

    # T1 and TC count from $dumpvars, at the window's start, on
    window = recorded - round(start * per_ns)
    scopes = []
    pins = 0
    with open(out, "w") as handle:
        for line in lines:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                scopes.append(line.split(None, 1)[1])
            elif line == "(NET":
                scopes.append(None)
            elif line == ")":
                if scopes:
                    scopes.pop()
            elif line.startswith("(") and "(T0 " in line and len(scopes) > 4 and scopes[:3] == DESIGN_SCOPE:
                entry = re.match(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$", line)
                if not entry:
                    fail(f"unparsed line in {path}: {line}")
                pin = entry.group(1).replace("\\", "")
                instance = "/".join(scopes[3:-1])
                handle.write(f"{instance}\t{pin}\t{int(entry.group(3)) * per_ns / window:.6g}\t"
                             f"{int(entry.group(2)) / window:.6g}\n")
                pins += 1
    if pins == 0:
        fail(f"{path} has no pin below {'/'.join(DESIGN_SCOPE)}")
    print(f"activity: {out} holds {pins} pins over {start:.1f} to {stop:.1f} ns")


if len(sys.argv) == 4 and sys.argv[1] == "window":
    window(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 6 and sys.argv[1] == "saif":
    saif(sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5])
else:
    fail("usage: activity.py window PORTS.vcd BENCH.log | saif RUN.saif FROM_NS TO_NS OUT.tsv")
