# tcm_port stands as RTL in the top: nothing to add
