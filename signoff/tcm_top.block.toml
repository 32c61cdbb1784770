# tcm_port as a hardened block, from the routed partition's hand-off views
[[macro]]
name = "tcm_port"
lef = "$port_views/tcm_port.lef"
gds = "$port_views/tcm_port.gds"
lib = { slow = "$port_views/tcm_port_WC.lib", typical = "$port_views/tcm_port_TC.lib", fast = "$port_views/tcm_port_BC.lib" }
