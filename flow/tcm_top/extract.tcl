# tcm_top parasitics of the routed database, in a session of their own
#
# As at the partition: extraction drops the router's patches from the
# database it runs in, so the ECO stage reads these from a file.

set stage_input build/top/route.odb
source flow/tcm_top/open.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/top/route.spef.tmp
file rename -force build/top/route.spef.tmp build/top/route.spef
