# tcm_top repeaters along the routed wires and the reference stage (ECO)
#
# Repair at global route buffers Steiner trees that run over the
# partitions, while the routes go round them, up the edge strips on M3, so
# stages of 150 um and more reach the routed top (runs/top-route-10). Long
# stages are cut here along their routed wires, and the router runs again.
# REPEATERS_DRY=1 reports what would be cut and stops.

set ::clock_tree_built 1
set stage_input build/top/route.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports
set_propagated_clock [all_clocks]

foreach corner {WC BC} {
  read_spef -corner $corner build/top/route.spef
}
# As in the ECO stage: the budgets' reference register is picked on the wires
read_constraints
set_propagated_clock [all_clocks]

set split_length [dbu 80]
set stage_length [dbu 50]
# No repeater nearer than this to the stage's driver or to the load
set least_gap [dbu 10]
set sample_step [dbu 1]
set repeater_master BUFx12f_ASAP7_75t_SL

proc report_state {title} {
  puts $title
  foreach corner {WC BC} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts [format "  worst %s slack at %s: %.1f ps" $side $corner [get_property $path slack]]
    }
  }
  report_check_types -max_slew -max_capacitance -violators
}
report_state "Before repeaters (extracted)"

source flow/tcm_top/wire_paths.tcl
source flow/tcm_top/reference.tcl
partition_report "Partition pins before the stage (extracted)"

# Candidates: routed signal nets with one driver and one load, neither a
# clock pin nor kept as they are (the lane nets, the clock tree)
proc candidate_ends {net} {
  if {[$net getSigType] ni {SIGNAL}} { return {} }
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getNonDefaultRule] ne "NULL"} { return {} }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire getLength] <= $::split_length} { return {} }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getSigType] eq "CLOCK" || [[$iterm getInst] isDoNotTouch]} { return {} }
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] != 1} { return {} }
  return [list [lindex $drivers 0] [lindex $loads 0]]
}

# A long stage is cut where its load sees more than $slew_trigger of slew or
# less than $slack_trigger of setup slack (WC, extracted)
set slew_trigger 200
set slack_trigger 25
set plans {}
set nets_read 0
foreach net [$block getNets] {
  set ends [candidate_ends $net]
  if {![llength $ends]} continue
  incr nets_read
  lassign $ends driver load
  set edges [wire_graph [$net getWire]]
  set from [nearest_point $edges [box_of $driver]]
  set to [nearest_point $edges [box_of $load]]
  set path [wire_path $edges $from $to]
  if {![llength $path]} {
    utl::error FLW 101 "Net [$net getName]: no path along its wire from driver to load"
  }
  lassign [repeater_places $path] total places
  if {$total <= $split_length || ![llength $places]} continue
  set load_pin [load_pin $load]
  set slew [get_property $load_pin slew_max]
  set slack [get_property $load_pin slack_max]
  if {$slew <= $slew_trigger && $slack >= $slack_trigger} continue
  lappend plans [list $net $load $total $places $slew $slack]
}
set repeater_count 0
foreach plan $plans {
  incr repeater_count [llength [lindex $plan 3]]
}
puts "Nets read along their wires: $nets_read; nets to cut: [llength $plans], repeaters: $repeater_count"
foreach plan [lsort -integer -decreasing -index 2 $plans] {
  lassign $plan net load total places slew slack
  puts [format "  %s: %.1f um, %d repeaters, load slew %.0f ps, slack %.1f ps" [$net getName] [um $total] [llength $places] $slew $slack]
}
if {[info exists ::env(REPEATERS_DRY)] && $::env(REPEATERS_DRY) eq "1"} {
  exit
}

# Fillers out, so that the repeaters find free sites, and the router's
# incremental mode on before the netlist changes
remove_fillers
global_route -start_incremental

set new_cells {}
set touched [dict create]
foreach plan $plans {
  lassign $plan net load total places
  dict set touched [$net getName] $net
  foreach inst [insert_chain $load $places strip_repeater] {
    lappend new_cells $inst
    set output_net [[$inst findITerm Y] getNet]
    dict set touched [$output_net getName] $output_net
  }
}
puts "Repeaters inserted: [llength $new_cells] on [llength $plans] nets"
lassign [add_reference_stage] stage stage_nets
lappend new_cells $stage
foreach net $stage_nets {
  dict set touched [$net getName] $net
}
partition_report "Partition pins with the repeaters and the stage (new nets without wires)"

place_and_route_new $new_cells $touched build/top/reports/repeaters_drc.rpt

write_db build/top/repeaters.odb
