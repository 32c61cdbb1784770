# tcm_port functional ECO on a routed database: patch and placement

set eco $::env(ECO_NAME)
set stage_input start.odb
set ::clock_tree_built 1
source flow/tcm_port/open.tcl

# Commands of the generated patch
proc eco_cell {name master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    utl::error FLW 80 "Master $master not found"
  }
  if {[odb::dbInst_create $::block $found $name] eq "NULL"} {
    utl::error FLW 81 "Cell $name not created"
  }
}

proc eco_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    utl::error FLW 82 "Net $name not created"
  }
}

proc eco_connect {name pin net_name} {
  set inst [$::block findInst $name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 83 "Cell $name or net $net_name not found"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_remove {name} {
  odb::dbInst_destroy [$::block findInst $name]
}

proc eco_place {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  lappend ::eco_names $name
}

# Cells as they stand, to find what the ECO adds, removes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set eco_cells {}
set eco_names {}
source $build/patch.tcl
puts "ECO $eco: [llength $eco_cells] cells added, [llength $eco_nets] nets changed"
if {[info exists ::env(ECO_CLOCK_MOVES)] && $::env(ECO_CLOCK_MOVES)} {
  source flow/tcm_port/clock_moves.tcl
}

# Room for the new cells
# Rows are filled before routing, so the spare room around the changed
# registers holds filler and decap cells. Those within a few microns of a
# new cell go, and the rows are filled again before the router runs.
set fill_masters $::env(FILL_CELLS)
set bin [expr {2 * $microns}]
set reach 2
set near [dict create]
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      dict set near [expr {$x / $bin + $i}],[expr {$y / $bin + $j}] 1
    }
  }
}
set emptied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  lassign [$inst getLocation] x y
  if {[dict exists $near [expr {$x / $bin}],[expr {$y / $bin}]]} {
    odb::dbInst_destroy $inst
    incr emptied
  }
}
puts "Filler and decap cells taken out: $emptied"

# Only new cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ${eco}_FILLER_ $fill_masters
check_placement -verbose
global_connect

# Nets to route again: every net that the patch touched, every net of a
# new cell, and every net of a cell that moved
set touched [dict create]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    incr moved
  } elseif {[string match *FILLER_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set emptied_nets 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied_nets
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $eco: $moved cells of the start moved, [dict size $touched] nets to route again, $emptied_nets empty nets removed"

# The router session reads the nets to route from a file of their own
set route_list [open $build/route_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $route_list $name
}
close $route_list
set name_list [open $build/eco_cells.txt w]
foreach name $eco_names {
  puts $name_list $name
}
close $name_list
write_db $build/placed.odb
