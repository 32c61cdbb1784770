# tcm_top parasitics of a routed database, in a session of their own
#
# As at the partition: extraction drops the router's patches from the
# database it runs in, so the stages after it read these from a file.
# EXTRACT_STAGE names the database: route (the detailed route) or repeaters
# (the repeaters along the routed wires and the reference stage,
# repeaters.tcl).

set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "route"}]
if {$stage ni {route repeaters}} {
  puts stderr "EXTRACT_STAGE must be route or repeaters, not $stage"
  exit 1
}
set stage_input build/top/$stage.odb
source flow/tcm_top/open.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/top/$stage.spef.tmp
file rename -force build/top/$stage.spef.tmp build/top/$stage.spef
