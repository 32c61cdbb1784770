# tcm_port: threshold swaps in place on the final database, the last step
# of the base flow's final stage and of an ECO's

# A swap keeps the cell's footprint, pins and wires, so the extraction of
# the final stage still holds. This session extracts nothing and writes the
# database again with the router's patches.
set stage_input 6_final.odb
set ::clock_tree_built 1
source flow/tcm_port/open.tcl
set_propagated_clock [all_clocks]
foreach corner {WC BC} {
  read_spef -corner $corner $build/6_final.spef
}
# The port budgets count from the register that at_mean_arrival picks, and
# open.tcl reads the constraints before any wire is known. On
# runs/port-route-12 that pick put the budgets' reference 9.4 ps later at BC
# than the one that sign-off takes on the extracted wires, so scan_in[4]
# read +9.3 ps of hold in the final stage and -0.1 ps at FF in sign-off.
# The constraints are read again here, on the extracted wires.
sta::redirect_string_begin
read_sdc constraints/tcm_port.func.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  utl::error FLW 20 "The constraints name objects that do not exist"
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# Hold keeps 6 ps, as in the base partition's ECO
source flow/vt_swaps.tcl
swap_thresholds 5 6

foreach corner {WC BC} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "Worst %s slack at %s after the swaps: %.1f ps" $side $corner [get_property $path slack]]
  }
}
report_checks -path_delay max -scenes WC -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/swaps_setup_paths.txt

write_db $build/6_final.odb.tmp
write_def $build/6_final.def.tmp
file rename -force $build/6_final.def.tmp $build/6_final.def
file rename -force $build/6_final.odb.tmp $build/6_final.odb
