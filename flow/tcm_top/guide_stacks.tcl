# tcm_top: guides inside a partition below M7, and via stacks missing from a
# net's guides
#
# Sourced after crossings.tcl (whose procedures and variables it uses) by
# the stages that run the detailed router, before it reads the guides.
# A net whose guides fall into pieces that touch only where a guide on one
# layer lies over a guide two or more layers away stops the router
# (DRT-0218 "Guide is not connected to design", then DRT-0229): on the
# global route of commit 4225a55 at seven threads, net14503 ran on M2 into
# a gcell under its M7 guide with no guide on M3 to M6 there. Each such
# place gets the guides of the layers between, one gcell of each, until the
# net's guides are one piece. Nets still in pieces are listed for the
# router to judge.

proc guide_pieces_join {a b} {
  set ra [guide_piece_root $a]
  set rb [guide_piece_root $b]
  if {$ra != $rb} {
    set ::guide_parent($ra) $rb
    return 1
  }
  return 0
}
proc guide_piece_root {a} {
  while {$::guide_parent($a) != $a} {
    set ::guide_parent($a) $::guide_parent($::guide_parent($a))
    set a $::guide_parent($a)
  }
  return $a
}

# Two boxes share area (overlap > 0 in both axes)
proc guide_boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
# Two boxes share area or an edge
proc guide_boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x [expr {$ax0 <= $bx1 && $bx0 <= $ax1}]
  set y [expr {$ay0 <= $by1 && $by0 <= $ay1}]
  set x_open [expr {$ax0 < $bx1 && $bx0 < $ax1}]
  set y_open [expr {$ay0 < $by1 && $by0 < $ay1}]
  return [expr {$x && $y && ($x_open || $y_open)}]
}

# A run on the lower guide's layer from box a across a gap of at most two
# gcells in a row or a column into the first gcell of box b, and that gcell;
# empty if the boxes are not so placed
proc guide_bridge {a b gcell} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  set x0 [expr {max($ax0, $bx0)}]
  set x1 [expr {min($ax1, $bx1)}]
  if {$y1 - $y0 >= $gcell} {
    set y1 [expr {$y0 + $gcell}]
    if {$bx0 >= $ax1 && $bx0 - $ax1 <= 2 * $gcell} {
      return [list [list $ax1 $y0 [expr {$bx0 + $gcell}] $y1] [list $bx0 $y0 [expr {$bx0 + $gcell}] $y1]]
    }
    if {$ax0 >= $bx1 && $ax0 - $bx1 <= 2 * $gcell} {
      return [list [list [expr {$bx1 - $gcell}] $y0 $ax0 $y1] [list [expr {$bx1 - $gcell}] $y0 $bx1 $y1]]
    }
  }
  if {$x1 - $x0 >= $gcell} {
    set x1 [expr {$x0 + $gcell}]
    if {$by0 >= $ay1 && $by0 - $ay1 <= 2 * $gcell} {
      return [list [list $x0 $ay1 $x1 [expr {$by0 + $gcell}]] [list $x0 $by0 $x1 [expr {$by0 + $gcell}]]]
    }
    if {$ay0 >= $by1 && $ay0 - $by1 <= 2 * $gcell} {
      return [list [list $x0 [expr {$by1 - $gcell}] $x1 $ay0] [list $x0 [expr {$by1 - $gcell}] $x1 $by1]]
    }
  }
  return {}
}

