# Libraries, design and constraints for one stage of tcm_top

source build/top/orfs_vars.tcl
source $::env(PLATFORM_TCL)

define_corners WC BC
foreach corner {WC BC} {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

if {[file extension $stage_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(PORT_LEF)
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

# Functional constraints. A constraint that matches nothing stops the stage.
# Shift paths are timed at the functional clock, as in the partition's
# stages, so scan_en and test_mode are left free here. Both are static in
# either mode, and their setup is timed at the shift clock in sign-off, so
# the flow checks only their hold. Stages after the clock tree set
# ::clock_tree_built before they source this file, and the clock tree stage
# reads the constraints a second time once its tree is built.
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc constraints/tcm_top.func.sdc
  set sdc_messages [sta::redirect_string_end]
  puts -nonewline $sdc_messages
  if {[regexp {not found} $sdc_messages]} {
    utl::error FLW 20 "The constraints name objects that do not exist"
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
read_constraints

source $::env(SET_RC_TCL)

# The top's long wires cross the partitions on M5 to M7, whose resistance is
# about half of the platform's mean over all layers, so placement estimates
# signals on M4 to M7.
set_wire_rc -signal -layers {M4 M5 M6 M7}

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# They get the figures of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]

# One free site on either side of every cell, for the placer and the
# legalizer. The global placement packed the logic column's busiest logic
# into two dense clusters, where the first detailed route left its densest M2
# and M3 markers (runs/top-route-3). The top's cells fill a small part of
# the region, so the padding costs no overflow.
set_placement_padding -global -left 1 -right 1
# Cells fixed by the flow (the pin flops and the like) keep none: the legalizer
# keeps the movable cells' padding clear of them.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} {
    lappend fixed_cells [string map {[ \\[ ] \\]} [$inst getName]]
  }
}
if {[llength $fixed_cells]} {
  set_placement_padding -instances [get_cells $fixed_cells] -left 0 -right 0
}

if {[llength [$block getTrackGrids]]} {
  source $::env(FASTROUTE_TCL)
}

proc um {value} {
  return [expr {double($value) / $::microns}]
}

proc dbu {value} {
  return [expr {round($value * $::microns)}]
}

# Cells that repair or the tree builder put over a partition or a macro stand
# where no row is, up to 75 um from the nearest one, which the legalizer's
# search does not reach in reasonable time. They go first to the nearest edge
# of that block beyond its halo, and the legalizer then only slides them
# along the rows.
proc move_off_blocks {} {
  set halo [dbu 1.08]
  set die [$::block getDieArea]
  set blocks {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach block_box $blocks {
      lassign $block_box left bottom right top
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
      set places {}
      if {$bottom - $halo - $height >= [$die yMin]} {
        lappend places [list [expr {$y - $bottom}] [$box xMin] [expr {$bottom - $halo - $height}]]
      }
      if {$top + $halo + $height <= [$die yMax]} {
        lappend places [list [expr {$top - $y}] [$box xMin] [expr {$top + $halo}]]
      }
      if {$left - $halo - $width >= [$die xMin]} {
        lappend places [list [expr {$x - $left}] [expr {$left - $halo - $width}] [$box yMin]]
      }
      if {$right + $halo + $width <= [$die xMax]} {
        lappend places [list [expr {$right - $x}] [expr {$right + $halo}] [$box yMin]]
      }
      lassign [lindex [lsort -integer -index 0 $places] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "Cells moved off blocks: $moved"
}


# A net that bears a top port's name but is no longer that port's: the scan
# stage moves each chain's scan_out port from the net of u_port3's scan_out
# to the last top flop's, and the old net kept the name. The netlist then
# joined it to the port by name as well, so that u_port3 and the port's
# buffer drove scan_out together (sign-off's structure check on
# runs/top-route-6). Such a net gets the name of its driver's pin.
proc rename_port_named_nets {} {
  set renamed 0
  foreach port [$::block getBTerms] {
    set name [$port getName]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$port getNet] eq $net} continue
    set new_name ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set new_name "[[$pin getInst] getName]_[[$pin getMTerm] getName]"
        break
      }
    }
    if {$new_name eq ""} {
      set new_name "${name}_old"
    }
    set new_name [string map {/ _ [ _ ] _} $new_name]
    while {[$::block findNet $new_name] ne "NULL"} {
      append new_name _n
    }
    $net rename $new_name
    incr renamed
  }
  puts "Nets renamed that bore a port's name: $renamed"
}
