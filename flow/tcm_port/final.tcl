# tcm_port final database, DEF for the GDS, and timing on extracted parasitics

set stage_input eco.odb
set ::clock_tree_built 1
source flow/tcm_port/open.tcl
file mkdir $build/reports
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed]} {
  utl::error FLW 70 "The design has unrouted nets"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb.tmp
write_def $build/6_final.def.tmp
file rename -force $build/6_final.def.tmp $build/6_final.def
file rename -force $build/6_final.odb.tmp $build/6_final.odb

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {WC BC} {
  read_spef -corner $corner $build/6_final.spef
}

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
report_checks -path_delay max -scenes WC -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/final_hold_paths.txt
report_checks -path_delay max -scenes WC -group_path_count 200 -format end > $build/reports/final_setup_end.txt
report_clock_skew -setup > $build/reports/final_skew.txt
report_clock_skew -hold >> $build/reports/final_skew.txt
report_design_area

# Threshold share of the standard cells, fill and taps aside
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  dict incr flavours [lindex [split [$master getName] _] end]
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "Threshold %-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
