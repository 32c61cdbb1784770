# Partition branches of the top's clock
# Each partition's pins are timed against the top's mean register arrival,
# which the reference stage (reference.tcl) makes a stage later. A partition
# whose functional inputs then miss setup at WC gets slower flavours on its
# branch buffers, one step at a time from the branch buffer to the end
# buffer. A step moves the pins about three times as far at WC as at BC, so
# the lanes keep most of the hold that the stage gave them.
# Needs flavour_master and flavour_name (vt_swaps.tcl) and wake_margin.
set hold_margin 6
proc wake_slack {name} {
  return [get_property [lindex [find_timing_paths -to [get_pins $name/ing_valid] -path_delay max -scenes WC] 0] slack]
}
# Scan and test pins are left out (functional_inputs, reference.tcl)
source flow/tcm_top/reference.tcl
proc pin_setup_slack {name} {
  return [get_property [lindex [find_timing_paths -to [functional_inputs $name] -path_delay max -scenes WC -sort_by_slack] 0] slack]
}
proc lane_hold_slack {name} {
  return [get_property [lindex [find_timing_paths -to [get_pins $name/ing_*] -path_delay min -scenes BC -sort_by_slack] 0] slack]
}

# Branch buffers in order, far branches through the strips, near ones
# through their stage and trims
proc branch_buffers {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {[regexp "^clock_branch_$name\$" $inst_name]} {
      lappend found [list 0 0 $inst]
    } elseif {[regexp "^clock_stage_$name\$" $inst_name]} {
      lappend found [list 1 0 $inst]
    } elseif {[regexp "^clock_(strip|trim)_${name}_(\\d+)\$" $inst_name -> - index]} {
      lappend found [list 2 $index $inst]
    } elseif {[regexp "^clock_end_$name\$" $inst_name]} {
      lappend found [list 3 0 $inst]
    }
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $found]] {lindex $item 2}]
}

# The wake input's own port buffer goes to SLVT first, where its hold
# allows. Then the branch buffers step in turn, one flavour at a time, so
# that the pins pass with the least delay added to the lane inputs' hold.
foreach name {u_port0 u_port1 u_port2 u_port3} {
  if {[wake_slack $name] < $wake_margin} {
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
  }
  set buffers [branch_buffers $name]
  if {![llength $buffers]} {
    utl::error FLW 92 "No branch buffers found for $name"
  }
  foreach {flavour from} {L SL R L} {
    foreach inst $buffers {
      if {[pin_setup_slack $name] >= $wake_margin} break
      if {[flavour_name [$inst getMaster]] ne $from} continue
      set slower [flavour_master [$inst getMaster] $flavour]
      if {$slower eq "NULL"} continue
      $inst swapMaster $slower
      puts [format "Branch %s to %s: %s pins' setup %.1f ps, lane hold %.1f ps" [$inst getName] [$slower getName] \
        $name [pin_setup_slack $name] [lane_hold_slack $name]]
    }
  }
}
