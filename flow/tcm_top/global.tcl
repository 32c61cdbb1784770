# tcm_top global placement and scan stitching by location

set stage_input build/top/scan.odb
source flow/tcm_top/open.tcl
source flow/tcm_top/chains.tcl

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_[lindex [split $::env(TAP_CELL_NAME) _] end]]

# A cell on the free sites of the row nearest to a point, as close to it as
# the row allows, fixed there
proc place_beside {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 4 * $width} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 30 "No row near [um $x] [um $y] um for [$inst getName]"
  }
  set box [$best getBBox]
  set site [$best getSpacing]
  set occupied {}
  foreach other [$::block getInsts] {
    if {![$other isPlaced] || $other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend occupied [list [$other_box xMin] [$other_box xMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set other_box [$blockage getBBox]
    if {![$blockage isSoft] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend occupied [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set start [expr {[$box xMin] + ((min(max($x, [$box xMin]), [$box xMax]) - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 2000} {incr step} {
    set candidate [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {$candidate - $site < [$box xMin] || $candidate + $width + $site > [$box xMax]} continue
    set free 1
    # one free site on either side, the placement padding of open.tcl
    foreach span $occupied {
      if {$candidate - $site < [lindex $span 1] && $candidate + $width + $site > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$best getOrient]
      $inst setLocation $candidate [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 31 "No free site near [um $x] [um $y] um for [$inst getName]"
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The alarm flops are left to the placer, which keeps them in the trace
# region. Fixed in the south margin, they put 13 sinks 400 um from the rest
# of the tree, beyond u_port0 and u_port1 where no tree buffer can stand, and
# were clocked 270 ps after the mean (runs/top-cts-1.rst).
set fixed 0

# fsync and sec_tick are registered beside their pins, ahead of the register
# that fans out to the four partitions.
foreach name {fsync sec_tick} {
  set bterm [$block findBTerm $name]
  lassign [pin_centre $bterm] x y
  set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  while {[llength $loads]} {
    set next {}
    foreach inst $loads {
      place_beside $inst $x $y
      incr fixed
      if {[string match SDF* [[$inst getMaster] getName]]} continue
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set loads $next
  }
}
puts "Cells fixed beside their pins: $fixed"

# Port buffers replace the netlist's own
remove_buffers
buffer_ports

# Buffers of the west and east pins stand beside them, the lanes' in the
# edge strips. Those of the system pins between the trace macro rows go to
# the nearest free site of the gap's row, clear of its blockage, which the
# placer would not find on its own.
global_connect
set edge_buffers 0
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} continue
  lassign [pin_centre $bterm] x y
  place_beside $buffer $x $y
  incr edge_buffers

  # A lane buffer takes 23.7 ps of the lane's 30 ps at SS as the LVT BUFx2
  # that buffer_ports puts in, and 30.9 ps as an RVT one, so repair leaves
  # it and its two nets as they are. Hold repair would otherwise try to put
  # a buffer ahead of it and stop (RSZ-3009). Only the ECO's hold swaps may
  # change its flavour, where setup keeps its margin.
  if {[string match ing* [$bterm getName]] || [string match egr* [$bterm getName]]} {
    $buffer setDoNotTouch 1
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "Port buffers fixed beside the west and east pins: $edge_buffers"

# Logic region
# The top's logic stays between u_port1 and u_port2. Left free, cells that
# serve a far partition settle over the partition between, where no row
# is, and placement does not converge. Port buffers and repeaters, which join
# no group, may stand in the channels and margins.
set region_box [list 0 [[[$block findInst u_port1] getBBox] yMax] \
  [[$block getDieArea] xMax] [[[$block findInst u_port2] getBBox] yMin]]
set region [odb::dbRegion_create $block logic]
odb::dbBox_create $region {*}$region_box
set group [odb::dbGroup_create $region logic]
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
  set port_buffer 0
  if {[string match BUF* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set port_buffer 1
      }
    }
  }
  if {!$port_buffer} {
    $group addInst $inst
    incr members
  }
}
puts "Cells in the logic region: $members"

# The routability mode reads the partitions as tiles with no tracks and
# inflates the top's few cells round after round, so placement is timing
# driven only, and congestion is read by global routing afterwards. The
# buffers of the timing-driven rounds are dropped, because they are sized for
# the spread of an early iteration and double the depth of every path. The
# low density spreads the logic along the whole logic column, beside the
# macro pins that it serves.
set density 0.35
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

# The legalizer keeps every cell outside the group out of the region, repair
# buffers and lockup latches too, so the region ends with global placement.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Chains by location
# Each core chain takes a stripe of the top's core flops, west to east, and
# runs north through it from u_port3's scan_out to its scan_out port, one
# clock net after the other, so that it needs a lockup latch only where its
# clock net changes. The ring chain runs north through the ring flops.
unstitch
proc by_location {elements axis} {
  set keyed [lmap element $elements {list [lindex [[lindex $element 0] getLocation] $axis] $element}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}
proc by_clock {elements} {
  set free [[$::block findBTerm clk] getNet]
  set groups [dict create $free {}]
  foreach element $elements {
    dict lappend groups [clock_net [lindex $element 0]] $element
  }
  return [concat {*}[dict values $groups]]
}
set stripes [split_chains [by_location [scan_elements [scan_flops core]] 0] $chain_count]
set latches 0
for {set index 0} {$index < $chain_count} {incr index} {
  set elements [by_clock [by_location [lindex $stripes $index] 1]]
  incr latches [stitch $index $elements]
  puts "Chain $index: [llength [concat {*}$elements]] top flops"
}
incr latches [stitch $ring_chain [by_location [scan_elements [scan_flops ring]] 1]]
puts "Chain $ring_chain: [llength [scan_flops ring]] ring flops"
puts "Lockup latches: $latches"
global_connect

rename_port_named_nets
write_db build/top/global.odb
