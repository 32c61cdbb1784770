# tcm_port as a hardened block; its views come from its own flow
[[macro]]
name = "tcm_port"
