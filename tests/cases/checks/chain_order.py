"""Bad case for the top's chain order: u_port2's scan_in[7] taken off the
net from u_port1 and put after a flop of the top's own chain 7.

Run as: openroad -python -exit tests/cases/checks/chain_order.py INPUT.odb OUTPUT.odb
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

sink = block.findInst("u_port2").findITerm("scan_in[7]")
flop = next(inst for inst in block.getInsts()
            if inst.getMaster().getName().startswith("SDF") and "/" not in inst.getName()
            and inst.findITerm("QN").getNet() is not None)
sink.disconnect()
sink.connect(flop.findITerm("QN").getNet())
print(f"u_port2/scan_in[7] now after {flop.getName()}")
odb.write_db(db, sys.argv[2])
