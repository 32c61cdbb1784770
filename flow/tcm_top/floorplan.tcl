# tcm_top floorplan: one column of partitions with the trace region in its middle

set stage_input build/top/1_synth.v
source flow/tcm_top/open.tcl

set db [ord::get_db]
set port_master [$db findMaster tcm_port]
set trace_master [$db findMaster fakeram7_256x256]
set port_width [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]
set trace_width [um [$trace_master getWidth]]
set trace_height [um [$trace_master getHeight]]

# Instances of a master, in name order
proc instances_of {master count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 1 "Expected $count instances of [$master getName], found [llength $found]"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set ports [instances_of $port_master 4]
set traces [instances_of $trace_master 12]

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc input_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Blocks stand on a 2.16 um grid, a whole number of rows (0.27 um) and of M4
# tracks (0.048 um), so that partition and macro pins land on the top's tracks.
set grid 2.16
proc snap_up {value} {
  return [expr {ceil($value / $::grid - 1e-9) * $::grid}]
}

# Column, south to north: margin, u_port0 and u_port1 mirrored about x,
# the trace region, u_port2 and u_port3. The south margin holds the alarm
# flops and the ring port buffers, and each channel the pin stacks and
# repeaters of the partition whose interface edge faces it.
set halo 1.08
set south_margin 4.32
set channel 4.32
set region_gap 4.32

set port_y(0) [snap_up $south_margin]
set port_y(1) [snap_up [expr {$port_y(0) + $port_height + $channel}]]
set region_bottom [expr {$port_y(1) + $port_height}]
set row_y(0) [snap_up [expr {$region_bottom + $region_gap}]]
set row_y(1) [snap_up [expr {$row_y(0) + $trace_height + $region_gap}]]
set row_y(2) [snap_up [expr {$row_y(1) + $trace_height + $region_gap}]]
set port_y(2) [snap_up [expr {$row_y(2) + $trace_height + $region_gap}]]
set port_y(3) [snap_up [expr {$port_y(2) + $port_height + $channel}]]
set die_height [expr {$port_y(3) + $port_height}]

# Edge strips
# The lane pins lie on the partitions' west and east edges. A strip on each
# side holds one port buffer beside each lane pin, about 5 um of wire and
# one BUFx2 from the die edge, which the 30 ps between the top's and the
# partition's lane budgets covers.
set edge_strip 4.32
set die_width [expr {$port_width + 2 * $edge_strip}]

# Macro columns, west to east: A and B mirrored about y with their pins east,
# the logic column, C and D with their pins west. A sits flush with the west
# edge and D with the east edge, which gives the logic column the strips'
# width as well. The channel between A and B takes A's pin
# stacks and the hold buffers in front of A's inputs, which we count at five
# per input as for the partition's macros.
set buffer_area [expr {0.324 * 0.27}]
set hold_buffers 5
set channel_density 0.5
set macro_channel [expr {2 * $halo + $hold_buffers * [input_pins $trace_master] * $buffer_area / $channel_density / $trace_height}]
set macro_channel [expr {ceil($macro_channel / 0.054) * 0.054}]
# At the 4.97 um that the hold buffers need, the first detailed route left
# the densest M2 and M3 markers in these channels and along the macro pin
# edges beside the logic column (runs/top-route-3), so each channel is
# 10.8 um, inside the 12 um limit, and the logic column gives up the rest.
set macro_channel [expr {max($macro_channel, 10.8)}]
set column_x(A) 0.0
set column_x(B) [expr {$trace_width + $macro_channel}]
set column_x(D) [expr {floor(($die_width - $trace_width) / 0.054) * 0.054}]
set column_x(C) [expr {floor(($column_x(D) - $macro_channel - $trace_width) / 0.054) * 0.054}]
set logic_left [expr {$column_x(B) + $trace_width}]
set logic_right $column_x(C)
if {$macro_channel > 12.0} {
  utl::error FLW 2 [format "Macro channel of %.2f um is wider than 12 um" $macro_channel]
}

# The core spans the die's width, and rows remain only where the top places
# cells. The core stops one row short of
# the south and north edges, which keeps the outer rails and their vias
# inside the die.
set row_height 0.270
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# A block with its lower-left corner at a point, then moved up to the next
# M4 track for its pins. A mirrored partition's pins lie 0.018 um off the
# 2.16 um grid, because its height is no whole number of M4 pitches.
set m4_grid [lindex [lmap grid [$block getTrackGrids] {
  expr {[[$grid getTechLayer] getName] eq "M4" ? $grid : [continue]}
}] 0]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  foreach iterm [$inst getITerms] {
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$iterm getSigType] ni {POWER GROUND} && [$layer getName] eq "M4"} {
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2 - $::m4_origin}]
      set shift [expr {(($::m4_pitch - $centre % $::m4_pitch) % $::m4_pitch)}]
      $inst setLocation [dbu $x] [expr {[dbu $y] + $shift}]
      break
    }
  }
  $inst setPlacementStatus FIRM
}

