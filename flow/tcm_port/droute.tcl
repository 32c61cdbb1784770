# tcm_port fill and detailed route

set stage_input grepair.odb
set ::clock_tree_built 1
source flow/tcm_port/open.tcl
file mkdir $build/reports

# Fill before routing
# Filler and decap cells placed after routing can break spacing to the
# wires above them, so every row is filled first and routed around.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Route
detailed_route -output_drc $build/reports/droute_drc.rpt -output_maze $build/reports/droute_maze.log \
  -drc_report_iter_step 5 -save_guide_updates -verbose 1

set antenna_nets [check_antennas -report_file $build/reports/droute_antennas.txt]
puts "Nets breaking antenna rules: $antenna_nets"
report_design_area

write_db $build/droute.odb
