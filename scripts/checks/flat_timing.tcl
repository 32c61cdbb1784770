# Flat timing of tcm_top with its partitions in one mode at one corner

source [file join [file dirname [info script]] flat_session.tcl]

set failures {}
proc ps {seconds} {
  if {$seconds eq "" || abs($seconds) > 1e-3} {
    return "none"
  }
  format %.1f [expr {$seconds * 1e12}]
}

# Pin properties come in the libraries' unit, ps
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  expr {$slack eq "" || $slack eq "INF" || abs($slack) > 1e9 ? "" : $slack * 1e-12}
}

# Whole design
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts [format "%-5s %-3s %-5s WNS %8s ps  TNS %10s ps" $mode $corner $check [ps $worst] [ps $total]]
  if {[ps $worst] eq "none"} {
    lappend failures "$check: no path is timed"
  } elseif {$worst < 0} {
    lappend failures "$check: WNS [ps $worst] ps, TNS [ps $total] ps"
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out/$check.txt
}

# Boundary of every partition
# Each reg_*, trc_*, dfc_* pin has a register on both sides, and fsync and
# sec_tick come from the top's pipeline with equal latency to every port.
set groups {reg_* trc_* dfc_* fsync sec_tick}
set boundary [open $out/boundary.txt w]
puts $boundary [format "%-9s %-9s %5s %10s %10s %12s %6s" partition pins count "setup ps" "hold ps" unconstrained unused]
foreach inst $partitions {
  foreach group $groups {
    set pins [get_pins -quiet $inst/$group]
    if {$pins eq ""} {
      lappend failures "$inst has no pin $group"
      continue
    }
    set setup ""
    set hold ""
    set loose {}
    set unused {}
    # A hierarchical pin has no timing of its own: its inner net's leaf pins do
    foreach pin $pins {
      set pin_setup ""
      set pin_hold ""
      set constant 0
      set leaves 0
      foreach leaf [get_pins -quiet -of_objects [get_nets [get_full_name $pin]]] {
        if {[get_property $leaf is_hierarchical]} continue
        incr leaves
        if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
          set constant 1
        }
        set leaf_setup [pin_slack $leaf max]
        set leaf_hold [pin_slack $leaf min]
        if {$leaf_setup ne "" && ($pin_setup eq "" || $leaf_setup < $pin_setup)} { set pin_setup $leaf_setup }
        if {$leaf_hold ne "" && ($pin_hold eq "" || $leaf_hold < $pin_hold)} { set pin_hold $leaf_hold }
      }
      if {$leaves == 0} {
        lappend unused [get_full_name $pin]
        continue
      }
      if {$constant} continue
      if {$pin_setup eq "" || $pin_hold eq ""} {
        lappend loose [get_full_name $pin]
        continue
      }
      if {$setup eq "" || $pin_setup < $setup} { set setup $pin_setup }
      if {$hold eq "" || $pin_hold < $hold} { set hold $pin_hold }
    }
    puts $boundary [format "%-9s %-9s %5d %10s %10s %12d %6d" $inst $group [llength $pins] [ps $setup] [ps $hold] \
      [llength $loose] [llength $unused]]
    foreach name $loose {
      puts $boundary "  unconstrained: $name"
    }
    foreach name $unused {
      puts $boundary "  unused inside the partition: $name"
    }
    # Scan shift holds scan_en at 1, so the functional pins reach no D input there
    if {$mode eq "func" && [llength $loose]} {
      lappend failures "$inst/$group: [llength $loose] pins untimed, [lindex $loose 0] first"
    }
    if {$setup ne "" && $setup < 0} {
      lappend failures "$inst/$group: setup slack [ps $setup] ps"
    }
    if {$hold ne "" && $hold < 0} {
      lappend failures "$inst/$group: hold slack [ps $hold] ps"
    }
  }
}
close $boundary
puts [exec cat $out/boundary.txt]

# fsync and sec_tick into the outer partitions, setup and hold
foreach signal {fsync sec_tick} {
  foreach inst {u_port0 u_port3} {
    foreach side {max min} check {setup hold} {
      report_checks -through [get_pins $inst/$signal] -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $out/${signal}_${inst}_$check.txt
    }
  }
}

foreach line $failures {
  puts "FAIL $line"
}
puts "flat-timing $mode $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
