# tcm_top: nets that cross a partition go over it on M7, in the guides
#
# Sourced by the global route and the ECO stages, after a global route.

# Crossings onto M7
# Each vertical guide on M3 or M5 that runs over a partition for two gcells
# or more goes to M7 between the gcells just outside the partition's edges,
# where a via stack from its own layer to M7 joins the pieces that stay. A
# guide that stops at a partition pin reaches only the pin's edge gcell and
# stays, and so does one in the edge strips beside the partitions, including
# a gcell that overlaps a partition's edge by less than half (its moved form
# lost the via stack at the end inside the strip, DRT-0218 on top-route-8).
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set crossing_ports {}
foreach port [$block getInsts] {
  if {[[$port getMaster] getName] eq "tcm_port"} {
    set box [$port getBBox]
    lappend crossing_ports [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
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
# (0.544 um, a pair every 10.8 um) fill whole columns of them, where they
# also drop V6 arrays onto the partition's M6 supply pins. Confined to such a
# column, the first detailed route left 3,757 markers over u_port1 alone
# (runs/top-route-3); with the M7 guides three gcells wider on either side,
# the router jogged sideways over the partition, where only M6 could carry
# the jog, and left 6,764 there, in columns on the straps (runs/top-route-4).
# Each crossing therefore keeps a straight M7 guide one gcell wide, in the
# nearest column that no strap touches and that has room left over that
# partition, and the jog from its own column to that one is made outside the
# partition, in the via stack at either end.
set strap_columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
      lappend strap_columns [list [$shape xMin] [$shape xMax]]
    }
  }
}
set strap_columns [lsort -unique $strap_columns]
if {![llength $strap_columns]} {
  utl::error FLW 90 "No M7 straps found for the crossings to keep clear of"
}
set m7_pitch [[$tech findLayer M7] getPitch]
# Tracks a column may give to crossings over one partition, two short of
# what a gcell holds, for the router's own detours
set column_room [expr {$gcell / $m7_pitch - 2}]
set strap_clearance [expr {2 * $m7_pitch}]
set die_right [[$block getDieArea] xMax]
set column_use [dict create]
proc column_free {x1 x2} {
  foreach strap $::strap_columns {
    lassign $strap left right
    if {$x2 + $::strap_clearance > $left && $x1 - $::strap_clearance < $right} {
      return 0
    }
  }
  return 1
}
# The column for one crossing over partition $port, starting at x1
proc crossing_column {port x1} {
  for {set step 0} {$step < 40} {incr step} {
    foreach side [expr {$step ? {1 -1} : {1}}] {
      set x [expr {$x1 + $side * $step * $::gcell}]
      if {$x < 0 || $x + $::gcell > $::die_right} continue
      if {![column_free $x [expr {$x + $::gcell}]]} continue
      set key "$port $x"
      if {[dict exists $::column_use $key] && [dict get $::column_use $key] >= $::column_room} continue
      dict incr ::column_use $key
      return $x
    }
  }
  utl::error FLW 91 "No free M7 column within 40 gcells of x $x1 over partition $port"
}
proc via_stack {net from x1 x2 y} {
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
        lassign $port bottom top left right
        set centre [expr {($x1 + $x2) / 2}]
        if {$centre <= $left || $centre >= $right} continue
        set kept {}
        foreach piece $pieces {
          lassign $piece low high
          if {min($high, $top) - max($low, $bottom) < 2 * $gcell} {
            lappend kept $piece
            continue
          }
          set from [expr {$low < $bottom ? max([gcell_below $bottom], $low) : $low}]
          set to [expr {$high > $top ? min([gcell_above $top] + $gcell, $high) : $high}]
          set column [crossing_column $bottom $x1]
          set column_right [expr {$column + ($x2 - $x1)}]
          set jog_left [expr {min($x1, $column)}]
          set jog_right [expr {max($x2, $column_right)}]
          lappend crossings [list $from $to $column $column_right]
          if {$low < $bottom} {
            lappend kept [list $low [expr {$from + $gcell}]]
            via_stack $net $layer $jog_left $jog_right $from
          }
          if {$high > $top} {
            lappend kept [list [expr {$to - $gcell}] $high]
            via_stack $net $layer $jog_left $jog_right [expr {$to - $gcell}]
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
        lassign $crossing from to left right
        add_guide $net M7 M7 $left $from $right $to
      }
      incr moved_guides
      set moved 1
    }
    incr moved_nets $moved
  }
  puts "Guides moved to M7 over the partitions: $moved_guides on $moved_nets nets"
  set busiest [tcl::mathfunc::max 0 {*}[dict values $::column_use]]
  puts "M7 columns used over the partitions: [dict size $::column_use], at most $busiest crossings in one (room for $::column_room)"
  return $moved_nets
}
