# tcm_top: the top's own clock one stage later (sourced by repeaters.tcl)
#
# The port budgets count from the top's mean register arrival, so one more
# stage ahead of the top's tap moves every partition pin earlier against
# them: +11.7 ps of lane hold at BC for 19.8 ps of pin setup at WC on
# u_port3 (top-route-9's final layout). far_branches.tcl then buys the
# setup back with slower branch flavours, which cost far less hold.

# Worst setup at each partition's functional inputs (WC), lane hold (BC)
# and the worst of each kind. A path found is read before the next search,
# which frees it (the first form read the setup path after the hold search
# and stopped on a signal 11).
proc partition_report {title} {
  puts $title
  foreach name {u_port0 u_port1 u_port2 u_port3} {
    set setup [lindex [find_timing_paths -to [functional_inputs $name] -path_delay max -scenes WC -sort_by_slack] 0]
    set setup_slack [get_property $setup slack]
    set setup_pin [get_full_name [get_property $setup endpoint]]
    set hold [lindex [find_timing_paths -to [get_pins $name/ing_*] -path_delay min -scenes BC -sort_by_slack] 0]
    puts [format "  %s: setup at its pins %.1f ps (WC, %s), lane hold %.1f ps (BC)" $name \
      $setup_slack $setup_pin [get_property $hold slack]]
  }
  foreach corner {WC BC} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts [format "  worst %s slack at %s: %.1f ps (%s)" $side $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# A partition's inputs but its scan and test pins, whose paths the flow
# times at the functional clock while sign-off times them in the shift mode
proc functional_inputs {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[regexp {/(scan_in|scan_en|test_mode)(\[\d+\])?$} [get_full_name $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

# The chain ends on the tap's input: the new stage goes between its last
# buffer and the tap, with the last buffer's master, beside the tap.
# Returns the new buffer and the two nets that it splits.
proc add_reference_stage {} {
  set tap [$::block findInst clock_top]
  if {$tap eq "NULL"} {
    utl::error FLW 110 "No clock_top tap in the top's tree"
  }
  set chain_net [[$tap findITerm A] getNet]
  set last [[$chain_net getFirstOutput] getInst]
  if {![regexp {^clock_delay_top_(\d+)$} [$last getName] -> last_index]} {
    utl::error FLW 111 "The tap clock_top is not driven by the top's delay chain ([$last getName])"
  }
  set name clock_delay_top_[expr {$last_index + 1}]
  lassign [$tap getLocation] x y
  set made [insert_buffer -buffer_cell [[$last getMaster] getName] -load_pins [list [load_pin [$tap findITerm A]]] \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net]
  set stage [sta::sta_to_db_inst $made]
  if {$stage eq "NULL" || $stage eq ""} {
    utl::error FLW 112 "The chain stage was not made"
  }
  $stage rename $name
  puts "Chain stage [$stage getName] ([[$stage getMaster] getName]) between [$last getName] and clock_top"
  set nets {}
  foreach iterm [list [$stage findITerm A] [$stage findITerm Y]] {
    lappend nets [$iterm getNet]
  }
  return [list $stage $nets]
}
