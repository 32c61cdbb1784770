# tcm_top repair on extracted parasitics of the routed database (ECO)
#
# As at the partition: extraction, repair of slew, capacitance, setup and
# hold, legalization of the new and resized cells only, then the router
# again on the nets that changed and on those that the detailed route left
# with a marker.

set ::clock_tree_built 1
set stage_input build/top/route.odb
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
  read_spef -corner $corner build/top/route.spef
}
report_slack "Before repair (extracted)"

# Threshold swaps first (vt_swaps.tcl), which need no router. The same
# margins as at the partition: 5 ps of setup, and 6 ps of hold for what
# flat timing reads beyond the partition's view.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source flow/vt_swaps.tcl

# Far branches
# On top-route-7 the far partitions' registers came 21 and 4 ps before the
# top's mean at SS and 9 and 25 ps after it at FF, and the wake input
# ing<q>_valid of u_port0 and u_port3, whose budget counts from the mean,
# missed setup by 32 and 18 ps. Each far branch's buffers take slower
# flavours, the end buffer first, until that partition's wake input meets
# setup, and the hold swaps below then mend the lane inputs that this
# makes early at FF, their port buffers included.
set hold_margin 6
proc wake_slack {name} {
  return [get_property [lindex [find_timing_paths -to [get_pins $name/ing_valid] -path_delay max -scenes WC] 0] slack]
}
# The wake input's own port buffer goes to SLVT first, where its hold
# allows. Then the two branch buffers step in turn, one flavour at a time,
# so that the wake input passes with the least delay added to the lane
# inputs' hold.
foreach name {u_port0 u_port1 u_port2 u_port3} {
  if {[wake_slack $name] >= 0} continue
  set wake_pin [[$block findInst $name] findITerm ing_valid]
  set port_buffer [[[$wake_pin getNet] getFirstOutput] getInst]
  set buffer_master [$port_buffer getMaster]
  set faster [flavour_master $buffer_master SL]
  if {$faster ne "NULL" && $faster ne $buffer_master} {
    set kept [$port_buffer isDoNotTouch]
    $port_buffer setDoNotTouch 0
    $port_buffer swapMaster $faster
    set hold [get_property [lindex [find_timing_paths -to [get_pins $name/ing_valid] -path_delay min -scenes BC] 0] slack]
    if {$hold < $hold_margin} {
      $port_buffer swapMaster $buffer_master
    } else {
      puts [format "Port buffer %s to %s: %s wake input %.1f ps" [$port_buffer getName] [$faster getName] $name [wake_slack $name]]
    }
    $port_buffer setDoNotTouch $kept
  }
  foreach {trunk_name flavour} [list clock_end_$name L clock_branch_$name L clock_end_$name R clock_branch_$name R] {
    set inst [$block findInst $trunk_name]
    if {$inst eq "NULL" || [wake_slack $name] >= 0} continue
    set slower [flavour_master [$inst getMaster] $flavour]
    if {$slower eq "NULL"} continue
    $inst swapMaster $slower
    puts [format "Branch %s to %s: %s wake input %.1f ps" $trunk_name [$slower getName] $name [wake_slack $name]]
  }
}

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
if {[file exists build/top/reports/route_drc.rpt]} {
  set report [open build/top/reports/route_drc.rpt]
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
