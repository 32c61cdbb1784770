# tcm_top drivers, derates, crossings and port budgets, sourced by both modes

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The trace macros come with a typical view only, so they get 10% both ways.
set sram_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Ring crossing
# Ring and core clocks are asynchronous and meet only in the four-phase
# handshake of ring_slave. Each path between them is bounded to one core
# period, which keeps the held data ahead of its request or acknowledge
# through the two-flop synchronizer, and a hold check between unrelated
# clocks means nothing.
set_max_delay -ignore_clock_latency 941 -from [get_clocks $ring_budget_clock] -to [get_clocks $core_budget_clock]
set_max_delay -ignore_clock_latency 941 -from [get_clocks $core_budget_clock] -to [get_clocks $ring_budget_clock]
set_false_path -hold -from [get_clocks $ring_budget_clock] -to [get_clocks $core_budget_clock]
set_false_path -hold -from [get_clocks $core_budget_clock] -to [get_clocks $ring_budget_clock]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_budget_clock]
set ring_outside [at_mean_arrival $ring_budget_clock]

# Lanes
set lane_inputs [get_ports {ing*}]
set_input_delay {*}$core_outside -max 425 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set lane_outputs [get_ports {egr*}]
set_output_delay {*}$core_outside -max 470 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# System timing and alarms
set system_inputs [get_ports {fsync sec_tick}]
set_input_delay {*}$core_outside -max 330 $system_inputs
set_input_delay {*}$core_outside -min 0 $system_inputs
set alarm_outputs [get_ports {alm_*}]
set_output_delay {*}$core_outside -max 375 $alarm_outputs
set_output_delay {*}$core_outside -min 0 $alarm_outputs

# Register ring
set ring_inputs [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -max 2250 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -max 2250 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Slew limit
# The partition's views carry no slew limit on their pins, and the partition
# was closed with a BUFx2 driving each input. Without a limit of the design's
# own, long top wires reach a far partition's pins with over 1 ns of slew,
# which the views clamp, so repair never sees it. The cells' own limit is set
# for the whole design, the only object besides ports and clocks that takes it.
set_max_transition 320 [current_design]

# Test controls
# scan_en and test_mode are held in both modes and only change while the clocks
# are slow or stopped, so they get the whole cycle.
set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]

# Scan ports, chain 8 on the ring clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 2250 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 2250 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Resets
# rst_n and ring_rst_n are asynchronous and reach only the first stages of
# their synchronizers, in both domains. Each is bounded to one core period so
# that every synchronizer sees the release within a cycle of the others, and
# neither has a hold requirement. The input delays only keep the synchronizer
# inputs constrained endpoints, since the bound replaces them for setup.
# They count from the ideal clock edge and not from the mean arrival: the
# bound ignores clock latency, and the timer would add a reference pin's
# arrival to its launch (664.1 ps over the whole hierarchy, where the mean
# takes the partitions' registers in).
set_input_delay -clock $core_budget_clock 0 [get_ports rst_n]
set_input_delay -clock $ring_budget_clock 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
