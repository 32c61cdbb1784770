# Threshold swaps in place, for the ECO stages of both levels
#
# The kit's three flavours of a cell share its footprint and pins, so a swap
# in place leaves every wire as it is and needs no router. Setup is repaired
# by faster flavours, and hold by slower ones on the short path, where the
# long path through the same cell keeps its margin. The database's
# swapMaster keeps the parasitics read from the file, where repair_timing
# -sequence vt_swap and replace_cell stopped with a segmentation fault.
# Expects a timed design with parasitics at the corners WC and BC.

set flavours {SL L R}

# Name of a cell without its threshold flavour
proc flavour_of {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

proc flavour_master {master flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

proc flavour_name {master} {
  set flavour ""
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
  return $flavour
}

proc driver_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || ([$inst isDoNotTouch] && !$::swap_dont_touch)} continue
    lappend cells [list $inst $pin]
  }
  return $cells
}

# One flavour faster (step -1) or slower (+1), kept only if the other
# check through the same pin keeps its margin
proc swap_flavour {inst pin step check} {
  set master [$inst getMaster]
  set flavour [flavour_name $master]
  if {$flavour eq ""} {
    return 0
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return 0
  }
  set other [flavour_master $master [lindex $::flavours $index]]
  if {$other eq "NULL"} {
    return 0
  }
  # The database refuses a new master for a dont_touch cell (ODB-0368)
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $other
  if {$check eq "hold"} {
    set through [find_timing_paths -through $pin -path_delay min -scenes BC]
    set keep $::hold_margin
  } else {
    set through [find_timing_paths -through $pin -path_delay max -scenes WC]
    set keep $::setup_margin
  }
  if {[llength $through] && [get_property [lindex $through 0] slack] < $keep} {
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    return 0
  }
  $inst setDoNotTouch $kept
  return 1
}

# Cells kept from repair by dont_touch (the top's lane port buffers) may
# take part in hold swaps when allow_dont_touch is 1: a swap in place
# neither moves nor rebuffers them.
set swap_dont_touch 0
proc swap_thresholds {setup_margin hold_margin {allow_dont_touch 0}} {
  set ::setup_margin $setup_margin
  set ::hold_margin $hold_margin
  set ::swap_dont_touch 0

  # Setup: every cell of every failing path, once a round
  set setup_swaps 0
  for {set round 0} {$round < 30} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes WC -sort_by_slack -group_path_count 100 -slack_max $setup_margin]
    if {![llength $paths]} break
    # A path found before a swap is stale after it, so every cell is read
    # from the paths first
    set candidates [dict create]
    foreach path $paths {
      foreach cell [driver_cells $path] {
        dict set candidates [[lindex $cell 0] getName] $cell
      }
    }
    set swapped 0
    dict for {name cell} $candidates {
      incr swapped [swap_flavour {*}$cell -1 hold]
    }
    incr setup_swaps $swapped
    if {!$swapped} break
  }
  puts "Setup repaired by $setup_swaps threshold swaps in place"

  # Hold: the cell nearest the endpoint that can give it, a path a round
  set ::swap_dont_touch $allow_dont_touch
  set hold_swaps 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes BC -sort_by_slack -group_path_count 200 -slack_max $hold_margin]
    if {![llength $paths]} break
    set per_path [lmap path $paths {lreverse [driver_cells $path]}]
    set swapped 0
    foreach cells $per_path {
      foreach cell $cells {
        if {[swap_flavour {*}$cell 1 setup]} {
          incr swapped
          break
        }
      }
    }
    incr hold_swaps $swapped
    if {!$swapped} break
  }
  set ::swap_dont_touch 0
  puts "Hold repaired by $hold_swaps threshold swaps in place"
}

# Pins over their slew limit, from the timer's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      utl::error FLW 76 "Slew report line not understood: $line"
    }
    lappend pins $pin
  }
  return $pins
}

# Slew: the driver of each net whose load is over its limit goes one
# flavour faster, kept only if hold through it keeps its margin. A swap in
# place keeps the wires, so the parasitics read from the file stay true
# (runs/port-route-8: one load pin 1.84 ps over at SS behind a 34 fF wire).
proc swap_slew_drivers {hold_margin} {
  set ::hold_margin $hold_margin
  set ::swap_dont_touch 0
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[$inst isDoNotTouch]} continue
      set driver_pin [get_pins -quiet [$driver getName]]
      if {![llength $driver_pin]} {
        utl::error FLW 77 "Driver pin [$driver getName] not found by the timer"
      }
      dict set drivers [$inst getName] [list $inst $driver_pin]
    }
    set swapped 0
    dict for {name cell} $drivers {
      incr swapped [swap_flavour {*}$cell -1 hold]
    }
    incr swaps $swapped
    if {!$swapped} break
  }
  puts "Slew repaired by $swaps threshold swaps in place; [llength [slew_violators]] pins left over their limit"
  return $swaps
}
