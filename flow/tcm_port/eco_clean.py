"""Clean-up of an ECO's route with every net visible to the router.

The route stage (eco_route.py) holds every untouched net as special wiring,
and the detailed router checks no corner spacing and no end-of-line keep-out
against special wiring: ECO 1's route ended with 0 markers in the router's
count and 319 such markers between new and held wires in a fresh check.
Here every net is a plain net with its wires, and one router session over
the whole partition starts from them as routed and repairs what it finds.

Two other forms were tried on ECO 1 and stopped. Plain nets within 0.3 um
and then 0.06 um of the changed wiring, with the rest held, left 2,000 to
3,200 markers in the router's first pass over 7,600 to 12,900 plain nets,
and a scan-enable pin whose net was plain had no access point (DRT-1231),
since the pins of held nets are taken off for the router and a pin's access
is worked out once for all instances of a cell.

Run with openroad -python:
  eco_clean.py ORFS_VARS START.odb ROUTED.odb CLEAN.odb REPORTS
"""

import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import find_net, markers, read, router_session, signal_nets, wire_shapes  # noqa: E402

vars_path, start_path, routed_path, clean_path, reports = sys.argv[1:6]
# On ECO 1 the router's first four passes took 160 markers to 93 in about 40
# minutes; its later passes over large tiles, 23 minutes each, left the 93
# as they were. A session therefore ends after four passes, and the nets at
# the markers it counts lose their wires and route again in
# the next one, where the router routes them as new nets among all others.
PASSES = 4
# A stop at a pin without access (DRT-1231) is met as the flow's guide
# says: that pin's net loses its wire and the session runs again
SESSIONS = 5


def wires(block):
    return {net.getName(): hash(tuple(sorted(wire_shapes(net)))) for net in signal_nets(block)}


start_db, start_block = read(start_path)
start_wires = wires(start_block)
odb.dbDatabase.destroy(start_db)
db, block = read(routed_path)
routed_wires = wires(block)
print(f"Routed: {sum(1 for name, wire in routed_wires.items() if start_wires.get(name) != wire)} nets differ from "
      f"the start")
dbu = block.getDbUnitsPerMicron()


def destroy(net, why):
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    print(f"Session {attempt}: {why}, net {net.getName()} to route again")


for attempt in range(1, SESSIONS + 1):
    round_input = os.path.join(reports, f"clean_{attempt}_in.odb")
    round_output = os.path.join(reports, f"clean_{attempt}_out.odb")
    report = os.path.join(reports, f"clean_drc_{attempt}.rpt")
    odb.write_db(db, round_input)
    odb.dbDatabase.destroy(db)
    failed = router_session(vars_path, round_input, round_output, report,
                            os.path.join(reports, f"clean_{attempt}_error.txt"), PASSES, openroad.thread_count(),
                            os.path.join(reports, f"clean_{attempt}.log"))
    os.remove(round_input)
    db, block = read(round_output)
    os.remove(round_output)
    if failed:
        pins = re.findall(r"Pin (\S+) does not have access point", failed)
        if not pins:
            raise SystemExit(f"Detailed route failed: {failed}")
        for pin in pins:
            inst_name, _, pin_name = pin.rpartition("/")
            inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
            if inst is None or inst.findITerm(pin_name) is None or inst.findITerm(pin_name).getNet() is None:
                raise SystemExit(f"Net of pin {pin} not found")
            destroy(inst.findITerm(pin_name).getNet(), f"DRT-1231 at {pin}")
        continue
    # A marker counts once one of its nets differs from the start, or when
    # none of its nets is a rail or has a non-default rule. Markers at rails
    # or at such nets are left where every net is as it was:
    # the router holds a clock net to its rule's doubled spacing, sign-off to
    # the LEF's, and in ECO 1 no pass cleared those against the rails near
    # the die's edge. Sign-off's routing check of ECO 1 found the two
    # end-of-line markers between unchanged plain nets that the start
    # already had, since its tiles fell elsewhere.
    changed = {name for name, wire in wires(block).items() if start_wires.get(name) != wire}
    found = markers(report, dbu)

    def counts(names):
        nets = [find_net(block, name) for name in names]
        if any(net is not None and net.getName() in changed for net in nets):
            return True
        return bool(nets) and all(net is not None and net.getSigType() not in ("POWER", "GROUND")
                                  and not net.isSpecial() and net.getNonDefaultRule() is None for net in nets)

    counted = [marker for marker in found if counts(marker[1])]
    print(f"Session {attempt}: {len(counted)} markers counted, {len(found) - len(counted)} at rails or clock "
          f"nets as they were, {len(changed)} nets differ from the start")
    if not counted:
        break
    # Each counted marker's signal nets route again, clock nets aside, whose
    # wires stay unless the clock net is the changed one
    for name in sorted({name for marker in counted for name in marker[1]}):
        net = find_net(block, name)
        if net is None:
            raise SystemExit(f"Net {name} of a marker not found")
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if net.getSigType() == "CLOCK" and net.getName() not in changed:
            continue
        destroy(net, "marker")
else:
    raise SystemExit(f"The partition is not clean after {SESSIONS} router sessions")

unrouted = [net.getName() for net in signal_nets(block)
            if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
clean_wires = wires(block)
print(f"Clean: {len(unrouted)} nets without wires, "
      f"{sum(1 for name, wire in clean_wires.items() if routed_wires.get(name) != wire)} nets changed here, "
      f"{sum(1 for name, wire in clean_wires.items() if start_wires.get(name) != wire)} differ from the start")
if unrouted:
    raise SystemExit("The partition has nets without wires after the router sessions")
odb.write_db(db, clean_path)
