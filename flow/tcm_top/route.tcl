# tcm_top detailed route and filler cells

set ::clock_tree_built 1
set stage_input build/top/grt.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports
set_propagated_clock [all_clocks]

# Taps beside the blockages between the trace macro rows, for databases
# placed before the taps stage added them (gap_taps.tcl), and no net that
# bears a top port's name without being that port's (chains.tcl)
source flow/tcm_top/gap_taps.tcl
add_gap_taps_placed
rename_port_named_nets

# Guides that the global router put inside a partition below M7 moved to
# an edge strip, then the via stacks and short joins that the guides lack
# (guide_stacks.tcl, with the procedures of crossings.tcl)
source flow/tcm_top/crossings.tcl
source flow/tcm_top/guide_stacks.tcl
move_edge_jogs [$block getNets]
add_missing_guide_stacks

# Detailed route on the global route's guides, which the database keeps,
# between the layers that the platform's set_routing_layers gives (M2 to M7).
# A pass over the whole top takes over an hour while thousands of markers
# remain, so TOP_ROUTE_PASSES can stop the router after that many passes and
# keep what it has; the markers stay in the report and the later stages.
set passes {}
if {[info exists ::env(TOP_ROUTE_PASSES)] && $::env(TOP_ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter [expr {$::env(TOP_ROUTE_PASSES) - 1}]]
  puts "Detailed route stops after $::env(TOP_ROUTE_PASSES) passes"
}
detailed_route \
  -output_drc build/top/reports/route_drc.rpt \
  -output_maze build/top/reports/route_maze.log \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1 {*}$passes

# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so there is nothing to repair, and the check stays to show it.
check_antennas

# Fillers and decaps of the platform in every free site of the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db build/top/route.odb
