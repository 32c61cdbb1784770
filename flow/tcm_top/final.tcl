# tcm_top final database, netlist, parasitics and timing on extracted wires

set ::clock_tree_built 1
set stage_input build/top/eco.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports
set_propagated_clock [all_clocks]

# The database and DEF go out first, because extraction drops the
# router's patches
write_db build/top/6_final.odb
write_def build/top/6_final.def
write_verilog build/top/6_final.v

# The kit has one set of extraction rules, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/top/6_final.spef
foreach corner {WC BC} {
  read_spef -corner $corner build/top/6_final.spef
}

report_tns
report_wns
foreach corner {WC BC} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "Worst %s slack at %s: %.1f ps" $side $corner [get_property $path slack]]
  }
}
report_checks -path_delay max -scenes WC -group_path_count 100 -format end > build/top/reports/final_setup_end.txt
report_checks -path_delay max -scenes WC -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > build/top/reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 100 -format end > build/top/reports/final_hold_end.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > build/top/reports/final_hold_paths.txt
report_clock_skew -setup > build/top/reports/final_skew.txt
report_clock_skew -hold >> build/top/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/top/reports/final_electrical.txt
report_design_area
