include = ["signoff/tcm_top.limits.toml", "signoff/tcm_top.$partition.toml", "flow/tcm_top/bumps.toml"]
name = "tcm_top$revision"
design = "$top_design"

# The partition is simulated and proved as RTL. Runs on the top's layout,
# and the early runs on its netlist, see it as a hardened block
# (-D partition=block), whose views are the routed partition's hand-off.
# The eco revision keeps the top's layout with the eco partition's views and
# GDS and the patched sources (-D port_views=... -D top_gds=... -D
# top_design=... -D revision=.eco, make top-eco-signoff).
[vars]
revision = ""
partition = "rtl"
port_views = "build/port/handoff"
top_gds = "build/top/6_final.gds"
top_design = "designs/tcm_top.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "$top_gds"

[[mode]]
name = "func"
sdc = ["constraints/tcm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcm_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan chains change clock net, and leave and enter the partitions, through
# DLLx1 lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the launching clock is low"

# Ring crossing
# The four-phase handshake passes request, acknowledge and the core side's
# ready through two-flop synchronizers, and the held request and answer
# words are taken only once the level that guards them has been seen.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_access.acknowledge", "u_ring.u_access.ready", "u_ring.u_node.request"]
reason = "handshake levels of the register ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.hold_write", "u_ring.u_node.hold_wdata", "u_ring.u_node.hold_addr"]
reason = "request word, held by the ring side from before request rises until acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_access.rsp_rdata", "u_ring.u_access.rsp_err"]
reason = "answer word, held by the core side from before acknowledge rises until request falls"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port*.rst_n"]
reason = "each partition synchronizes rst_n by two flops of its own, behind its rst_n pin"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, each synchronized by two flops in both domains and again in each partition"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

# Drivers and loads of every port, and the scan and test ports, which the
# specification leaves to the implementation
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

# The shift mode keeps the functional budgets, since its SDC sources the same
# port file
[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "egr*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "fsync"
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "sec_tick"
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "alm_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.25]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
