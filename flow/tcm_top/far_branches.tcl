# Far branches of the top's clock
# On top-route-7 the far partitions' registers came 21 and 4 ps before the
# top's mean at SS and 9 and 25 ps after it at FF, and the wake input
# ing<q>_valid of u_port0 and u_port3, whose budget counts from the mean,
# missed setup by 32 and 18 ps. Each far branch's buffers take slower
# flavours, the end buffer first, until that partition's wake input meets
# setup with $wake_margin to spare. Hold repair or swaps after this then
# mend the lane inputs that it makes early at FF.
# Needs flavour_master (vt_swaps.tcl) and wake_margin.
set hold_margin 6
proc wake_slack {name} {
  return [get_property [lindex [find_timing_paths -to [get_pins $name/ing_valid] -path_delay max -scenes WC] 0] slack]
}

# The wake input's own port buffer goes to SLVT first, where its hold
# allows. Then the two branch buffers step in turn, one flavour at a time,
# so that the wake input passes with the least delay added to the lane
# inputs' hold.
foreach name {u_port0 u_port1 u_port2 u_port3} {
  if {[wake_slack $name] >= $wake_margin} continue
  set wake_pin [[$block findInst $name] findITerm ing_valid]
  set port_buffer [[[$wake_pin getNet] getFirstOutput] getInst]
  set buffer_master [$port_buffer getMaster]
  set faster [flavour_master $buffer_master SL]
  if {$faster ne "NULL" && $faster ne $buffer_master} {
    set kept [$port_buffer isDoNotTouch]
    $port_buffer setDoNotTouch 0
    $port_buffer swapMaster $faster
    set hold [get_property [lindex [find_timing_paths -to [get_pins $name/ing_valid] -path_delay min -scenes BC] 0] slack]
    if {$hold < $hold_margin} {
      $port_buffer swapMaster $buffer_master
    } else {
      puts [format "Port buffer %s to %s: %s wake input %.1f ps" [$port_buffer getName] [$faster getName] $name [wake_slack $name]]
    }
    $port_buffer setDoNotTouch $kept
  }
  foreach {trunk_name flavour} [list clock_end_$name L clock_branch_$name L clock_end_$name R clock_branch_$name R] {
    set inst [$block findInst $trunk_name]
    if {$inst eq "NULL" || [wake_slack $name] >= $wake_margin} continue
    set slower [flavour_master [$inst getMaster] $flavour]
    if {$slower eq "NULL"} continue
    $inst swapMaster $slower
    puts [format "Branch %s to %s: %s wake input %.1f ps" $trunk_name [$slower getName] $name [wake_slack $name]]
  }
}
