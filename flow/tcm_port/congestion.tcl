# tcm_port congestion map: a global route of the placed database, not kept

set stage_input place.odb
source flow/tcm_port/open.tcl

# The clock nets are left out, since the tree is not built yet
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_iterations 20 \
  -congestion_report_file $build/reports/congestion.rpt -verbose

# Overflowed tiles as rectangles in um, for the layout picture. The router
# writes no report when nothing overflows.
set markers [open $build/reports/congestion_tiles.txt w]
if {[file exists $build/reports/congestion.rpt]} {
  set report [open $build/reports/congestion.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      puts $markers "$x1 $y1 $x2 $y2"
    }
  }
  close $report
}
close $markers
