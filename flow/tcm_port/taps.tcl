# tcm_port rows, end caps and well taps

set stage_input pins.odb
set stage_corners WC
source flow/tcm_port/open.tcl

# Rows stop one halo short of every macro, which keeps cells off the macro
# pins and leaves room for the straps that join the macro supply pins.
set halo 1.08
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

write_db $build/taps.odb
