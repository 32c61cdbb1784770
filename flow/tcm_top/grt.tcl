# tcm_top global route and the congestion checks

set ::clock_tree_built 1
set stage_input build/top/cts.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports
set_propagated_clock [all_clocks]

# The router also answers overflow by taking the non-default rule off one
# clock net after another, a round of iterations each, and that overflow
# never goes. The tree's nets are routed at default width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets nets"

# Global route
# Every signal that crosses a partition must go over it on M7, the only
# layer that the partition leaves to the top. The router gives a block's
# whole area no capacity on any layer, M7 included, so its layer assignment
# puts the crossings on M3 and M5 over the partitions, and region
# adjustments did not move them on this floorplan (runs/top-route-1.rst).
# The crossings are moved to M7 in the guides below. The router counts them
# as overflow over the partitions, which is no real shortage, and that is
# reported apart from the rest. No amount of rerouting removes it, so the
# congestion iterations are few.
set report_file build/top/reports/grt_congestion.rpt
file delete $report_file
global_route -congestion_iterations 5 -verbose -allow_congestion \
  -congestion_report_file $report_file

# Repair on the global route's wires
# The clock tree stage repairs on placement estimates (signal wires on M4 to
# M7), which read -2.3 ps; this stage's estimates then read -228.6 ps and
# extraction of the routed top -231.4 ps on the same paths (runs/top-route-6):
# the ring's access address through the trace region into the trace macros'
# addresses, an INVx1 with 29 fF and 355 ps of slew among them, the
# partitions' reg_addr pins and the trace ring read registers. The estimates
# of this stage agree with extraction there, so the repair is made here, on
# the router's own wires and before the crossings go to M7, with margins for
# the rest of the difference. Hold keeps the tree stage's 15 ps.
# The router's incremental mode, which the repair would use to keep its
# wires up to date, spends its time on the partitions' false overflow: over
# 20 minutes in one round of hold repair on top-route-5, and 35 minutes for
# one -end_incremental after the repair of top-route-7's first attempt. The
# repair therefore works on this route's wires and on placement estimates
# for the nets that it changes, and a fresh global route follows it.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 15
move_off_blocks

# Two repeaters of the slew repair found no site within the legalizer's
# default search of 100 rows on the first attempt of top-route-8, so a
# failed legalization is tried again with a wider one.
if {[catch {detailed_placement} message]} {
  puts "Detailed placement again with a wider search: $message"
  detailed_placement -max_displacement {2000 400}
}
optimize_mirroring
check_placement -verbose
global_connect
file delete $report_file
global_route -congestion_iterations 5 -verbose -allow_congestion \
  -congestion_report_file $report_file

# Crossings onto M7 (crossings.tcl)
source flow/tcm_top/crossings.tcl
move_crossings [$block getNets]

# Repair on the final wires
# The repair above is made before the crossings go to M7 and before the
# fresh route, and on top-route-8 it left 26 pins over the slew limit in
# sign-off, the far partitions' pins among them (u_port3/reg_wdata[4] at
# 563 ps, on the one wire that crosses u_port2). On that layout's final
# placement, the fresh route's estimates read 112 pins over the limit and
# a setup slack of -162.5 ps, placement estimates 15 pins and -39.7 ps, and
# extraction of the routed top 26 pins and -37.1 ps (runs/top-route-9).
# Neither estimate finds every one of the 26 alone (placement reads
# u_port3/reg_wdata[3] at 328 ps, extraction at 528 ps), so slew is
# repaired on both, the route's at the limit and placement's with a
# margin, and setup on placement estimates, which came nearest to
# extraction. A fresh route and the crossings follow.
estimate_parasitics -global_routing
repair_design -slew_margin 0 -cap_margin 0
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
move_off_blocks
if {[catch {detailed_placement} message]} {
  puts "Detailed placement again with a wider search: $message"
  detailed_placement -max_displacement {2000 400}
}
optimize_mirroring
check_placement -verbose
global_connect
file delete $report_file
global_route -congestion_iterations 5 -verbose -allow_congestion \
  -congestion_report_file $report_file
move_crossings [$block getNets]
estimate_parasitics -placement
puts "Placement estimates after the final repair:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Overflowed tiles over the trace macros, over the partitions and elsewhere,
# each direction apart. The router writes no report when nothing overflows.
set areas {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeram7_256x256 tcm_port}} {
    set box [$inst getBBox]
    set where [expr {$master eq "tcm_port" ? "over partitions" : "over trace macros"}]
    lappend areas [list $where [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set totals [dict create]
if {[file exists $report_file]} {
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    regexp {violation type: (\w+) congestion} $line -> direction
    regexp {overflow:(\d+)} $line -> overflow
    if {![regexp {bbox = \( *([-\d.]+), *([-\d.]+)\) - \( *([-\d.]+), *([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
    set where elsewhere
    foreach area $areas {
      lassign $area name left bottom right top
      if {($x1 + $x2) / 2 > $left && ($x1 + $x2) / 2 < $right && ($y1 + $y2) / 2 > $bottom && ($y1 + $y2) / 2 < $top} {
        set where $name
        break
      }
    }
    dict incr totals "$direction $where tiles"
    dict incr totals "$direction $where overflow" $overflow
  }
  close $report
}
foreach key [lsort [dict keys $totals]] {
  puts [format "Congestion %-45s %6d" $key [dict get $totals $key]]
}
if {![dict size $totals]} {
  puts "Congestion: no overflowed tile"
}
foreach direction {Horizontal Vertical} {
  if {[dict exists $totals "$direction over trace macros tiles"]} {
    utl::error FLW 70 "$direction overflow over the trace macros"
  }
}

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes WC -group_path_count 100 -format end > build/top/reports/grt_setup_end.txt
report_checks -path_delay max -scenes WC -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > build/top/reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 50 -format end > build/top/reports/grt_hold_end.txt
report_design_area

write_db build/top/grt.odb
