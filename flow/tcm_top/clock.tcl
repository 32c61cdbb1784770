# tcm_top clock trunk to the partitions and the top's own tree, balanced to their views

# The partition's tree buffer, and a stronger one for the long nets of the
# branches and the trace macros
set clock_buffer BUFx12_ASAP7_75t_SL
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set strong_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set buffer_width [$strong_master getWidth]

# Clock port and its sinks
set core_clock [get_clocks core_clk]
set clock_port [$block findBTerm [get_name [lindex [get_property $core_clock sources] 0]]]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tcm_port"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict set partition_pins [$inst getName] $iterm
    }
  }
}
if {[dict size $partition_pins] != 4} {
  utl::error FLW 100 "Expected four partition clock pins, found [dict size $partition_pins]"
}

set gates {}
set free_sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "tcm_port"} continue
  if {[string match ICG* $master]} {
    lappend gates $inst
  } else {
    lappend free_sinks $iterm
  }
}
dict for {name iterm} $partition_pins {
  if {[$iterm getNet] ne $port_net} {
    utl::error FLW 101 "$name/[[$iterm getMTerm] getName] is not on [$port_net getName]"
  }
}

# Rows
# Every buffer of the trunk goes on a row, since the rows are cut around
# the macros and partitions, and off the placement blockages. A point is
# the middle of a cell on a row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage $blockages {
    lassign $blockage left bottom right top
    if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_left piece_right
      if {$left > $piece_left} {
        lappend kept [list $piece_left [expr {min($left, $piece_right)}]]
      }
      if {$right < $piece_right} {
        lappend kept [list [expr {max($right, $piece_left)}] $piece_right]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece piece_left piece_right
    if {$piece_right - $piece_left < $buffer_width} continue
    lappend rows [list [expr {[$box yMin] + $row_height / 2}] \
      [expr {$piece_left + $buffer_width / 2}] [expr {$piece_right - $buffer_width / 2}]]
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_point {point area} {
  lassign $point x y
  lassign $area left bottom right top
  set best {}
  set best_distance 1e18
  foreach row $::rows {
    lassign $row row_y row_left row_right
    if {$row_y < $bottom || $row_y > $top} continue
    set x_left [expr {max($row_left, $left)}]
    set x_right [expr {min($row_right, $right)}]
    if {$x_left > $x_right} continue
    set candidate [list [expr {min(max($x, $x_left), $x_right)}] $row_y]
    set candidate_distance [distance $point $candidate]
    if {$candidate_distance < $best_distance} {
      set best $candidate
      set best_distance $candidate_distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 102 "No row in [lmap value $area {um $value}]"
  }
  return $best
}

# The point on a row as far from one point as from another, by the
# shortest wire that a row allows
proc middle {a b} {
  lassign $a ax ay
  lassign $b bx by
  lassign $::band left bottom right top
  set best {}
  set best_length 1e18
  foreach row $::rows {
    lassign $row row_y row_left row_right
    if {$row_y < $bottom || $row_y > $top} continue
    set x_left [expr {max($row_left, $left)}]
    set x_right [expr {min($row_right, $right)}]
    if {$x_left > $x_right} continue
    set xs [list $x_left $x_right]
    foreach x [list $ax $bx] {
      lappend xs [expr {min(max($x, $x_left), $x_right)}]
    }
    set xs [lsort -real -unique $xs]
    set roots {}
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
      set f1 [expr {[distance $a [list $x1 $row_y]] - [distance $b [list $x1 $row_y]]}]
      set f2 [expr {[distance $a [list $x2 $row_y]] - [distance $b [list $x2 $row_y]]}]
      if {$f1 == 0} {
        lappend roots $x1
      } elseif {$f2 == 0 || $f1 * $f2 < 0} {
        lappend roots [expr {$x1 + ($x2 - $x1) * $f1 / double($f1 - $f2)}]
      }
    }
    foreach x [concat $roots $xs] {
      set point [list [expr {round($x)}] $row_y]
      set imbalance [expr {abs([distance $a $point] - [distance $b $point])}]
      if {$imbalance > $::row_height} continue
      set length [expr {[distance $a $point] + [distance $b $point]}]
      if {$length < $best_length} {
        set best $point
        set best_length $length
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 109 "No row point halfway between [lmap value $a {um $value}] and [lmap value $b {um $value}]"
  }
  return $best
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# A clock buffer at point, driven from input_net, with loads moved onto a
# net of its own
proc add_buffer {name input_net loads point {master ""}} {
  if {$master eq ""} {
    set master $::buffer_master
  }
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_at $inst $point
  return $inst
}

proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc legalize {} {
  move_off_blocks
  detailed_placement
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sink_points {net} {
  return [lmap iterm [loads $net] {pin_point $iterm}]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return [$inst findITerm A]
}

# Top region
# The top region is the band between the partitions below the clock port
# and those above it. The trunk stands in it, and so do the top's sinks.
set port_y [lindex $port_point 1]
set die [$block getDieArea]
set band_bottom [$die yMin]
set band_top [$die yMax]
set sides {below {} above {}}
dict for {name iterm} $partition_pins {
  set box [[$iterm getInst] getBBox]
  if {[$box yMax] <= $port_y} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    dict lappend sides below $name
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
    dict lappend sides above $name
  }
}
foreach side {below above} {
  if {[llength [dict get $sides $side]] != 2} {
    utl::error FLW 104 "Expected two partitions $side the clock port, found [dict get $sides $side]"
  }
}
set band [list [$die xMin] $band_bottom [$die xMax] $band_top]

# Branches
# Every partition pin gets a branch buffer on the row nearest to it in the
# top region. A far partition's pin lies a whole partition away, and its
# branch wire crosses the near partition on M7, where no buffer can stand.
# Such a crossing extracted at 1.9 kohm and 10 fF, about 15 ps, on the
# routed top of runs/top-route-5, and a buffer stage takes 21 ps at SS and
# 14 ps at FF, so each branch that crosses nothing gets one buffer stage
# more instead. A fork between the branch buffers of each side drives them.
set crossing_length [dbu 20]
set strip_step [dbu 40]

# The partition that a far partition's branch passes, and the edge strip
# beside it on the side of x: an area for nearest_point
proc crossed_partition {name} {
  set far [[$::block findInst $name] getBBox]
  set best ""
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "tcm_port" || [$inst getName] eq $name} continue
    set box [$inst getBBox]
    set gap [expr {max([$box yMin] - [$far yMax], [$far yMin] - [$box yMax])}]
    if {$gap >= 0 && ($best eq "" || $gap < $best_gap)} {
      set best $box
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 110 "No partition beside $name"
  }
  return $best
}
proc edge_strip {box x} {
  set die [$::block getDieArea]
  if {$x - [$die xMin] < [$die xMax] - $x} {
    return [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  return [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
}
set branch_points {}
set crossing {}
dict for {name iterm} $partition_pins {
  set pin [pin_point $iterm]
  set point [nearest_point $pin $band]
  dict set branch_points $name $point
  dict set crossing $name [expr {[distance $pin $point] > $crossing_length}]
}
set fork_points {}
foreach side {below above} {
  lassign [dict get $sides $side] first second
  dict set fork_points $side [middle [dict get $branch_points $first] [dict get $branch_points $second]]
}

# Centre and legs
# The centre stands halfway between the forks, and each leg from the
# centre to a fork has the same number of repeaters, enough to keep its mean
# step under 70 um.
set centre_point [middle [dict get $fork_points below] [dict get $fork_points above]]
set leg_length [distance $centre_point [dict get $fork_points below]]
set leg_steps [expr {int(ceil($leg_length / double([dbu 70])))}]
puts [format "Legs of %.1f um in %d steps" [um $leg_length] $leg_steps]

# Count buffers spread evenly along the line from point to a target, each
# on the row point nearest to its place: the output net of the last one and
# its point
proc add_leg {name input_net point target count} {
  lassign $point x y
  lassign $target target_x target_y
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set point [nearest_point [list [expr {round($x + $share * ($target_x - $x))}] \
      [expr {round($y + $share * ($target_y - $y))}]] $::band]
    set inst [add_buffer ${name}_[expr {$index - 1}] $net {} $point]
    lappend ::trunk $inst
    set net [output_net $inst]
  }
  return [list $net $point]
}

# Trunk
set trunk {}
set root [add_buffer clock_root $port_net {} [nearest_point $port_point $band]]
set centre [add_buffer clock_centre [output_net $root] {} $centre_point]
lappend trunk $root $centre
foreach side {below above} {
  set fork_point [dict get $fork_points $side]
  lassign [add_leg clock_leg_$side [output_net $centre] $centre_point $fork_point [expr {$leg_steps - 1}]] leg_net
  set fork [add_buffer clock_fork_$side $leg_net {} $fork_point]
  lappend trunk $fork
  foreach name [dict get $sides $side] {
    set pin [dict get $partition_pins $name]
    set branch [add_buffer clock_branch_$name [output_net $fork] {} [dict get $branch_points $name] $strong_master]
    lappend trunk $branch
    if {![dict get $crossing $name]} {
      set branch [add_buffer clock_stage_$name [output_net $branch] {} [dict get $branch_points $name]]
      lappend trunk $branch
    } else {
      # The branch runs along the edge strip beside the partition between,
      # in steps of about strip_step, and ends in a buffer on the row
      # beside the pin. Driving the pin itself, the crossing (2.85 kohm, 32
      # fF extracted) reached it with 224 ps of slew at FF, and the far
      # partitions' registers came 70 to 80 ps after the near ones' at SS
      # and FF alike (runs/top-route-6). With one buffer at the far end,
      # the crossing's wire on M7 took about 55 ps at every corner, where a
      # buffer stage takes a third less at FF than at SS, so the far
      # partitions came 17 to 27 ps later against the others at FF than at
      # SS: u_port3 then missed lane hold at FF wherever its wake input met
      # setup at SS (design review, row C8; runs/top-route-8).
      set end_point [nearest_point [pin_point $pin] [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
      set crossed [crossed_partition $name]
      set strip [edge_strip $crossed [lindex $end_point 0]]
      set start [dict get $branch_points $name]
      set length [distance $start $end_point]
      set steps [expr {int(ceil($length / double($strip_step))) - 1}]
      lassign $start start_x start_y
      lassign $end_point end_x end_y
      set strip_x [expr {([lindex $strip 0] + [lindex $strip 2]) / 2}]
      for {set index 1} {$index <= $steps} {incr index} {
        set share [expr {double($index) / ($steps + 1)}]
        set point [nearest_point [list $strip_x [expr {round($start_y + $share * ($end_y - $start_y))}]] $strip]
        set branch [add_buffer clock_strip_${name}_[expr {$index - 1}] [output_net $branch] {} $point]
        lappend trunk $branch
      }
      puts [format "Far branch %s: %d strip buffers over %.1f um" $name $steps [um $length]]
      set branch [add_buffer clock_end_$name [output_net $branch] {} $end_point]
      lappend trunk $branch
    }
    $pin disconnect
    $pin connect [output_net $branch]
  }
}

# Trace macros
# Among a gate's registers, the macros would get a tree of their own that
# the builder clocks well ahead of them, and hung on a leaf afterwards they
# slowed it to 95 ps of slew. Each gate's macros get a small tree of their
# own instead: a root at their centroid, a buffer for the columns on either
# side of it, one for each column of macros at the middle of its pins, and
# one beside every clock pin. It hangs straight on the gate and is balanced
# as a group.
set macro_groups {}
set macro_gates {}
foreach gate $gates {
  set macro_pins {}
  foreach iterm [loads [output_net $gate]] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram7_256x256"} {
      lappend macro_pins $iterm
    }
  }
  if {![llength $macro_pins]} continue
  set name macros_[lindex [split [$gate getName] /] 0]
  set root [add_buffer clock_$name [output_net $gate] $macro_pins \
    [nearest_point [centroid [lmap iterm $macro_pins {pin_point $iterm}]] $band] $strong_master]
  dict set macro_groups $name $root
  dict set macro_gates $name $gate
  set columns {}
  foreach iterm $macro_pins {
    dict lappend columns [expr {[lindex [pin_point $iterm] 0] / $microns}] $iterm
  }
  set root_x [lindex [pin_point [$root findITerm A]] 0]
  set index 0
  foreach side {west east} {
    set side_columns [dict filter $columns script {x pins} {
      expr {($x * $microns < $root_x) == ($side eq "west")}
    }]
    if {![dict size $side_columns]} continue
    set side_pins [concat {*}[dict values $side_columns]]
    set side_buffer [add_buffer clock_${name}_$side [output_net $root] $side_pins \
      [nearest_point [centroid [lmap iterm $side_pins {pin_point $iterm}]] $band] $strong_master]
    dict for {x pins} $side_columns {
      set column [add_buffer clock_${name}_column_$x [output_net $side_buffer] $pins \
        [nearest_point [centroid [lmap iterm $pins {pin_point $iterm}]] $band] $strong_master]
      foreach iterm $pins {
        add_buffer clock_${name}_$index [output_net $column] [list $iterm] [nearest_point [pin_point $iterm] $band]
        incr index
      }
    }
  }
}

# Taps of the top's own tree
# The free registers get a root buffer at their centroid, and each clock gate
# moves to the centroid of its registers. Every group root takes its clock
# from the top's tap at their centroid, which the centre drives. The gates
# become SLVT, as the partition's is, so that they scale with it from corner
# to corner, and their enables get the 20 ps less setup of SLVT.
set free_root [add_buffer clock_free $port_net $free_sinks [nearest_point [centroid [lmap iterm $free_sinks {pin_point $iterm}]] $band]]
set groups [list free $free_root]
foreach gate $gates {
  replace_cell [$gate getName] [lindex [get_lib_cells */[regsub {_[A-Z]+$} [[$gate getMaster] getName] _SL]] 0]
  place_at $gate [nearest_point [centroid [sink_points [output_net $gate]]] $band]
  dict set groups [lindex [split [$gate getName] /] 0] $gate
}

set tap_point [nearest_point [centroid [lmap {name inst} $groups {pin_point [clock_input $inst]}]] $band]
set tap [add_buffer clock_top [output_net $centre] [lmap {name inst} $groups {clock_input $inst}] $tap_point]
lappend trunk $tap
foreach inst $trunk {
  lassign [$inst getLocation] x y
  puts [format "%-24s at %7.1f %7.1f" [$inst getName] [um $x] [um $y]]
}
if {[llength [loads $port_net]] != 1} {
  utl::error FLW 108 "[$port_net getName] keeps [llength [loads $port_net]] loads besides the trunk"
}

# Tree below the taps
# The tree builder works only on the nets listed, so the trunk stays as it
# is. Every gated net must be listed too, or it gets no tree at all. The
# tree uses the partition's SLVT BUFx12, so that it follows the partitions'
# trees from one corner to the other.
set tap_nets [list [output_net $free_root]]
foreach gate $gates {
  lappend tap_nets [output_net $gate]
}
foreach clock [all_clocks] {
  if {$clock eq $core_clock} continue
  foreach source [get_property $clock sources] {
    lappend tap_nets [[$block findBTerm [get_name $source]] getNet]
  }
}
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] \
  -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Inner tree buffers
# The builder stands its inner buffers at the points of an H-tree. Where
# such a point falls on a trace macro, the buffer lands on the nearest free
# row, which can lie on the far side of the macro from its loads, and the
# net to the leaf buffers then runs 150 um. Every inner buffer goes to the
# row point nearest the middle of its driver and loads instead, from the
# root down, so that each sees where its driver went.
set die_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc inner_buffers {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set output [output_net $inst]
    if {[$inst getMaster] ne $::buffer_master || $output eq "NULL"} continue
    set inner 0
    foreach load [loads $output] {
      if {[[$load getInst] getMaster] eq $::buffer_master} {
        set inner 1
      }
    }
    if {$inner} {
      lappend found $inst {*}[inner_buffers $output]
    }
  }
  return $found
}
set moved 0
foreach net $tap_nets {
  foreach inst [inner_buffers $net] {
    set points [sink_points [output_net $inst]]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend points [pin_point $driver]
    }
    place_at $inst [nearest_point [centroid $points] $die_area]
    incr moved
  }
}
puts "Inner tree buffers placed between driver and loads: $moved"

# Each macro tree hangs straight on its gate, where the builder had put
# its root under a leaf of the registers' tree
dict for {name root} $macro_groups {
  set input [$root findITerm A]
  $input disconnect
  $input connect [output_net [dict get $macro_gates $name]]
}
legalize

# Insertion of the partitions
# The view gives the earliest and the latest register arrival behind the
# clock pin, for either edge. The mean of the four lies within 6 ps of the
# mean late arrival of the partition's registers in its own netlist.
proc view_insertion {corner} {
  foreach file $::env(${corner}_LIB_FILES) {
    if {[file extension $file] ne ".lib"} continue
    set source [open $file]
    set text [read $source]
    close $source
    if {![regexp {cell\s*\(\s*"?tcm_port"?\s*\)} $text]} continue
    set start [string first "pin(\"[$::partition_clock getName]\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set values [regexp -all -inline {values\("([-\d.]+)"\)} [string range $text $start $end]]
    set times [lmap {match value} $values {set value}]
    if {$start < 0 || [llength $times] != 4} {
      utl::error FLW 106 "No clock tree insertion for tcm_port in $file"
    }
    return [expr {[tcl::mathop::+ {*}$times] / 4.0}]
  }
  utl::error FLW 107 "No Liberty view of tcm_port at $corner"
}
set partition_clock [[dict get $partition_pins [lindex [dict keys $partition_pins] 0]] getMTerm]
set corners {WC BC}
set insertion {}
foreach corner $corners {
  dict set insertion $corner [view_insertion $corner]
  puts [format "Partition insertion at %s: %.1f ps" $corner [dict get $insertion $corner]]
}

# Late arrival of the core clock's rising edge at a pin, ps for each corner
proc late_arrival {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 3] ne [get_name $::core_clock]} continue
    set corner [lindex $tag 1]
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# The group of a register: the first group root above it in the tree
proc group_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $::group_names [$inst getName]]} {
      return [dict get $::group_names [$inst getName]]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Mean arrival of each group's registers and the partitions' target
proc measure {} {
  estimate_parasitics -placement
  report_checks -path_delay max > /dev/null
  set times {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set group [group_of $iterm]
    if {$group eq ""} continue
    dict for {corner time} [late_arrival $pin] {
      dict lappend times $group $corner $time
    }
  }
  set means {}
  dict for {group corner_times} $times {
    dict for {corner values} $corner_times {
      dict set means $group $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  foreach corner $::corners {
    set pins 0
    dict for {name iterm} $::partition_pins {
      set time [dict get [late_arrival [get_pins $name/[[$iterm getMTerm] getName]]] $corner]
      # A far pin counts with what extraction adds to its crossing (below)
      if {[info exists ::crossing_excess] && [dict get $::crossing $name]} {
        set time [expr {$time + [dict get $::crossing_excess $corner]}]
      }
      dict set means $name $corner $time
      set pins [expr {$pins + $time}]
    }
    dict set means target $corner [expr {$pins / [dict size $::partition_pins] + [dict get $::insertion $corner]}]
  }
  return $means
}

proc report_means {title means} {
  puts $title
  dict for {group corner_means} $means {
    set line [format "  %-8s" $group]
    dict for {corner mean} $corner_means {
      append line [format "  %s %6.1f ps" $corner $mean]
    }
    puts $line
  }
}

# Delay ahead of a root, count buffers long
proc set_delay {name count} {
  set root [dict get $::roots $name]
  set input [clock_input $root]
  while {[llength [dict get $::delays $name]] < $count} {
    set index [llength [dict get $::delays $name]]
    dict lappend ::delays $name [add_buffer clock_delay_${name}_$index [$input getNet] [list $input] [pin_point $input]]
  }
  while {[llength [dict get $::delays $name]] > $count} {
    set inst [lindex [dict get $::delays $name] end]
    set output [output_net $inst]
    set input_net [[$inst findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $input connect $input_net
    dict set ::delays $name [lrange [dict get $::delays $name] 0 end-1]
  }
}

# Balance
# The tree builder balances nothing across the taps, and the groups' trees
# differ in depth. A chain of buffers ahead of the tap brings the groups to
# the partitions' mean register arrival, and a shorter chain ahead of each
# group root trims that group. A trial chain gives the delay of a stage at
# each corner, and the lengths kept leave the smallest error at the worse
# corner of the worst group.
set groups [dict merge $groups $macro_groups]
set roots [dict merge $groups [list top $tap]]
set group_names {}
dict for {name inst} $groups {
  dict set group_names [$inst getName] $name
}
set delays {}
dict for {name inst} $roots {
  dict set delays $name {}
}
set_propagated_clock [all_clocks]

# Branch trims
# The placement estimate of a crossing reads faster than its extraction, so
# the near partitions' single stage left them 70 to 80 ps ahead of the far
# ones (runs/top-route-6). Each near branch now gets the number of stages,
# one to six, that brings the near pins' mean arrival nearest the far pins'
# at the worse corner. The far pins count at the placement estimate plus
# what extraction added to the far pins beyond the near ones on top-route-6:
# at SS the far pins read 18 to 29 ps later than their estimate and the
# near ones 13 to 19 ps earlier, at FF 31 to 40 ps later and 2 to 7 ps
# earlier, about 40 ps apart at both corners (crossing_excess, ps).
# The far branches now run through the edge strips in short steps on the
# clock layers, which the placement estimate models, so no excess is added.
set crossing_excess {WC 0.0 BC 0.0}
proc pin_arrivals {} {
  estimate_parasitics -placement
  report_checks -path_delay max > /dev/null
  set arrivals {}
  dict for {name iterm} $::partition_pins {
    dict set arrivals $name [late_arrival [get_pins $name/[[$iterm getMTerm] getName]]]
  }
  return $arrivals
}
proc side_means {arrivals} {
  set means {}
  foreach corner $::corners {
    foreach kind {near far} {
      set values {}
      dict for {name times} $arrivals {
        if {[dict get $::crossing $name] != ($kind eq "far")} continue
        set time [dict get $times $corner]
        if {$kind eq "far"} {
          set time [expr {$time + [dict get $::crossing_excess $corner]}]
        }
        lappend values $time
      }
      dict set means $kind $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}
set near_names {}
dict for {name iterm} $partition_pins {
  if {![dict get $crossing $name]} {
    lappend near_names $name
  }
}
set trims_added {}
proc add_trim {name} {
  set pin [dict get $::partition_pins $name]
  set index [llength [dict get $::trims_added $name]]
  set inst [add_buffer clock_trim_${name}_$index [$pin getNet] [list $pin] [dict get $::branch_points $name]]
  dict lappend ::trims_added $name $inst
  lappend ::trunk $inst
}
foreach name $near_names {
  dict set trims_added $name {}
}
set untrimmed [side_means [pin_arrivals]]
foreach name $near_names {
  add_trim $name
}
legalize
set trimmed [side_means [pin_arrivals]]
set best_trim {}
foreach corner $corners {
  dict set trim_stage $corner [expr {[dict get $trimmed near $corner] - [dict get $untrimmed near $corner]}]
  puts [format "Branch trim stage at %s: %.1f ps; far pins %.1f ps after the near ones untrimmed" $corner \
    [dict get $trim_stage $corner] [expr {[dict get $untrimmed far $corner] - [dict get $untrimmed near $corner]}]]
}
for {set count 1} {$count <= 6} {incr count} {
  set worst 0
  foreach corner $corners {
    set error [expr {abs([dict get $untrimmed far $corner] - [dict get $untrimmed near $corner] - $count * [dict get $trim_stage $corner])}]
    set worst [expr {max($worst, $error)}]
  }
  if {$best_trim eq "" || $worst < [lindex $best_trim 1] - 0.5} {
    set best_trim [list $count $worst]
  }
}
lassign $best_trim trim_count trim_error
foreach name $near_names {
  while {[llength [dict get $trims_added $name]] < $trim_count} {
    add_trim $name
  }
}
legalize
puts [format "Branch trims: %d stages on each near branch, %.1f ps off at worst (estimate)" $trim_count $trim_error]

set before [measure]
report_means "Mean register arrival, no delay" $before

proc error_after {group corner count} {
  return [expr {[dict get $::before target $corner] - [dict get $::before $group $corner] - $count * [dict get $::stage_delay $corner]}]
}

# The trial takes 20 ps a stage at SS as its first guess.
set latest [lindex [lsort -real [lmap group [dict keys $groups] {dict get $before $group WC}]] end]
set trial [expr {max(1, round(([dict get $before target WC] - $latest) / 20.0))}]
set_delay top $trial
legalize
set tried [measure]
report_means "Mean register arrival, $trial stages ahead of the tap" $tried
set stage_delay {}
foreach corner $corners {
  set shift 0
  foreach group [dict keys $groups] {
    set shift [expr {$shift + [dict get $tried $group $corner] - [dict get $before $group $corner]}]
  }
  dict set stage_delay $corner [expr {$shift / [dict size $groups] / $trial}]
  puts [format "Delay stage at %s: %.1f ps" $corner [dict get $stage_delay $corner]]
}

set best {}
for {set common 0} {$common <= 3 * $trial} {incr common} {
  set worst 0
  set trims {}
  foreach group [dict keys $groups] {
    set group_worst 1e9
    for {set trim 0} {$trim <= 16} {incr trim} {
      set errors [lmap corner $corners {expr {abs([error_after $group $corner [expr {$common + $trim}]])}}]
      set trim_worst [tcl::mathfunc::max {*}$errors]
      if {$trim_worst < $group_worst - 0.5} {
        set group_worst $trim_worst
        dict set trims $group $trim
      }
    }
    set worst [expr {max($worst, $group_worst)}]
  }
  set count [expr {$common + [tcl::mathop::+ {*}[dict values $trims]]}]
  if {$best eq "" || $worst < [lindex $best 0] - 0.5 || (abs($worst - [lindex $best 0]) <= 0.5 && $count < [lindex $best 3])} {
    set best [list $worst $common $trims $count]
  }
}
lassign $best worst common trims count
set_delay top $common
dict for {group trim} $trims {
  set_delay $group $trim
}
puts [format "Delay: %d stages ahead of the tap, trims %s, %.1f ps off at worst" $common $trims $worst]
legalize
set balanced [measure]
report_means "Mean register arrival, balanced" $balanced

# Trunk, gates and group roots stay where they are
foreach inst [concat $trunk [dict values $groups]] {
  $inst setPlacementStatus FIRM
}
