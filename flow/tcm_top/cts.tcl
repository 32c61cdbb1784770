# tcm_top clock trees, then setup and hold repair on propagated clocks

set stage_input build/top/place.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports

# Clock wires
# The tree is routed on M4 and M5 in the top region, about 20 ohm/um against
# the platform's clock estimate of 51. The branches into the partitions end
# at a block pin, and the timer estimates them with the signal layers, M4 to
# M7, which comes nearer the M7 of their crossings.
set_wire_rc -clock -layers {M4 M5}

# Trunk, taps, trees and trace macros
source flow/tcm_top/clock.tcl

# Tree buffers over a block go to its edge
move_off_blocks
detailed_placement

# Propagated clocks from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup > build/top/reports/cts_skew.txt
report_clock_skew -hold >> build/top/reports/cts_skew.txt
report_clock_latency > build/top/reports/cts_latency.txt
report_worst_slack -max
report_worst_slack -min

# Repair on the tree
# With a 5 ps margin this repair left -8.0 ps on its estimates and
# extraction read -53.3 ps at FF at the trace macros' inputs, under the old
# tree (runs/top-route-5). Hold now keeps 15 ps, which also covers the few
# picoseconds that flat timing finds beyond the partition's Liberty view.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
move_off_blocks
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes WC -group_path_count 100 -format end > build/top/reports/cts_setup_end.txt
report_checks -path_delay max -scenes WC -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > build/top/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 50 -format end > build/top/reports/cts_hold_end.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > build/top/reports/cts_hold_paths.txt
report_design_area

write_db build/top/cts.odb
