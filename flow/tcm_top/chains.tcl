# Scan chain stitching for tcm_top, used by the scan and global stages
#
# Chains 0 to 7 run through u_port0 to u_port3 as the RTL connects them, and
# the top's own core flops join each of them after u_port3, ahead of its
# scan_out port. Chain 8 holds the ring-domain flops alone.

set chain_count 8
set ring_chain 8

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $::block "[$inst getName]_scan_out"]
  }
  return [$pin getNet]
}

# Scan flops of the core and of the ring domain. A flop whose clock comes
# from the ring_clk port, directly or through the port buffer, is a ring flop.
proc scan_flops {domain} {
  set ring_nets [list [[$::block findBTerm ring_clk] getNet]]
  foreach iterm [[lindex $ring_nets 0] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend ring_nets [[$inst findITerm Y] getNet]
    }
  }
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set ring [expr {[clock_net $inst] in $ring_nets}]
    if {($domain eq "ring") == $ring} {
      lappend found $inst
    }
  }
  return $found
}

# Chain elements: the stages of one synchronizer stay together and in order,
# so no chain ends on a first stage and a first stage feeds only the second.
# Every other flop is an element of its own.
proc scan_elements {flops} {
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*sync_stage)\D*(\d+)} $name -> unit stage]} {
      dict lappend units $unit [list $stage $inst]
    } else {
      dict set units $name [list [list 0 $inst]]
    }
  }
  set elements {}
  dict for {unit stages} $units {
    lappend elements [lmap stage [lsort -integer -index 0 $stages] {lindex $stage 1}]
  }
  return $elements
}

# Cut a list of elements into chains of nearly equal flop counts
proc split_chains {elements count} {
  set total 0
  foreach element $elements {
    incr total [llength $element]
  }
  set chains {}
  set chain {}
  set filled 0
  foreach element $elements {
    lappend chain $element
    incr filled [llength $element]
    if {$filled * $count >= $total * ([llength $chains] + 1) && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

# Where chain i enters and leaves the top's own flops, with the clock net of
# the flop before the entry. A core chain enters from u_port3's scan_out,
# whose flops are clocked from the clk pin through the partition's own tree,
# and leaves at its scan_out port. The partition pins keep the RTL's
# connections, which equivalence and the RTL check compare pin by pin.
proc chain_ends {index} {
  if {$index == $::ring_chain} {
    set port [$::block findBTerm "scan_in\[$index\]"]
    if {[$port getNet] eq "NULL"} {
      $port connect [odb::dbNet_create $::block "scan_in_$index"]
    }
    set head [$port getNet]
    foreach pin [$head getITerms] {
      set buffer [$pin getInst]
      if {[string match BUF* [[$buffer getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
        set head [[$buffer findITerm Y] getNet]
      }
    }
    return [list $head [chain_tail $index] ""]
  }
  set clock [[$::block findBTerm clk] getNet]
  set source [[$::block findInst u_port3] findITerm "scan_out\[$index\]"]
  return [list [$source getNet] [chain_tail $index] $clock]
}

# A chain ends at its scan_out port or the port's buffer. The RTL ties the
# ring chain's port low, and the tie cell goes.
proc chain_tail {index} {
  set port [$::block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    return $port
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set driver [$pin getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master] || [string match TIEHI* $master]} {
      $port disconnect
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      return $port
    }
    if {[string match BUF* $master] && [llength [$net getITerms]] == 1} {
      return [$driver findITerm A]
    }
  }
  return $port
}

# A lockup latch (DLLx1, open while the launching clock is low) after a flop
# whose clock net differs from the next one's
proc lockup {index count net clock} {
  set latch [odb::dbInst_create $::block $::lockup_master "scan_lockup_${index}_$count"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $::block "scan_lockup_${index}_${count}_q"]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

# Connect chain i through its elements, with lockup latches where the clock
# net changes. A core chain also gets one where it leaves u_port3, because
# the partition's flops see the clock after its own insertion delay and the
# top's flops after the top's tree, which are balanced but not equal. New
# latches stand beside the flop that launches into them, or the first flop
# of a chain.
proc stitch {index elements} {
  lassign [chain_ends $index] net tail previous_clock
  set previous_inst ""
  set latches 0
  set boundary [expr {$index != $::ring_chain}]
  foreach element $elements {
    foreach inst $element {
      if {$previous_clock ne "" && ($boundary || [clock_net $inst] ne $previous_clock)} {
        set boundary 0
        lassign [lockup $index $latches $net $previous_clock] latch net
        set beside [expr {$previous_inst ne "" ? $previous_inst : $inst}]
        if {[$beside isPlaced]} {
          $latch setLocation {*}[$beside getLocation]
          $latch setPlacementStatus PLACED
        }
        incr latches
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      set previous_clock [clock_net $inst]
      set previous_inst $inst
    }
  }
  $tail disconnect
  $tail connect $net
  return $latches
}

# Take every chain of the top apart: SI pins, lockup latches and their nets,
# and each core chain's scan_out port joined again straight to u_port3
proc unstitch {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match scan_lockup_* $name]} {
      set q_net [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$q_net ne "NULL" && [llength [$q_net getBTerms]] == 0} {
        odb::dbNet_destroy $q_net
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
    }
  }
  for {set index 0} {$index < $::chain_count} {incr index} {
    set tail [chain_tail $index]
    $tail disconnect
    $tail connect [[[$::block findInst u_port3] findITerm "scan_out\[$index\]"] getNet]
  }
}
