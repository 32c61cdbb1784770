# Room for the late changes: free sites either side of the registers behind
# the N1 insert multiplexers, of the compensation write and of the status
# bits. The padding holds in every stage that sources this file.
set_placement_padding -instances [get_cells {u_lane/s5_out*}] -left 2 -right 2
set_placement_padding -instances [get_cells {u_b3/compensation_write*}] -left 2 -right 2
set_placement_padding -instances [get_cells {u_regs/frame_err* u_regs/frame_missing* u_regs/acc_refused*}] -left 8 -right 8