# Partitions, interface edge toward the trace region
for {set q 0} {$q < 4} {incr q} {
  set orient [expr {$q < 2 ? "MX" : "R0"}]
  place_block [lindex $ports $q] $edge_strip $port_y($q) $orient
}

# Trace macros: port q, third k of u_trace_q<q>_k<k>. Ports 0 and 1 fill the
# west columns and ports 2 and 3 the east ones, each port a column with its
# third 0 on the row nearest its own partition.
foreach inst $traces {
  if {![regexp {_q(\d)_k(\d)} [$inst getName] -> q k]} {
    utl::error FLW 3 "Trace macro [$inst getName] has no port and third in its name"
  }
  set column [lindex {A B C D} $q]
  set row [expr {$q < 2 ? $k : 2 - $k}]
  set orient [expr {$q < 2 ? "MY" : "R0"}]
  place_block $inst $column_x($column) $row_y($row) $orient
}

# Every block inside the die and clear of the others
set blocks [concat $ports $traces]
set die [$block getDieArea]
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 4 "[$inst getName] lies outside the die"
  }
  foreach other $blocks {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::error FLW 5 "[$inst getName] overlaps [$other getName]"
    }
  }
  puts [format "%-40s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Gaps between the blocks, south to north and west to east
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set stack [lsort -real -index 1 [lmap inst [concat $ports [lrange $traces 0 2]] {box_um $inst}]]
set edge 0.0
foreach box $stack {
  lappend gaps [format %.3f [expr {[lindex $box 1] - $edge}]]
  set edge [lindex $box 3]
}
lappend gaps [format %.3f [expr {$die_height - $edge}]]
set row [lsort -real -index 0 [lmap inst $traces {box_um $inst}]]
set columns [lsort -unique -real [lmap box $row {lindex $box 0}]]
puts [format "Die %.3f x %.3f um" $die_width $die_height]
puts "Gaps south to north (margin, channel, region, rows, region, channel, margin): $gaps um"
puts [format "Macro columns at x %s, macro channel %.3f um for %d signal pins a macro" \
  $columns $macro_channel [signal_pins $trace_master]]
puts [format "Logic column %.3f to %.3f um, %.3f um wide" $logic_left $logic_right [expr {$logic_right - $logic_left}]]

# No cells between the macro rows
# The gaps between two trace macros of a column get no M5 straps, since the
# macros' halos leave too little of them, so rows there were fed along M1 and
# M2 from the logic column alone and showed the top's worst drop (3.67%,
# runs/top-route-5). Cells keep to the channels and the logic column.
set gap_blockages 0
foreach lower $traces {
  set low [$lower getBBox]
  foreach upper $traces {
    set high [$upper getBBox]
    if {[$high xMin] != [$low xMin] || [$high yMin] <= [$low yMax]} continue
    if {[$high yMin] - [$low yMax] > [dbu [expr {2 * $region_gap}]]} continue
    odb::dbBlockage_create $block [$low xMin] [$low yMax] [$low xMax] [$high yMin]
    incr gap_blockages
  }
}
puts "Placement blockages between macro rows: $gap_blockages"

# Each constant load gets its own tie cell
repair_tie_fanout [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
repair_tie_fanout [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]

write_db build/top/floorplan.odb
