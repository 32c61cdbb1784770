# tcm_top repair on extracted parasitics of the routed database (ECO)
#
# As at the partition: extraction, repair of slew, capacitance, setup and
# hold, legalization of the new and resized cells only, then the router
# again on the nets that changed and on those that the detailed route left
# with a marker.

set ::clock_tree_built 1
set stage_input build/top/repeaters.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports
set_propagated_clock [all_clocks]

proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef build/top/$name.spef
  foreach corner {WC BC} {
    read_spef -corner $corner build/top/$name.spef
  }
}

proc report_slack {title} {
  puts "$title"
  report_tns
  report_wns
  foreach corner {WC BC} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts [format "  worst %s slack at %s: %.1f ps" $side $corner [get_property $path slack]]
    }
  }
  report_check_types -max_slew -max_capacitance -violators
}

# TOP_ECO=0 passes the routed database on unchanged, written before any extraction,
# which drops the router's patches, for a first pass whose
# detailed route was stopped with thousands of markers left, where one more
# pass of the router over the whole top would take over an hour.
if {[info exists ::env(TOP_ECO)] && $::env(TOP_ECO) eq "0"} {
  puts "ECO skipped: the routed database goes on unchanged"
  write_db build/top/eco.odb
  exit
}

foreach corner {WC BC} {
  read_spef -corner $corner build/top/repeaters.spef
}
# The port budgets count from the register that at_mean_arrival picks, and
# open.tcl reads the constraints before any wire is known. On top-route-9's
# final layout that pick read the wake inputs 13.0 ps worse at WC and the
# lane inputs' hold 5.4 ps better at BC than the same constraints read on
# the extracted wires, which came within 1.3 ps of sign-off (wake setup
# +21.7 ps and lane hold -7.2 ps at u_port3, -7.6 ps in sign-off;
# runs/top-route-10). The far-branch steps had slowed u_port1's branch for a
# wake input that had room. The constraints are read again here, on the
# extracted wires, for the repair and its reports.
read_constraints
set_propagated_clock [all_clocks]
report_slack "Before repair (extracted)"

# Threshold swaps first (vt_swaps.tcl), which need no router. The same
# margins as at the partition: 5 ps of setup, and 6 ps of hold for what
# flat timing reads beyond the partition's view.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source flow/vt_swaps.tcl

# Partition branches (far_branches.tcl), to the extracted wires
set wake_margin 0
source flow/tcm_top/far_branches.tcl

swap_thresholds 5 6 1
report_slack "After threshold swaps (extracted wires)"
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -scenes WC -sort_by_slack] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -scenes BC -sort_by_slack] 0] slack]
# TOP_ECO=swaps keeps the swaps alone even where a miss is left: the repair
# with new cells below reroutes the whole top, over two hours
if {($worst_setup >= 0 && $worst_hold >= 0) || ([info exists ::env(TOP_ECO)] && $::env(TOP_ECO) eq "swaps")} {
  puts [format "ECO: threshold swaps in place only, the wires stay as routed; setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
  write_db build/top/eco.odb
  exit
}


set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
move_off_blocks

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set marked 0
if {[file exists build/top/reports/repeaters_drc.rpt]} {
  set report [open build/top/reports/repeaters_drc.rpt]
  while {[gets $report line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      # The report escapes brackets as the database does
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 72 "Net $name of a router marker not found"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr marked
      }
    }
  }
  close $report
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed_cells new, resized or moved cells; [dict size $touched] nets to route again, $marked of them for a marker"
global_route -end_incremental

# The incremental route gives its nets guides over the partitions on M3
# and M5 again, so their crossings go back to M7 (crossings.tcl)
source flow/tcm_top/crossings.tcl
move_crossings [dict values $touched]

set passes {}
if {[info exists ::env(TOP_ROUTE_PASSES)] && $::env(TOP_ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter [expr {$::env(TOP_ROUTE_PASSES) - 1}]]
}
detailed_route -output_drc build/top/reports/eco_drc.rpt -verbose 1 {*}$passes
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

extract_and_read eco_after
report_slack "After repair (extracted)"
report_design_area

write_db build/top/eco.odb
