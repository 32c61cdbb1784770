# tcm_port hand-off: abstract, netlist, parasitics and constraints for the top

set stage_input 6_final.odb
set stage_corners WC
set ::clock_tree_built 1
source flow/tcm_port/open.tcl
set handoff $build/handoff
file mkdir $handoff

# Each file goes under a temporary name first, because the top picks the
# views up as soon as they appear.
proc publish {name} {
  file rename -force $::handoff/$name.tmp $::handoff/$name
}

# Abstract
# Every layer up to M6 is blocked over the whole partition, pins aside, so
# the top routes over it on M7 only. write_abstract_lef leaves SYMMETRY out,
# which would allow R0 alone, and the top mirrors u_port0 and u_port1.
write_abstract_lef -bloat_occupied_layers $handoff/tcm_port.lef.raw
set lef [open $handoff/tcm_port.lef.raw]
set text [read $lef]
close $lef
file delete $handoff/tcm_port.lef.raw
if {![regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
  utl::error FLW 80 "The abstract has no CLASS BLOCK line"
}

# The bloated obstructions end at the last occupied shape, about a micron
# short of the die's north edge, and are stretched to the whole outline.
set die [$block getDieArea]
set width [format %.3f [expr {[$die dx] / double($microns)}]]
set height [format %.3f [expr {[$die dy] / double($microns)}]]
set obstruction_start [string first "\n  OBS\n" $text]
if {$obstruction_start < 0} {
  utl::error FLW 82 "The abstract has no obstructions"
}
set head [string range $text 0 $obstruction_start-1]
set obstructions [string range $text $obstruction_start end]
regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} $obstructions "RECT  0 0 $width $height ;" obstructions
set text $head$obstructions
set lef [open $handoff/tcm_port.lef.tmp w]
puts -nonewline $lef $text
close $lef

# Netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/tcm_port.v.tmp
publish tcm_port.v

# Constraints as the partition was closed with them, functional mode
write_sdc -no_timestamp $handoff/tcm_port.sdc.tmp
publish tcm_port.sdc

# Parasitics: ASAP7 has one set of extraction rules, so every corner gets
# the same extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/tcm_port_WC.spef.tmp
foreach corner {BC TC} {
  file copy -force $handoff/tcm_port_WC.spef.tmp $handoff/tcm_port_$corner.spef.tmp
}
foreach corner {WC BC TC} {
  publish tcm_port_$corner.spef
}

# The abstract last, with the rest in place
publish tcm_port.lef
