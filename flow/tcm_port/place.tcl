# tcm_port repair and legalization, reports and the stage checks

set stage_input global.odb
source flow/tcm_port/open.tcl
source flow/tcm_port/spare_room.tcl
file mkdir $build/reports

# Slew and wire length
# Extraction read up to 0.40 ns of slew where placement estimates stayed
# under the 0.32 ns limit, mostly on long wires from the context macros'
# read data and on the engine's wide fanouts (runs/port-route-4). Repair
# keeps a quarter of the limit in hand and buffers every wire over 100 um.
# At 60 um it added 1,946 buffers, and global routing then overflowed.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Threshold mix
# ABC takes SLVT for any gate where it is quicker, which puts about a
# quarter of the cells on SLVT. Cells with slack to spare go back to LVT of
# the same footprint, the most slack first, until at most a fifth are SLVT.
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

set cell_count [llength [get_cells -hierarchical *]]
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
estimate_parasitics -placement

# Timing, ideal clocks: setup at the slow corner, hold at both
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes WC -group_path_count 200 -format end > $build/reports/place_setup_end.txt
report_checks -path_delay max -scenes WC -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 50 -format end > $build/reports/place_hold_end.txt
report_design_area

# Worst paths by unit: from the module path of the start to that of the end
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  return [join [lrange [split $name /] 0 end-2] /]
}
set worst {}
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes WC -group_path_count 2000 -endpoint_path_count 1 -slack_max 50] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  dict incr endpoints $key
}
set report [open $build/reports/place_paths_by_unit.txt w]
puts $report [format "%9s %9s  %s" "worst ps" endpoints "start unit -> end unit (endpoints under 50 ps of slack)"]
foreach item [lsort -real -index 0 [lmap {key slack} $worst {list $slack $key}]] {
  lassign $item slack key
  puts $report [format "%9.1f %9d  %s" $slack [dict get $endpoints $key] $key]
}
close $report

# Threshold share
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  dict incr flavours [lindex [split [$master getName] _] end]
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "Threshold %-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

source flow/tcm_port/checks.tcl

write_db $build/place.odb
