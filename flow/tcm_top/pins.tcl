# tcm_top pins: lanes in front of their partitions, system pins west beside
# the trace region, ring and alarms south

set stage_input build/top/floorplan.odb
source flow/tcm_top/open.tcl
suppress_message PPL 70

set die [$block getDieArea]
set die_width [um [$die xMax]]
set pin_length 0.240

# Port names that start with a prefix, buses in bit order
proc ports_of {prefix} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match "${prefix}*" $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
  }
  return [lmap item [lsort -dictionary -index 1 [lsort -dictionary -index 0 $found]] {lindex $item 2}]
}

proc place_edge_pin {name edge position} {
  set length $::pin_length
  switch $edge {
    west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size [list $length 0.024] -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer M4 -location [list $::die_width $position] -pin_size [list $length 0.024] -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size [list 0.024 $length] -force_to_die_boundary }
  }
}

# Lanes, each level with its partition pin across the edge strip
set placed {}
for {set q 0} {$q < 4} {incr q} {
  set port [$block findInst u_port$q]
  foreach {direction edge} {ing west egr east} {
    foreach name [ports_of ${direction}${q}_] {
      set inner [string map [list ${direction}${q}_ ${direction}_] $name]
      set box [[$port findITerm $inner] getBBox]
      place_edge_pin $name $edge [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend placed $name
    }
  }
}

# Free stretches of the west edge beside the trace region: the gap above
# u_port1, the two gaps between macro rows and the gap below u_port2
set trace_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin]} {
      lappend trace_boxes [list [um [$box yMin]] [um [$box yMax]]]
    }
  }
}
set trace_boxes [lsort -real -index 0 $trace_boxes]
set bottom [um [[[$block findInst u_port1] getBBox] yMax]]
set top [um [[[$block findInst u_port2] getBBox] yMin]]
set gaps {}
set edge $bottom
foreach box $trace_boxes {
  lappend gaps [list $edge [lindex $box 0]]
  set edge [lindex $box 1]
}
lappend gaps [list $edge $top]
if {[llength $gaps] != 4} {
  utl::error FLW 10 "Expected four gaps on the west edge of the trace region, found [llength $gaps]"
}

# Scan inputs in the gap above u_port1, where chain 0 to 7 leave for
# u_port0, clock, reset and the system pulses in the next gap up, and scan
# outputs in the gap below u_port2, where the chains come back from u_port3.
# Pins stand on M4 tracks, 0.384 um apart from the middle of their gap.
set west_pitch 0.384
set groups [list \
  0 [ports_of scan_in] \
  1 [concat [ports_of clk] [ports_of rst_n] [ports_of fsync] [ports_of sec_tick] [ports_of test_mode] [ports_of scan_en]] \
  3 [ports_of scan_out]]
foreach {gap names} $groups {
  lassign [lindex $gaps $gap] low high
  set span [expr {([llength $names] - 1) * $west_pitch}]
  if {$span > $high - $low - 2 * $pin_length} {
    utl::error FLW 11 "The west pins do not fit in the gap from $low to $high um"
  }
  set position [expr {($low + $high - $span) / 2}]
  set position [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
  foreach name $names {
    place_edge_pin $name west $position
    lappend placed $name
    set position [expr {$position + $west_pitch}]
  }
}

# South edge, centred under the logic column: the ring clock and reset, the
# ring input and output, then the alarms
set south {}
foreach prefix {ring_clk ring_rst_n ring_in_valid ring_in_resp ring_in_write ring_in_err ring_in_addr ring_in_data
    ring_out_valid ring_out_resp ring_out_write ring_out_err ring_out_addr ring_out_data alm_path alm_tc alm_frame} {
  lappend south {*}[ports_of $prefix]
}
set south_pitch 0.576
set position [expr {($die_width - ([llength $south] - 1) * $south_pitch) / 2}]
set position [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
foreach name $south {
  place_edge_pin $name south $position
  lappend placed $name
  set position [expr {$position + $south_pitch}]
}

# No port left behind
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    utl::error FLW 12 "Port [$bterm getName] has no edge"
  }
}
puts "Pins placed: [llength $placed]"

write_db build/top/pins.odb
