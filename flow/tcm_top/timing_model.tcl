# tcm_port Liberty view for one corner ($::env(VIEW_CORNER)), from the placed partition

set corner $::env(VIEW_CORNER)
source build/port/orfs_vars.tcl
source $::env(PLATFORM_TCL)

# One corner per session, or every view gets the slow clock-to-output
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db build/port/place.odb

# The partition's constraints without set_driving_cell, which the model
# would otherwise count into every arc
file mkdir build/top/views
file copy -force constraints/tcm_port.func.sdc build/top/views/tcm_port.func.sdc
set source [open constraints/tcm_port.ports.sdc]
set ports [read $source]
close $source
set ports [regsub -all -line {^set_driving_cell .*$} $ports ""]
set target [open build/top/views/tcm_port.ports.sdc w]
puts -nonewline $target $ports
close $target
read_sdc build/top/views/tcm_port.func.sdc

# Scan ports keep their arcs, as in the partition's own stages
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $::env(SET_RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name tcm_port_$corner -cell_name tcm_port build/top/views/tcm_port_$corner.lib
