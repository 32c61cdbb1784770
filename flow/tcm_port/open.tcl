# Libraries, design and constraints for one stage of tcm_port

# Stage databases live in PORT_BUILD, by default build/port
set build [expr {[info exists ::env(PORT_BUILD)] ? $::env(PORT_BUILD) : "build/port"}]
source $build/orfs_vars.tcl
source $::env(PLATFORM_TCL)

# Stages that do not time hold read the slow corner alone
if {![info exists stage_corners]} {
  set stage_corners {WC BC}
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

set stage_input $build/$stage_input
if {[file extension $stage_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

# A constraint that matches nothing stops the stage
sta::redirect_string_begin
read_sdc constraints/tcm_port.func.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  utl::error FLW 20 "The constraints name objects that do not exist"
}

# The flow times shift paths at the functional clock, which is the harder
# case, so scan_en and test_mode are left free here. Sign-off's modes hold them.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Synthesis keeps scan flops out, but once swapped in they may be sized
unset_dont_use [get_lib_cells */SDFH*]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]

# Routing layers need the tracks, which the floorplan stage makes
if {[llength [$block getTrackGrids]]} {
  source $::env(FASTROUTE_TCL)
}
