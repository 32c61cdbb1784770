# tcm_port floorplan: outline from the synthesized netlist

set stage_input 1_synth.v
set stage_corners WC
source flow/tcm_port/open.tcl

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed, since the top's floorplan, its channels and the
# partition's pin positions all follow from it: the core of the first routed
# partition (46% utilization and 1.5:1 for the netlist of runs/port-place-6),
# on whole rows and sites. A netlist that would fill it beyond 48% stops here.
set row_height 0.270
set site_width 0.054
set core_width 219.942
set core_height 146.610
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
if {$utilization > 0.48} {
  utl::error FLW 1 [format "The netlist fills %.1f%% of the fixed core" [expr {100.0 * $utilization}]]
}

# A margin of four rows keeps the edge pins clear of the first cells.
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# Each constant load gets its own tie cell
repair_tie_fanout [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
repair_tie_fanout [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]

write_db $build/floorplan.odb
