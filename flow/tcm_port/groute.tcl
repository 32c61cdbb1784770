# tcm_port global route, repair on routed estimates, antennas

set stage_input cts.odb
set ::clock_tree_built 1
source flow/tcm_port/open.tcl
source flow/tcm_port/spare_room.tcl
file mkdir $build/reports
set_propagated_clock [all_clocks]

# Route
# At the platform's 25% the router left 9 overflowed tiles after 30 rounds,
# all in one spot of the lane band at 31% usage (runs/port-route-1). A flat
# 15% then routed without overflow, but detailed routing met 28,640 markers
# in its first pass, nine tenths of them on M2 and M3, and took 2 h 21 min
# (runs/port-route-4). M2 and M3 now keep more in reserve, which moved a
# tenth of their demand up to M4 to M6 with no overflow on the same clock
# tree database. With 45% and 30% the router did not converge once the
# tree stage had added 1,800 more hold buffers.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_iterations 30 -congestion_report_file $build/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics
# Each repair is followed by legalization and an incremental route of the
# nets that it touched. Extraction after detailed routing read setup up to
# 87 ps worse than these estimates on the engine's wide fanouts and about
# 40 ps worse on its context-address paths (runs/port-route-3), so setup
# is repaired here with a 40 ps margin. Hold read 12 ps worse after
# extraction than here at FF (runs/port-route-4), and flat timing reads
# another 4 to 6 ps less inside a partition, so hold keeps 15 ps, 5 more
# than that run. At 25 ps, 7,349 endpoints fell short and the repair had
# not finished its first round after 15 minutes.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 100
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_repair.rpt

# Antennas
# The ASAP7 technology LEF carries no antenna rules, so this is expected
# to find nothing. It stays in so that a changed LEF is not missed.
set antenna_nets [check_antennas]
if {$antenna_nets} {
  repair_antennas -iterations 5
  check_placement -verbose
  set antenna_nets [check_antennas]
}
puts "Nets breaking antenna rules: $antenna_nets"

global_connect
check_placement -verbose
estimate_parasitics -global_routing
puts "After repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {WC BC} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "Worst %s slack at %s: %.1f ps" $side $corner [get_property $path slack]]
  }
}
report_checks -path_delay max -scenes WC -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/groute_hold_paths.txt
report_design_area

write_db $build/groute.odb
