# tcm_top repair and legalization, reports and the stage checks

set stage_input build/top/global.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports

# Slew before routing
# Extraction found 493 pins over the 0.32 ns slew limit at SS, most on the
# dfc_*, reg_* and trc_* wires that cross a partition on M7 (runs/top-route-5).
# Repair keeps a quarter of the limit in hand, and its repeaters over a
# partition go to the channel at its edge.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20
move_off_blocks
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
move_off_blocks
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Threshold mix
# ABC and the timing repair take SLVT wherever it is quicker, which put 29%
# of the top's cells on SLVT. Cells with slack to spare go back to LVT of the
# same footprint, the most slack first, until at most a fifth are SLVT.
proc slvt_cells {} {
  set found {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend found [list $slack $inst "[string range $master 0 end-2]L"]
  }
  return [lsort -real -decreasing -index 0 $found]
}

set cell_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cell_count
  }
}
set slvt_target [expr {int(0.20 * $cell_count)}]
foreach least_slack {200 120 80 60} {
  set candidates [slvt_cells]
  set excess [expr {[llength $candidates] - $slvt_target}]
  if {$excess <= 0} break
  set swapped 0
  foreach candidate $candidates {
    lassign $candidate slack inst lvt_master
    if {$slack < $least_slack || $swapped >= $excess} break
    replace_cell $inst [lindex [get_lib_cells */$lvt_master] 0]
    incr swapped
  }
  puts "Moved $swapped SLVT cells with at least $least_slack ps of slack to LVT"
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Timing, ideal clocks: setup at the slow corner, hold at both
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes WC -group_path_count 200 -format end > build/top/reports/place_setup_end.txt
report_checks -path_delay max -scenes WC -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > build/top/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 50 -format end > build/top/reports/place_hold_end.txt
report_design_area

# Own cells by unit and threshold
set units {}
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  dict incr units [lindex [split [$inst getName] /] 0]
  dict incr flavours [lindex [split [$master getName] _] end]
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts "Own cells: $cells"
foreach unit {u_trace u_ring u_defect} {
  puts [format "  %-10s %6d" $unit [dict get $units $unit]]
}
dict for {flavour count} $flavours {
  puts [format "Threshold %-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Every endpoint is constrained and every register clocked
check_setup -verbose > build/top/reports/check_setup.txt
set report [open build/top/reports/check_setup.txt]
set check_setup_lines [string trim [read $report]]
close $report
if {$check_setup_lines ne ""} {
  puts $check_setup_lines
  utl::error FLW 40 "check_setup is not clean"
}

# Blocks inside the die, on the manufacturing grid, fixed, clear of each
# other and in an orientation that their LEF allows
set grid [expr {round([$tech getManufacturingGrid])}]
set die [$block getDieArea]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
foreach inst $blocks {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 41 "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 42 "$name is off the manufacturing grid"
  }
  set master [$inst getMaster]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {[$inst getOrient] ni $allowed} {
    utl::error FLW 43 "$name has orientation [$inst getOrient], allowed $allowed"
  }
  if {![$inst isFixed]} {
    utl::error FLW 44 "$name is not fixed"
  }
  foreach other $blocks {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::error FLW 45 "$name overlaps [$other getName]"
    }
  }
}

# Every supply pin on its net, and both nets one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 20} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected} {
  utl::error FLW 46 "$unconnected supply pins are not on their nets"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/top/place.odb
