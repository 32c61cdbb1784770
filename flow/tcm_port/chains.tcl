# Scan chain stitching for tcm_port, used by the scan and global stages

# Chain elements: the stages of one synchronizer stay together and in order,
# so no chain ends on a first stage and a first stage feeds only the second.
# Every other scan flop is an element of its own.
proc scan_elements {} {
  set units {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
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

# The net that starts chain i: the scan_in port's own net, or the output of
# the port buffer when there is one.
proc chain_head {index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $::block "scan_in_$index"]
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The pin that ends chain i: the input of the scan_out port buffer, or the
# port itself. The RTL ties scan_out low, and that tie cell goes.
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

# Connect chain i through its elements. A lockup latch (DLLx1, open while
# the launching clock is low) goes wherever the chain changes clock net,
# unless no latch master is given.
proc stitch {index elements lockup_master} {
  set net [chain_head $index]
  set tail [chain_tail $index]
  set previous ""
  set latches 0
  foreach element $elements {
    foreach inst $element {
      if {$lockup_master ne "" && $previous ne "" && [clock_net $inst] ne [clock_net $previous]} {
        set latch [odb::dbInst_create $::block $lockup_master "scan_lockup_${index}_$latches"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [clock_net $previous]
        set net [odb::dbNet_create $::block "scan_lockup_${index}_${latches}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      set previous $inst
    }
  }
  $tail disconnect
  $tail connect $net
  return $latches
}

# Take every chain apart: SI pins, old lockup latches and their nets
proc unstitch {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match scan_lockup_* $name]} {
      set q_net [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$q_net ne "NULL"} {
        odb::dbNet_destroy $q_net
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
    }
  }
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
