# tcm_top: well taps beside the blockages between the trace macro rows
#
# The taps stage removes the taps under the placement blockages in the gaps
# between trace macro rows, where no cell may stand. The rows in those gaps
# go on beyond the blockage, into the channels and the logic column, and
# there the cells lay up to 91 um from the nearest tap, 413 of them over the
# kit's 30 um (sign-off's placement check on runs/top-route-6). Each such
# row gets a tap just outside either end of each blockage, unless one stands
# within 10 um already.
#
# Sourced by taps.tcl, where the rows are still empty, and by the route
# stage for databases placed before this existed; there the legalizer then
# makes room for them among the cells.
# Expects $block.

proc add_gap_taps {} {
  set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  if {$master eq "NULL"} {
    utl::error FLW 95 "Tap cell $::env(TAP_CELL_NAME) not found"
  }
  set width [$master getWidth]
  set near [dbu 10]
  set taps {}
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] eq $master} {
      set box [$inst getBBox]
      lappend taps [list [$box yMin] [$box xMin]]
    }
  }
  # Fixed cells (the pin flops and buffers beside the west pins, the clock
  # trunk) keep their places: a tap goes past them, further from the blockage
  set fixed [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] eq $master || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set added {}
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$::block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set y [$row_box yMin]
      foreach side {left right} {
        if {$side eq "left"} {
          set x [expr {$origin + (([$box xMin] - $width - $origin) / $site) * $site}]
        } else {
          set x [expr {$origin + (([$box xMax] - $origin + $site - 1) / $site) * $site}]
        }
        set row_fixed [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
        for {set step 0} {$step < 20} {incr step} {
          set blocker ""
          foreach span $row_fixed {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
              set blocker $span
              break
            }
          }
          if {$blocker eq ""} break
          if {$side eq "left"} {
            set x [expr {$origin + (([lindex $blocker 0] - $width - $origin) / $site) * $site}]
          } else {
            set x [expr {$origin + (([lindex $blocker 1] - $origin + $site - 1) / $site) * $site}]
          }
        }
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set found 0
        foreach tap $taps {
          lassign $tap tap_y tap_x
          if {$tap_y == $y && abs($tap_x - $x) <= $near} {
            set found 1
            break
          }
        }
        if {$found} continue
        set inst [odb::dbInst_create $::block $master "GAP_TAP_[llength $added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taps [list $y $x]
        lappend added $inst
      }
    }
  }
  puts "Taps added beside the blockages between trace macro rows: [llength $added]"
  return $added
}

# Taps that the route stage adds to a placed database stand fixed where they
# belong, and the legalizer moves the cells that stood there.
proc add_gap_taps_placed {} {
  set added [add_gap_taps]
  if {![llength $added]} return
  # Fixed like the pin cells that they may abut, with no padding
  set names {}
  foreach inst $added {
    lappend names [$inst getName]
  }
  set_placement_padding -instances [get_cells $names] -left 0 -right 0
  detailed_placement
  check_placement -verbose
  global_connect
}
