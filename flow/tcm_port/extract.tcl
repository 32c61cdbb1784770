# tcm_port parasitics of the routed database, in a session of their own
#
# Extraction drops the router's patches from the database it runs in (six
# M2 patches went missing from a GDS written after one), and the detailed
# router of the ECO stage then found over a million markers
# (runs/port-route-4). The ECO stage therefore reads these parasitics from
# a file and never extracts before it has written its database.

set stage_input droute.odb
set stage_corners WC
set ::clock_tree_built 1
source flow/tcm_port/open.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/droute.spef.tmp
file rename -force $build/droute.spef.tmp $build/droute.spef
