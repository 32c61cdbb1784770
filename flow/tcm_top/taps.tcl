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

# No taps or end caps under the blockages between the trace macro rows,
# where no other cell may stand
set tap_master $::env(TAP_CELL_NAME)
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Taps and end caps removed under blockages: $removed"

# The rows beyond each blockage keep a tap at its ends (gap_taps.tcl)
source flow/tcm_top/gap_taps.tcl
add_gap_taps

write_db build/top/taps.odb
