# tcm_port pins: ingress west, egress east, everything else south

set stage_input macros.odb
set stage_corners WC
source flow/tcm_port/open.tcl
suppress_message PPL 70

proc um {value} {
  return [expr {double($value) / $::microns}]
}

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

# Pins along an edge from a start point, one pitch apart
proc place_row {names edge start pitch} {
  set pin_length 0.240
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size [list $pin_length 0.024] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $::die_width $position] -pin_size [list $pin_length 0.024] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size [list 0.024 $pin_length] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set core [$block getCoreArea]

# The lanes use the band below the macro row, bottom up, so that ing_valid
# sits in the corner next to the clock gate. The egress pins mirror them.
set band_top [um [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set band_top [expr {min($band_top, [um [[$inst getBBox] yMin]])}]
  }
}
set lane_fields {valid sof toh poh data}
set ingress [concat {*}[lmap field $lane_fields {ports_of ing_$field}]]
set egress [concat {*}[lmap field $lane_fields {ports_of egr_$field}]]
set lane_start [expr {[um [$core yMin]] + 1.0}]
set lane_pitch [expr {floor(($band_top - $lane_start - 1.0) / [llength $ingress] / 0.048) * 0.048}]
place_row $ingress west $lane_start $lane_pitch
place_row $egress east $lane_start $lane_pitch

# South edge, west to east: the clock gate's own pins first, then the
# register, trace and defect ports and scan.
set south {}
foreach prefix {clk rst_n test_mode fsync sec_tick reg_req reg_ trc_ dfc_ scan_} {
  foreach name [ports_of $prefix] {
    if {$name ni $south} {
      lappend south $name
    }
  }
}
set south_pitch 0.576
place_row $south south [expr {[um [$core xMin]] + 1.0}] $south_pitch

# No port left behind
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [concat $ingress $egress $south]} {
    utl::error FLW 10 "Port [$bterm getName] has no edge"
  }
}

write_db $build/pins.odb
