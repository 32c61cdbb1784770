# tcm_port drivers, derates and port budgets, sourced by both modes

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they get 10% both ways.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $budget_clock]

# Lanes, straight through the top
set lane_inputs [get_ports {ing_*}]
set_input_delay {*}$outside -max 455 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set lane_outputs [get_ports {egr_*}]
set_output_delay {*}$outside -max 500 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Ports with a register on the top side
set registered_inputs [get_ports -filter "direction == input" {fsync sec_tick reg_* trc_* scan_in*}]
set_input_delay {*}$outside -max 400 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set registered_outputs [get_ports -filter "direction == output" {reg_* trc_* dfc_* scan_out*}]
set_output_delay {*}$outside -max 400 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# Test controls
# scan_en and test_mode are held in both modes and only change while the clock
# is slow or stopped, so they get the whole cycle. The flow leaves them free.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside 0 $test_inputs

# Reset
# rst_n is asynchronous and reaches only the first stage of the reset
# synchronizer. It is bounded to one core period so that every partition
# leaves reset within a cycle of the others, and it has no hold requirement.
# The input delay only keeps the synchronizer input a constrained endpoint,
# since the bound replaces it for setup.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
