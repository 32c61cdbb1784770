# The wake pins straight into the last gate of the clock gate's enable
#
# Synthesis builds the enable as a tree of OR gates, and the wake pins, whose
# budgets count from the registers' mean clock arrival while the gate is
# clocked at the root, reach it through two of them. Where a wake pin enters
# an OR gate whose only load is an input of the last OR gate, it trades
# places with the earliest input of that last gate that carries no wake pin,
# ing_valid first, since its budget is the tightest. An OR
# tree computes the same function with its inputs in any place, so the
# netlist stays equivalent; sign-off's equivalence check proves it again.
#
# Expects $block, a timed design and parasitics.

proc wake_swap {} {
  set block [ord::get_db_block]
  set gate [$block findInst u_clock/u_clock_gate/u_icg]
  if {$gate eq "NULL"} {
    utl::error FLW 90 "Clock gate u_clock/u_clock_gate/u_icg not found"
  }
  set enable [[$gate findITerm ENA] getNet]
  set last [[$enable getFirstOutput] getInst]
  if {![regexp {^OR\d} [[$last getMaster] getName]]} {
    utl::error FLW 91 "The enable's last gate [$last getName] is no OR gate"
  }

  set wake_nets {}
  set middle_outputs {}
  set swaps 0
  foreach port {ing_valid fsync sec_tick reg_req} {
    # Nets that carry the pin past its port and hold buffers
    set nets [list [[$block findBTerm $port] getNet]]
    set found ""
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $last} {
          set found direct
          lappend wake_nets $net
          break
        }
        set output_pin [$inst findITerm Y]
        if {$output_pin eq "NULL" || [$output_pin getNet] eq "NULL"} continue
        set output [$output_pin getNet]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend nets $output
          continue
        }
        set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $last && [regexp {^OR\d} [[$inst getMaster] getName]]} {
          set found $iterm
          lappend middle_outputs $output
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      utl::error FLW 93 "$port does not reach the enable's last gate through one OR gate"
    }
    if {$found eq "direct"} {
      puts "Wake swap: $port already enters [$last getName]"
      continue
    }

    # The last gate's earliest input that carries no wake pin
    set earliest ""
    foreach iterm [$last getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[$iterm getNet] in $middle_outputs || [$iterm getNet] in $wake_nets} continue
      set name "[$last getName]/[[$iterm getMTerm] getName]"
      set slack [get_property [get_pins $name] slack_max]
      if {$earliest eq "" || $slack > $earliest_slack} {
        set earliest $iterm
        set earliest_slack $slack
      }
    }
    if {$earliest eq ""} {
      puts "Wake swap: no free input of [$last getName] left for $port"
      continue
    }

    set wake_net [$found getNet]
    set early_net [$earliest getNet]
    $found disconnect
    $earliest disconnect
    $found connect $early_net
    $earliest connect $wake_net
    lappend wake_nets $wake_net
    incr swaps
    puts [format "Wake swap: %s moved from %s/%s to %s/%s, whose net %s (slack %.1f ps) takes its place" \
      $port [[$found getInst] getName] [[$found getMTerm] getName] [$last getName] [[$earliest getMTerm] getName] \
      [$early_net getName] $earliest_slack]
  }
  return $swaps
}
