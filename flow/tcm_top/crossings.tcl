# tcm_top: nets that cross a partition go over it on M7, in the guides
#
# Sourced by the global route and the ECO stages, after a global route.

# Crossings onto M7
# Each vertical guide on M3 or M5 that runs over a partition for two gcells
# or more goes to M7 between the gcells just outside the partition's edges,
# where a via stack from its own layer to M7 joins the pieces that stay. A
# guide that stops at a partition pin reaches only the pin's edge gcell and
# stays.
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set crossing_ports {}
foreach port [$block getInsts] {
  if {[[$port getMaster] getName] eq "tcm_port"} {
    set box [$port getBBox]
    lappend crossing_ports [list [$box yMin] [$box yMax]]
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

proc move_crossings {nets} {
  set ports $::crossing_ports
  set gcell $::gcell
  set moved_guides 0
  set moved_nets 0
  foreach net $nets {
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
  return $moved_nets
}
