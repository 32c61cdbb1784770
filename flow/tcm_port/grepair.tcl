# tcm_port setup repair after the hold buffers, on global-route parasitics

set stage_input groute.odb
set ::clock_tree_built 1
source flow/tcm_port/open.tcl
source flow/tcm_port/spare_room.tcl
file mkdir $build/reports
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M6 0.15

# The global route stage's 2,551 hold buffers crowded the engine's page
# slots, and its incremental route then sent a few slot nets the long way
# round: one input of a page-slot register read 406 ps of slew and 135 ps of
# wire (-112.5 ps, runs/port-route-6). The database keeps no routing
# state, so the design is routed globally again, and setup is repaired once
# more on those parasitics, routing again only the nets that change.
global_route -congestion_iterations 30 -congestion_report_file $build/reports/grepair_congestion_start.rpt
estimate_parasitics -global_routing
puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 100
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grepair_congestion.rpt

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
report_checks -path_delay max -scenes WC -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/grepair_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/grepair_hold_paths.txt
report_design_area

write_db $build/grepair.odb
