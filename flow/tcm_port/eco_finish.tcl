# tcm_port ECO final database, DEF for the GDS, and timing on its own extraction

set stage_input clean.odb
set ::clock_tree_built 1
source flow/tcm_port/open.tcl
file mkdir $build/reports
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed]} {
  utl::error FLW 85 "The design has unrouted nets after the ECO"
}
set antenna_nets [check_antennas -report_file $build/reports/antennas.txt]
puts "Nets breaking antenna rules: $antenna_nets"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb.tmp
write_def $build/6_final.def.tmp
file rename -force $build/6_final.def.tmp $build/6_final.def
file rename -force $build/6_final.odb.tmp $build/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {WC BC} {
  read_spef -corner $corner $build/6_final.spef
}
report_tns
report_wns
foreach corner {WC BC} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "Worst %s slack at %s: %.1f ps" $side $corner [get_property $path slack]]
  }
}

# Paths through the new cells
set new_pins {}
set names [open $build/eco_cells.txt]
foreach name [split [string trim [read $names]] \n] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    }
  }
}
close $names
foreach corner {WC BC} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $new_pins -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "Worst %s slack through the new cells at %s: %.1f ps" $side $corner [get_property $path slack]]
  }
}
report_checks -through $new_pins -path_delay max -scenes WC -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/eco_setup_paths.txt
report_checks -through $new_pins -path_delay min -scenes BC -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators
report_design_area
