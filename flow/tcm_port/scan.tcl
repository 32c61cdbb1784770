# tcm_port scan flops: every plain flop becomes its scan twin

set stage_input pdn.odb
set stage_corners WC
source flow/tcm_port/open.tcl

set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {[$scan_enable getNet] eq "NULL"} {
  $scan_enable connect [odb::dbNet_create $block scan_en]
}
set scan_enable_net [$scan_enable getNet]

# DFFHQN and DFFLQN have scan twins (SDFH, SDFL) of the same drive and
# threshold, but with more pins, so the instance is rebuilt under its own
# name. Flops with an asynchronous set or reset have no twin and stay.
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

# Chains in netlist order for now, without lockup latches. The global stage
# stitches them again by location, but the scan ports need their loads and
# drivers before the port buffers go in.
source flow/tcm_port/chains.tcl
set chain_count 8
set chains [split_chains [scan_elements] $chain_count]
for {set index 0} {$index < $chain_count} {incr index} {
  stitch $index [lindex $chains $index] ""
}

puts "Scan flops: $swapped, flops without a scan twin: [llength $kept]"
foreach name $kept {
  puts "  not scanned: $name"
}

write_db $build/scan.odb
