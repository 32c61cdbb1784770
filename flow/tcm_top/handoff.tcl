# tcm_top hand-off views: abstract, netlist and parasitics, or with
# VIEW_CORNER set, the Liberty view of that corner

set handoff build/top/handoff
file mkdir $handoff

if {![info exists ::env(VIEW_CORNER)]} {
  source build/top/orfs_vars.tcl
  source $::env(PLATFORM_TCL)
  read_db build/top/6_final.odb

  # Every layer that the top uses is blocked whole, pins aside
  write_abstract_lef -bloat_occupied_layers $handoff/tcm_top.lef
  write_verilog $handoff/tcm_top.v
  file copy -force build/top/6_final.spef $handoff/tcm_top.spef
  foreach mode {func shift ports} {
    file copy -force constraints/tcm_top.$mode.sdc $handoff/tcm_top.$mode.sdc
  }
  return
}

# One corner per session, or every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
source build/top/orfs_vars.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db build/top/6_final.odb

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
read_spef build/top/6_final.spef
write_timing_model -library_name tcm_top_$corner -cell_name tcm_top $handoff/tcm_top_$corner.lib
