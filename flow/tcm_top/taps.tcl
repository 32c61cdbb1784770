# tcm_top rows, end caps and well taps

set stage_input build/top/pins.odb
source flow/tcm_top/open.tcl

# Rows stop one halo short of every partition and macro, which keeps cells
# off the block pins and leaves room for the straps that reach them.
set halo 1.08
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

write_db build/top/taps.odb
