# Clock buffers placed far from the sinks they drive, moved among them
#
# Sourced by cts.tcl after the tree is built, and by eco_change.tcl after the
# patch, where ECO_CLOCK_MOVES is set. Either leaves the moved buffers in
# eco_cells and out of the dict before, for its own legalization.
# A clock buffer whose sinks' centre lies more than clock_move_reach from it
# drives all of them through one long, loaded wire, and the registers below
# it come late. Such a buffer goes to the centre of its sinks' pins and is
# legalized with the ECO's new cells; its input and output nets are routed
# again, as for any cell that the ECO moves. Clock tree synthesis put three
# level-6 buffers of runs/port-route-10 on one column 52 to 71 um from their
# sinks, and the registers of those three branches were the latest of the
# partition (port skew over its limit at sign-off).

set clock_move_reach 40.0
set clock_moved {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 90 "No pin shape for [[$iterm getInst] getName] on clock net [$net getName]"
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set here_x [expr {$x + [$master getWidth] / 2.0}]
  set here_y [expr {$y + [$master getHeight] / 2.0}]
  set distance [expr {(abs($centre_x - $here_x) + abs($centre_y - $here_y)) / $microns}]
  if {$distance <= $clock_move_reach} continue
  set new_x [expr {int($centre_x - [$master getWidth] / 2.0)}]
  set new_y [expr {int($centre_y - [$master getHeight] / 2.0)}]
  puts [format "Clock buffer %s: %d sinks, centre %.1f um away, moved from (%.2f, %.2f) to (%.2f, %.2f) um" \
    [$inst getName] $count $distance [expr {double($x) / $microns}] [expr {double($y) / $microns}] \
    [expr {double($new_x) / $microns}] [expr {double($new_y) / $microns}]]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  # Legalized and routed as a new cell
  dict unset before [$inst getName]
  lappend eco_cells $inst
  lappend clock_moved [$inst getName]
}
puts "Clock buffers moved: [llength $clock_moved]"
