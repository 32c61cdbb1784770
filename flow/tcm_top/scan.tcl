# tcm_top scan flops: every plain flop becomes its scan twin

set stage_input build/top/pdn.odb
source flow/tcm_top/open.tcl
source flow/tcm_top/chains.tcl

set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_[lindex [split $::env(TAP_CELL_NAME) _] end]]

set scan_enable [$block findBTerm scan_en]
if {[$scan_enable getNet] eq "NULL"} {
  $scan_enable connect [odb::dbNet_create $block scan_en]
}
set scan_enable_net [$scan_enable getNet]

# DFFHQN and DFFLQN have scan twins (SDFH, SDFL) of the same drive and
# threshold, but with more pins, so the instance is rebuilt under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} continue
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect

# Chains in netlist order for now. The global stage stitches them again by
# location, but the scan ports need their loads and drivers before the port
# buffers go in.
set core_chains [split_chains [scan_elements [scan_flops core]] $chain_count]
for {set index 0} {$index < $chain_count} {incr index} {
  stitch $index [lindex $core_chains $index]
}
stitch $ring_chain [scan_elements [scan_flops ring]]

puts "Scan flops: $swapped, core [llength [scan_flops core]], ring [llength [scan_flops ring]]"
puts "Flops without a scan twin: [llength $kept]"
foreach name $kept {
  puts "  not scanned: $name"
}

rename_port_named_nets
write_db build/top/scan.odb
