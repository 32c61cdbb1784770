# tcm_port ECO: one round of global and detailed route on a database whose untouched nets are held

source $::env(ECO_VARS)
read_db $::env(ECO_ROUTE_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion

# A stop of the detailed router (DRT-1231, a pin without access) is kept
# for the driver, which frees the held nets around that pin.
set status [catch {
  detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
} message]
set error_file [open $::env(ECO_ROUTE_ERROR) w]
if {$status} {
  puts $error_file $message
}
close $error_file
write_db $::env(ECO_ROUTE_OUTPUT)
