# tcm_top global route and the congestion checks

set ::clock_tree_built 1
set stage_input build/top/cts.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports
set_propagated_clock [all_clocks]

# The router also answers overflow by taking the non-default rule off one
# clock net after another, a round of iterations each, and that overflow
# never goes. The tree's nets are routed at default width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets nets"

# Global route
# Every signal that crosses a partition must go over it on M7, the only
# layer that the partition leaves to the top. The router gives a block's
# whole area no capacity on any layer, M7 included, so its layer assignment
# puts the crossings on M3 and M5 over the partitions, and region
# adjustments did not move them on this floorplan (runs/top-route-1.rst).
# The crossings are moved to M7 in the guides below. The router counts them
# as overflow over the partitions, which is no real shortage, and that is
# reported apart from the rest. No amount of rerouting removes it, so the
# congestion iterations are few.
set report_file build/top/reports/grt_congestion.rpt
file delete $report_file
global_route -congestion_iterations 5 -verbose -allow_congestion \
  -congestion_report_file $report_file

# Crossings onto M7
# Each vertical guide on M3 or M5 that runs over a partition for two gcells
# or more goes to M7 between the gcells just outside the partition's edges,
# where a via stack from its own layer to M7 joins the pieces that stay. A
# guide that stops at a partition pin reaches only the pin's edge gcell and
# stays.
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set ports {}
foreach port [$block getInsts] {
  if {[[$port getMaster] getName] eq "tcm_port"} {
    set box [$port getBBox]
    lappend ports [list [$box yMin] [$box yMax]]
  }
}
set layers {}
foreach name {M3 M4 M5 M6 M7} {
  dict set layers $name [$tech findLayer $name]
}
proc gcell_below {edge} {
  return [expr {($edge / $::gcell - 1) * $::gcell}]
}
proc gcell_above {edge} {
  return [expr {(($edge + $::gcell - 1) / $::gcell) * $::gcell}]
}
proc add_guide {net layer via_layer x1 y1 x2 y2} {
  odb::dbGuide_create $net [dict get $::layers $layer] [dict get $::layers $via_layer] \
    [odb::new_Rect $x1 $y1 $x2 $y2] 0
}
# A gcell is 0.57 um wide, about nine M7 tracks, and the grid's M7 straps
# (0.544 um, one every 5.4 um) fill whole columns of them. Confined to such a
# column, the first detailed route left 3,757 markers over u_port1 alone, M6
# shorts with the partition's obstruction and V6 and M7 spacing beside the
# straps (runs/top-route-3). Each crossing's M7 guide and the via stack at
# either end therefore span three gcells more on each side, where the router
# finds free M7 tracks and jogs to them on M6 and M4 outside the partition.
set spread [expr {3 * $gcell}]
set die_right [[$block getDieArea] xMax]
proc widened {x1 x2} {
  return [list [expr {max(0, $x1 - $::spread)}] [expr {min($::die_right, $x2 + $::spread)}]]
}
proc via_stack {net from x1 x2 y} {
  lassign [widened $x1 $x2] x1 x2
  set names {M3 M4 M5 M6 M7}
  for {set index [lsearch $names $from]} {$index < 4} {incr index} {
    add_guide $net [lindex $names $index] [lindex $names $index+1] $x1 $y $x2 [expr {$y + $::gcell}]
  }
}
set moved_guides 0
set moved_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set moved 0
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M3 M5} || [[$guide getViaLayer] getName] ne $layer} continue
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set pieces [list [list $y1 $y2]]
    set crossings {}
    foreach port $ports {
      lassign $port bottom top
      set kept {}
      foreach piece $pieces {
        lassign $piece low high
        if {min($high, $top) - max($low, $bottom) < 2 * $gcell} {
          lappend kept $piece
          continue
        }
        set from [expr {$low < $bottom ? max([gcell_below $bottom], $low) : $low}]
        set to [expr {$high > $top ? min([gcell_above $top] + $gcell, $high) : $high}]
        lappend crossings [list $from $to]
        if {$low < $bottom} {
          lappend kept [list $low [expr {$from + $gcell}]]
          via_stack $net $layer $x1 $x2 $from
        }
        if {$high > $top} {
          lappend kept [list [expr {$to - $gcell}] $high]
          via_stack $net $layer $x1 $x2 [expr {$to - $gcell}]
        }
      }
      set pieces $kept
    }
    if {![llength $crossings]} continue
    odb::dbGuide_destroy $guide
    foreach piece $pieces {
      add_guide $net $layer $layer $x1 [lindex $piece 0] $x2 [lindex $piece 1]
    }
    foreach crossing $crossings {
      lassign [widened $x1 $x2] left right
      add_guide $net M7 M7 $left [lindex $crossing 0] $right [lindex $crossing 1]
    }
    incr moved_guides
    set moved 1
  }
  incr moved_nets $moved
}
puts "Guides moved to M7 over the partitions: $moved_guides on $moved_nets nets"

# Overflowed tiles over the trace macros, over the partitions and elsewhere,
# each direction apart. The router writes no report when nothing overflows.
set areas {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeram7_256x256 tcm_port}} {
    set box [$inst getBBox]
    set where [expr {$master eq "tcm_port" ? "over partitions" : "over trace macros"}]
    lappend areas [list $where [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set totals [dict create]
if {[file exists $report_file]} {
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    regexp {violation type: (\w+) congestion} $line -> direction
    regexp {overflow:(\d+)} $line -> overflow
    if {![regexp {bbox = \( *([-\d.]+), *([-\d.]+)\) - \( *([-\d.]+), *([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
    set where elsewhere
    foreach area $areas {
      lassign $area name left bottom right top
      if {($x1 + $x2) / 2 > $left && ($x1 + $x2) / 2 < $right && ($y1 + $y2) / 2 > $bottom && ($y1 + $y2) / 2 < $top} {
        set where $name
        break
      }
    }
    dict incr totals "$direction $where tiles"
    dict incr totals "$direction $where overflow" $overflow
  }
  close $report
}
foreach key [lsort [dict keys $totals]] {
  puts [format "Congestion %-45s %6d" $key [dict get $totals $key]]
}
if {![dict size $totals]} {
  puts "Congestion: no overflowed tile"
}
foreach direction {Horizontal Vertical} {
  if {[dict exists $totals "$direction over trace macros tiles"]} {
    utl::error FLW 70 "$direction overflow over the trace macros"
  }
}

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes WC -group_path_count 100 -format end > build/top/reports/grt_setup_end.txt
report_checks -path_delay max -scenes WC -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > build/top/reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 50 -format end > build/top/reports/grt_hold_end.txt
report_design_area

write_db build/top/grt.odb
