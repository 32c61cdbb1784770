# tcm_port global placement and scan stitching by location

set stage_input scan.odb
# Placement times setup only, so the fast corner stays out, which halves the
# stage.
set stage_corners WC
source flow/tcm_port/open.tcl
source flow/tcm_port/chains.tcl

proc um {value} {
  return [expr {double($value) / $::microns}]
}

# Clock gate beside its enable pins
# ing_valid enters at the foot of the west edge and fsync, sec_tick and
# reg_req at the west end of the south edge, so the gate takes the first free
# site of the second row. Its enable is timed against the root clock, which
# leaves it the least time of any path in the partition.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  utl::error FLW 30 "Expected one clock gate, found [llength $gates]"
}
set gate [lindex $gates 0]
set gate_width [[$gate getMaster] getWidth]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row [lindex $rows 1 1]
set row_box [$row getBBox]
set site [$row getSpacing]
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend occupied [list [$box xMin] [$box xMax]]
  }
}
set x [expr {[$row_box xMin] + 10 * $site}]
foreach span [lsort -integer -index 0 $occupied] {
  lassign $span left right
  if {$x + $gate_width > $left && $x < $right} {
    set x [expr {$right + ($site - ($right - [$row_box xMin]) % $site) % $site}]
  }
}
$gate setOrient [$row getOrient]
$gate setLocation $x [$row_box yMin]
$gate setPlacementStatus FIRM
puts [format "Clock gate %s at %.3f %.3f" [$gate getName] [um $x] [um [$row_box yMin]]]

# Spare room for the late changes
source flow/tcm_port/spare_room.tcl

# Port buffers replace the netlist's own
remove_buffers
buffer_ports

# Routability mode stays off. Before the tree its estimate counts the gated
# clock net with every sink, and the global router finds the placement
# routable without it. One timing-driven round, late, whose buffer trees are
# kept: without them the repair of the place stage chains slew buffers in
# series on the wide enables.
set density 0.55
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -density $density

# Chains by location: eight stripes of equal flop count from west to east.
# Each chain runs north through the west half of its stripe and back south
# through the east half, so it starts and ends near the south edge.
unstitch
set chain_count 8
set lockup [[ord::get_db] findMaster DLLx1_ASAP7_75t_[lindex [split $::env(TAP_CELL_NAME) _] end]]

proc location {element axis} {
  return [lindex [[lindex $element 0] getLocation] $axis]
}

set by_x [lsort -integer -index 0 [lmap element [scan_elements] {list [location $element 0] $element}]]
set stripes [split_chains [lmap item $by_x {lindex $item 1}] $chain_count]
set latches 0
for {set index 0} {$index < $chain_count} {incr index} {
  set stripe [lindex $stripes $index]
  set half [expr {[llength $stripe] / 2}]
  set north [lsort -integer -index 0 [lmap element [lrange $stripe 0 [expr {$half - 1}]] {list [location $element 1] $element}]]
  set south [lsort -integer -decreasing -index 0 [lmap element [lrange $stripe $half end] {list [location $element 1] $element}]]
  set elements [lmap item [concat $north $south] {lindex $item 1}]
  incr latches [stitch $index $elements $lockup]
  set flops 0
  foreach element $elements {
    incr flops [llength $element]
  }
  puts "Chain $index: $flops flops"
}
puts "Lockup latches: $latches"
global_connect

write_db $build/global.odb
