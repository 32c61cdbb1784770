include = "signoff/tcm_port.limits.toml"
design = "designs/tcm_port.json"
# The gate-level runs and the decks of a 55,000-cell partition outlast the
# default time-outs on a shared machine.
patience = 2

# The partition's layout folder: build/port from the flow, or the folder
# of the base partition's own ECO (-D port_build=build/eco_phys/base)
[vars]
port_build = "build/port"

[files]
synth = "$port_build/1_synth.v"
odb = "$port_build/6_final.odb"
gds = "$port_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcm_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcm_port.shift.sdc"]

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

# The top's trace memories, for the bench, which tests the partition where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

# Partition port budgets, derived from the top's in the physical description
[[timing.port]]
name = "ing_*"
input_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "egr_*"
output_ns = [0.0, 0.500]
load_ff = 3

[[timing.port]]
name = "fsync"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sec_tick"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "trc_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "dfc_*"
output_ns = [0.0, 0.400]
load_ff = 3

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.400]
load_ff = 3

# Held by case analysis in both modes, so their delay is taken as written
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Scan lockup latches, where a chain enters the reset synchronizer's free
# clock branch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the launching clock is low"

# CONFIG bit 10 (B3_OFF) is read-only and its written value is ignored
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]"]
reason = "no partition register takes write data bit 10, because CONFIG.B3_OFF is read-only"

# Reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by the two flops of u_clock.u_reset_sync on the free clock branch"
