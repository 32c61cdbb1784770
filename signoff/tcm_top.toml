include = ["signoff/tcm_top.limits.toml", "signoff/tcm_top.$partition.toml"]
design = "designs/tcm_top.json"

# The partition is simulated and proved as RTL; early runs on the top's
# netlist see it as a hardened block (-D partition=block)
[vars]
partition = "rtl"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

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
