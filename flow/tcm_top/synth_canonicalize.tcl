# The partition's instances drop their parameter, which the netlist readers
# of the later stages refuse on a black box. The top never overrides it.
setparam -unset ACC_PATHS t:tcm_port
