# tcm_top hand-off views: abstract, netlist and parasitics, or with
# VIEW_CORNER set, the Liberty view of that corner

set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/top"}]
set handoff [expr {[info exists ::env(TOP_HANDOFF)] ? $::env(TOP_HANDOFF) : "$build/handoff"}]
file mkdir $handoff

# The synthesis settings name the base partition's views, so PORT_VIEWS is
# taken before they are read (the eco revision's views)
set port_views [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : ""}]

if {![info exists ::env(VIEW_CORNER)]} {
  source $build/orfs_vars.tcl
  source $::env(PLATFORM_TCL)
  read_db $build/6_final.odb

  # Every layer that the top uses is blocked whole, pins aside
  write_abstract_lef -bloat_occupied_layers $handoff/tcm_top.lef
  write_verilog $handoff/tcm_top.v

  # ASAP7 has one set of extraction rules, so every corner gets the same
  # extraction under its own name
  foreach corner {WC TC BC} {
    file copy -force $build/6_final.spef $handoff/tcm_top_$corner.spef
  }
  foreach mode {func shift ports} {
    file copy -force constraints/tcm_top.$mode.sdc $handoff/tcm_top.$mode.sdc
  }
  exit
}

# One corner per session, or every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
source $build/orfs_vars.tcl
source $::env(PLATFORM_TCL)
if {$port_views eq ""} {
  set port_views $::env(PORT_VIEWS)
}

# The stages time WC and BC only, so the list of each corner is made here:
# the platform's cells, the trace macros and the partition's view
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(TOP_MACRO_LIBS) $port_views/tcm_port_$corner.lib] {
  read_liberty $lib
}
read_db $build/6_final.odb

# The constraints without set_driving_cell, which the model would otherwise
# count into every arc, from a run-time copy beside the functional file
set views $handoff/constraints_$corner
file mkdir $views
file copy -force constraints/tcm_top.func.sdc $views/tcm_top.func.sdc
set source [open constraints/tcm_top.ports.sdc]
set ports [read $source]
close $source
set ports [regsub -all -line {^set_driving_cell .*$} $ports ""]
set target [open $views/tcm_top.ports.sdc w]
puts -nonewline $target $ports
close $target

set ::clock_tree_built 1
read_sdc $views/tcm_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
write_timing_model -library_name tcm_top_$corner -cell_name tcm_top $handoff/tcm_top_$corner.lib
