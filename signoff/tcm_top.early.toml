# tcm_port as a hardened block with no views yet, for early runs on the top's
# netlist before the partition is routed
[[macro]]
name = "tcm_port"
