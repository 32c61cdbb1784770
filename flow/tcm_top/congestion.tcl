# tcm_top global route of the placed database, for congestion and timing

set stage_input build/top/place.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports

# The clock nets are left out, since the tree is not built yet
file delete build/top/reports/congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_iterations 20 -verbose \
  -congestion_report_file build/top/reports/congestion.rpt

# Overflowed tiles over the trace macros and elsewhere, each direction apart.
# Over a trace macro M2 and M4 lie in its obstruction and M8 carries only the
# grid, so horizontal overflow there is M6 overflow. The tiles also go to a
# marker file for the picture.
set traces {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    lappend traces [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
# The router writes no report when nothing overflows.
set markers [open build/top/reports/congestion_markers.txt w]
set totals [dict create]
set report [open [expr {[file exists build/top/reports/congestion.rpt] ? "build/top/reports/congestion.rpt" : "/dev/null"}]]
while {[gets $report line] >= 0} {
  regexp {violation type: (\w+) congestion} $line -> direction
  regexp {overflow:(\d+)} $line -> overflow
  if {![regexp {bbox = \( *([-\d.]+), *([-\d.]+)\) - \( *([-\d.]+), *([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
  puts $markers "$x1 $y1 $x2 $y2"
  set where elsewhere
  foreach box $traces {
    lassign $box left bottom right top
    if {($x1 + $x2) / 2 > $left && ($x1 + $x2) / 2 < $right && ($y1 + $y2) / 2 > $bottom && ($y1 + $y2) / 2 < $top} {
      set where "over trace macros"
      break
    }
  }
  dict incr totals "$direction $where tiles"
  dict incr totals "$direction $where overflow" $overflow
}
close $report
close $markers
foreach key [lsort [dict keys $totals]] {
  puts [format "Congestion %-45s %6d" $key [dict get $totals $key]]
}
if {![dict size $totals]} {
  puts "Congestion: no overflowed tile"
}

estimate_parasitics -global_routing
report_tns
report_wns
report_checks -path_delay max -scenes WC -group_path_count 200 -format end > build/top/reports/route_setup_end.txt
report_checks -path_delay max -scenes WC -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > build/top/reports/route_setup_paths.txt
