# tcm_port Liberty view for one corner ($::env(VIEW_CORNER)), from the routed partition

set corner $::env(VIEW_CORNER)
set build [expr {[info exists ::env(PORT_BUILD)] ? $::env(PORT_BUILD) : "build/port"}]
source $build/orfs_vars.tcl
source $::env(PLATFORM_TCL)
set handoff $build/handoff

# One corner a session, or every view gets the slow clock-to-output. The
# stages time WC and BC only, so the typical corner's list is made here from
# the platform's typical cells and the macros' views.
if {[info exists ::env(${corner}_LIB_FILES)]} {
  set libs $::env(${corner}_LIB_FILES)
} elseif {[info exists ::env(${corner}_NLDM_LIB_FILES)]} {
  set libs [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  utl::error FLW 83 "No Liberty files for corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/6_final.odb

# The partition's constraints without set_driving_cell, which the model
# would count into every arc, from a run-time copy beside the functional SDC
set constraints $handoff/constraints_$corner
file mkdir $constraints
file copy -force constraints/tcm_port.func.sdc $constraints/tcm_port.func.sdc
set source [open constraints/tcm_port.ports.sdc]
set ports [read $source]
close $source
if {![regsub -all -line {^set_driving_cell .*$} $ports "" ports]} {
  utl::error FLW 81 "tcm_port.ports.sdc has no set_driving_cell to take out"
}
set target [open $constraints/tcm_port.ports.sdc w]
puts -nonewline $target $ports
close $target

source $::env(SET_RC_TCL)
read_spef $handoff/tcm_port_$corner.spef
set ::clock_tree_built 1
read_sdc $constraints/tcm_port.func.sdc

# Scan ports keep their arcs, as in the partition's own stages
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

write_timing_model -library_name tcm_port_$corner -cell_name tcm_port $handoff/tcm_port_$corner.lib.tmp
file rename -force $handoff/tcm_port_$corner.lib.tmp $handoff/tcm_port_$corner.lib