proc add_missing_guide_stacks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set by_level {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set by_level [$layer getRoutingLevel] $layer
    }
  }
  set fixed_nets 0
  set added 0
  set broken {}
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getRoutingLevel] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set count [llength $guides]
    if {$count < 2} continue
    array unset ::guide_parent
    for {set i 0} {$i < $count} {incr i} {
      set ::guide_parent($i) $i
    }
    set pieces $count
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $guides $i] li bi
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $guides $j] lj bj
        set step [expr {abs($li - $lj)}]
        if {($step == 0 && [guide_boxes_touch $bi $bj]) || ($step == 1 && [guide_boxes_overlap $bi $bj])} {
          incr pieces -[guide_pieces_join $i $j]
        }
      }
    }
    if {$pieces == 1} continue
    # Join pieces where a guide lies over another two or more layers away
    set stacks 0
    for {set i 0} {$i < $count && $pieces > 1} {incr i} {
      lassign [lindex $guides $i] li bi
      for {set j 0} {$j < $count && $pieces > 1} {incr j} {
        lassign [lindex $guides $j] lj bj
        if {$lj < $li + 2 || [guide_piece_root $i] == [guide_piece_root $j]} continue
        if {![guide_boxes_overlap $bi $bj]} continue
        lassign $bi ax0 ay0 ax1 ay1
        lassign $bj bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set y0 [expr {max($ay0, $by0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y1 [expr {min($ay1, $by1)}]
        for {set level [expr {$li + 1}]} {$level < $lj} {incr level} {
          odb::dbGuide_create $net [dict get $by_level $level] [dict get $by_level [expr {$level + 1}]] \
            [odb::new_Rect $x0 $y0 $x1 $y1] 0
          incr added
        }
        incr stacks
        incr pieces -[guide_pieces_join $i $j]
      }
    }
    # Pieces that end one or two gcells short of each other in a row or a
    # column (net16783 on the same global route: an M2 jog between two M7
    # columns, a gcell short of one and abutting the other) get a guide on
    # the lower layer across the gap and one gcell into the other guide,
    # with the stack up to that guide's layer in that gcell
    set gcell [lindex [[$block getGCellGrid] getGridX] 1]
    for {set i 0} {$i < $count && $pieces > 1} {incr i} {
      lassign [lindex $guides $i] li bi
      for {set j 0} {$j < $count && $pieces > 1} {incr j} {
        lassign [lindex $guides $j] lj bj
        if {$lj < $li || $i == $j || [guide_piece_root $i] == [guide_piece_root $j]} continue
        set bridge [guide_bridge $bi $bj $gcell]
        if {![llength $bridge]} continue
        lassign $bridge run cell
        odb::dbGuide_create $net [dict get $by_level $li] [dict get $by_level [expr {$li + 1}]] \
          [odb::new_Rect {*}$run] 0
        incr added
        for {set level $li} {$level < $lj} {incr level} {
          if {$level > $li} {
            odb::dbGuide_create $net [dict get $by_level $level] [dict get $by_level [expr {$level + 1}]] \
              [odb::new_Rect {*}$cell] 0
            incr added
          }
        }
        incr stacks
        incr pieces -[guide_pieces_join $i $j]
      }
    }
    if {$stacks} {
      incr fixed_nets
    }
    if {$pieces > 1} {
      lappend broken [$net getName]
    }
  }
  puts "Guide stacks: $added guides added on $fixed_nets nets"
  # Pieces that no layer jump joins may still meet at a pin; the router
  # judges those, so they are listed and left
  if {[llength $broken]} {
    puts "Guide stacks: [llength $broken] nets still in pieces after the stacks: [lrange $broken 0 19]"
  }
  return $fixed_nets
}

# The global router gives the partitions no capacity on any layer, so a jog
# on M2 or M4 from an edge strip into a partition costs it no more than one
# in the crowded strip, and crossings.tcl moves only the vertical guides over
# a partition to M7. On runs/top-route-12 five nets ran on M2 into u_port1
# from the west strip, 1 to 12 um inside its edge, where only M7 is free and
# M7 runs vertically; the router left 19 markers on them after 28 passes.
# Each guide of such a net that lies over the partition beyond its edge
# gcells, on any layer, moves into the strip column just outside the
# partition's nearer side edge: a vertical one keeps its rows on M3, a
# horizontal one shrinks to that column's gcell on its layer. Where a guide
# that stays met a moved one, a run on M4 (M2 for a guide on M2) joins its
# gcell to the strip column along that row, which lies outside the
# partition, because the guide that stays does.

proc edge_jog_inside {box port} {
  lassign $box x0 y0 x1 y1
  lassign $port bottom top left right
  set g $::gcell
  return [expr {max($x0, $left + $g) < min($x1, $right - $g) && max($y0, $bottom + $g) < min($y1, $top - $g)}]
}

proc move_edge_jogs {nets} {
  set g $::gcell
  dict set ::layers M2 [[ord::get_db_tech] findLayer M2]
  set moved_nets 0
  set moved_guides 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list $guide [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    # Partition that a guide below M7 enters
    set port {}
    foreach entry $guides {
      lassign $entry guide layer box
      if {$layer eq "M7"} continue
      foreach candidate $::crossing_ports {
        if {[edge_jog_inside $box $candidate]} {
          set port $candidate
          break
        }
      }
      if {[llength $port]} break
    }
    if {![llength $port]} continue
    lassign $port bottom top left right
    # The side edge nearer to the guides inside
    set inside_x {}
    foreach entry $guides {
      lassign $entry guide layer box
      lassign $box x0 y0 x1 y1
      if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom + $g && $y1 <= $top - $g} {
        lappend inside_x [expr {($x0 + $x1) / 2}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$inside_x] / [llength $inside_x]}]
    if {$mean - $left <= $right - $mean} {
      set column [gcell_below $left]
    } else {
      set column [gcell_above $right]
    }
    set column_right [expr {$column + $g}]
    # Guides that move: over the partition between its top and bottom edge
    # gcells, within its side edges
    set moving {}
    set staying {}
    foreach entry $guides {
      lassign $entry guide layer box
      lassign $box x0 y0 x1 y1
      if {[edge_jog_inside $box $port]} {
        lappend moving $entry
      } else {
        lappend staying $entry
      }
    }
    foreach entry $moving {
      lassign $entry guide layer box
      lassign $box x0 y0 x1 y1
      odb::dbGuide_destroy $guide
      if {$layer in {M3 M5 M7} && $y1 - $y0 > $g} {
        add_guide $net M3 M3 $column $y0 $column_right $y1
      } else {
        add_guide $net $layer $layer $column $y0 $column_right $y1
      }
      incr moved_guides
      # Joins to the guides that stay and touched this one
      foreach other $staying {
        lassign $other - other_layer other_box
        lassign $other_box ox0 oy0 ox1 oy1
        if {!($ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1)} continue
        set row_low [expr {max($y0, $oy0)}]
        set row_low [expr {min($row_low, $oy1 - $g)}]
        set row_low [expr {($row_low / $g) * $g}]
        set run_layer [expr {$other_layer eq "M2" ? "M2" : "M4"}]
        set run_left [expr {min($column, $ox0)}]
        set run_right [expr {max($column_right, $ox1)}]
        add_guide $net $run_layer $run_layer $run_left $row_low $run_right [expr {$row_low + $g}]
        # Stacks from the run to the strip column's vertical and to the
        # guide that stays
        foreach {x_low x_high target} [list $column $column_right M3 $ox0 [expr {$ox0 + $g}] $other_layer] {
          set names {M2 M3 M4 M5 M6 M7}
          set a [lsearch $names $run_layer]
          set b [lsearch $names $target]
          for {set i [expr {min($a, $b)}]} {$i <= max($a, $b)} {incr i} {
            add_guide $net [lindex $names $i] [lindex $names [expr {min($i + 1, 5)}]] $x_low $row_low $x_high [expr {$row_low + $g}]
          }
        }
      }
    }
    incr moved_nets
  }
  puts "Guides moved from inside a partition to an edge strip: $moved_guides on $moved_nets nets"
  return $moved_nets
}
