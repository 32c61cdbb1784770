# tcm_top: repeaters along routed wires (sourced by repeaters.tcl)

# Partitions and macros, without halos
# Routes up the edge strips run close to the partitions' edges, and the
# legalizer moves a repeater from there into the strip's rows. A halo of
# 1.08 um and a core inset of as much left about a micron of each strip,
# which most routes up the strips missed.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc legal_place {x y} {
  lassign $::die_box left bottom right top
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
    return 0
  }
  foreach box $::keep_out {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

set wire_decoder [odb::dbWireDecoder]

# The routed wire of a net as a graph of points (x,y in database units):
# consecutive points of a path are joined by their Manhattan length, and
# vias, junctions and paths that start on an earlier point share its key.
proc wire_graph {wire} {
  set edges [dict create]
  set junctions [dict create]
  set decoder $::wire_decoder
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT \
        || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set id [$decoder getJunctionValue]
      if {![dict exists $junctions $id]} {
        utl::error FLW 100 "Wire of [[$wire getNet] getName]: junction $id before its point"
      }
      set previous [dict get $junctions $id]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set key "$x $y"
      if {$previous ne "" && $previous ne $key} {
        lassign $previous px py
        set length [expr {abs($x - $px) + abs($y - $py)}]
        dict lappend edges $previous [list $key $length]
        dict lappend edges $key [list $previous $length]
      } elseif {![dict exists $edges $key]} {
        dict set edges $key {}
      }
      dict set junctions [$decoder getJunctionId] $key
      set previous $key
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      if {$previous ne ""} {
        dict set junctions [$decoder getJunctionId] $previous
      }
    }
  }
  return $edges
}

# The graph's point nearest a pin's box
proc nearest_point {edges box} {
  lassign $box left bottom right top
  set best ""
  set best_distance -1
  foreach key [dict keys $edges] {
    lassign $key x y
    set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

# Shortest path between two points of the graph, as a list of points
proc wire_path {edges from to} {
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  set done [dict create]
  while {[llength $open]} {
    set best_index 0
    set best [lindex $open 0]
    for {set index 1} {$index < [llength $open]} {incr index} {
      if {[dict get $distance [lindex $open $index]] < [dict get $distance $best]} {
        set best [lindex $open $index]
        set best_index $index
      }
    }
    set open [lreplace $open $best_index $best_index]
    if {$best eq $to} break
    dict set done $best 1
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next]} {
        lappend open $next
      } elseif {$through >= [dict get $distance $next]} {
        continue
      }
      dict set distance $next $through
      dict set previous $next $best
    }
  }
  if {![dict exists $distance $to]} {
    return {}
  }
  set path [list $to]
  set point $to
  while {$point ne $from} {
    set point [dict get $previous $point]
    set path [linsert $path 0 $point]
  }
  return $path
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Repeater places along a path: the farthest legal place within
# $stage_length of the last driver, or, where none is (a partition's
# crossing), the first legal place beyond it
proc repeater_places {path} {
  # Samples every $sample_step along the path: distance, x, y, legal
  set samples {}
  set travelled 0
  set previous [lindex $path 0]
  foreach point $path {
    lassign $previous px py
    lassign $point x y
    set length [expr {abs($x - $px) + abs($y - $py)}]
    set steps [expr {max(1, $length / $::sample_step)}]
    for {set step 1} {$step <= $steps} {incr step} {
      set sx [expr {$px + ($x - $px) * $step / $steps}]
      set sy [expr {$py + ($y - $py) * $step / $steps}]
      set along [expr {$travelled + $length * $step / $steps}]
      lappend samples [list $along $sx $sy [legal_place $sx $sy]]
    }
    set travelled [expr {$travelled + $length}]
    set previous $point
  }
  set total $travelled
  set places {}
  set from 0
  while {$total - $from > $::stage_length} {
    set chosen ""
    foreach sample $samples {
      lassign $sample along x y legal
      if {$along <= $from + $::least_gap} continue
      if {$along > $from + $::stage_length} break
      if {$legal} {
        set chosen $sample
      }
    }
    # A repeater just ahead of a crossing (a stretch over a block) leaves
    # a short stage before it and the whole crossing after it, which gains
    # nothing: the repeater goes to the crossing's far end instead.
    if {$chosen ne "" && [lindex $chosen 0] - $from < $::stage_length / 2} {
      set index [lsearch -exact $samples $chosen]
      set next [lindex $samples [expr {$index + 1}]]
      if {$next ne "" && ![lindex $next 3]} {
        set chosen ""
      }
    }
    if {$chosen eq ""} {
      foreach sample $samples {
        lassign $sample along x y legal
        if {$along > $from + $::stage_length && $legal} {
          set chosen $sample
          break
        }
      }
    }
    if {$chosen eq "" || $total - [lindex $chosen 0] < $::least_gap} break
    lappend places $chosen
    set from [lindex $chosen 0]
  }
  return [list $total $places]
}

proc load_pin {load} {
  set pin [sta::find_pin [$load getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 102 "No timing pin for [$load getName]"
  }
  return $pin
}


# A chain of repeaters in front of one load, at the places given from the
# driver on: each repeater takes the load (or the repeater after it) onto a
# net of its own. Returns the new instances in the order made, the load's
# first.
proc insert_chain {load places prefix} {
  set made_cells {}
  set loads [list [load_pin $load]]
  foreach place [lreverse $places] {
    lassign $place along x y
    incr ::repeater_index
    set name ${prefix}_$::repeater_index
    set made [insert_buffer -buffer_cell $::repeater_master -load_pins $loads \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $made]
    if {$inst eq "NULL" || $inst eq ""} {
      utl::error FLW 103 "Repeater $name was not made"
    }
    lappend made_cells $inst
    set loads [list [load_pin [$inst findITerm A]]]
  }
  return $made_cells
}
set repeater_index 0

# New cells legalized with every other cell held, the touched nets' wires
# destroyed, their global route made again (the router's incremental mode,
# started by the caller before the netlist changed), their crossings moved
# to M7 (crossings.tcl), and the detailed route run on the whole top, which
# keeps the other nets' wires
proc place_and_route_new {new_cells touched drc_report} {
  set locked {}
  set new_names [dict create]
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Nets to route again: [dict size $touched]"
  global_route -end_incremental

  # The incremental route gives its nets guides over the partitions on M3
  # and M5 again, so their crossings go back to M7 (crossings.tcl, whose
  # own variables are global)
  uplevel #0 {source flow/tcm_top/crossings.tcl}
  move_crossings [dict values $touched]
  # and a jog inside a partition goes to an edge strip (guide_stacks.tcl)
  uplevel #0 {source flow/tcm_top/guide_stacks.tcl}
  move_edge_jogs [dict values $touched]
  add_missing_guide_stacks

  detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -verbose 1

  check_antennas
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  report_design_area
}
