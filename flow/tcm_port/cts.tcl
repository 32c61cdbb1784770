# tcm_port clock tree, timing repair with propagated clocks

set stage_input place.odb
source flow/tcm_port/open.tcl
source flow/tcm_port/spare_room.tcl
file mkdir $build/reports

# SRAM clock pins off the tree
# Left on clk_gated, the macros would get a tree of their own, clocked well
# ahead of the registers, and every macro input would need hold buffers to
# match. Their pins are taken off here and joined to the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 60 "[$inst getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Clock gate enable
# The enable is timed against the clock at the gate, while the wake pins
# count from the registers' mean arrival, some 380 ps later. The OR of the
# wake pins therefore goes right beside the gate, without the placement
# buffer between, and the gate becomes SLVT, whose setup is 39 to 48 ps
# against 60 to 68 ps for RVT at SS.
set gate [$block findInst u_clock/u_clock_gate/u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 62 "Clock gate u_clock/u_clock_gate/u_icg not found"
}
set gate_master [$gate getMaster]
replace_cell u_clock/u_clock_gate/u_icg [lindex [get_lib_cells */[regsub {_[A-Z]+$} [$gate_master getName] _SL]] 0]
set enable_net [[$gate findITerm ENA] getNet]
set enable_buffers {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend enable_buffers [$inst getName]
  }
}
if {[llength $enable_buffers]} {
  remove_buffers {*}$enable_buffers
}
lassign [$gate getLocation] gate_x gate_y
set wake_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clock/* $name] || $name eq "u_clock/u_clock_gate/u_icg"} continue
  if {[string match u_clock/u_reset_sync/* $name] || [$inst isFixed]} continue
  $inst setLocation $gate_x $gate_y
  incr wake_cells
}
puts "Wake logic cells moved beside the clock gate: $wake_cells"

# The placer drew the wake pins' port buffers toward their other loads, up
# to 100 um away, and the pin wire alone took 74 ps. They go back to their
# pins, which lie beside the gate. The repeaters that the placement repair
# put on those long wires go first, or the path runs out to them and back
# (-39.4 ps at the gate's enable in runs/port-route-6).
set repeaters {}
foreach port {ing_valid fsync sec_tick reg_req} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[regexp {^(.*/)?(wire|max_length|load_slew)\d+$} $name]} {
          lappend repeaters $name
        } elseif {![regexp {^input\d+$} $name]} {
          continue
        }
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
puts "Repeaters removed from the wake pins' wires: [llength $repeaters]"

foreach port {ing_valid fsync sec_tick reg_req} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}]
  set y [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setLocation $x $y
  }
}
detailed_placement

# Tree
# The platform's clock wire estimate (51 ohm/um) is far above M5's 19, on
# which the trunks are routed, so the tree is sized on M5's figure. SLVT
# buffers take about 40 ps off an insertion delay of 380 ps, which the
# clock gate's enable needs.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Each macro gets a buffer of its own beside its clock pins, fed from the
# input of the nearest leaf buffer, so that it is clocked with the registers
# around it. The macro pins (25 fF each) would slow a leaf net down.
estimate_parasitics -placement
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  set registers 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers} {
    lassign [$inst getLocation] x y
    lappend leaf_buffers [list $x $y [$input getNet]]
  }
}
if {![llength $leaf_buffers]} {
  utl::error FLW 61 "No leaf buffer of the register tree found"
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set macro_pins_by_inst {}
foreach item $macro_clock_pins {
  lassign $item iterm net_name
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $macro_pins_by_inst {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest {}
  set best 1e18
  foreach leaf $leaf_buffers {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clk_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: buffer on %s, %.1f um from the leaf buffer" $name [$nearest getName] [expr {$best / double($microns)}]]
  incr index
}

# Clock buffers that the tree put far from their sinks go among them
# (clock_moves.tcl), before the legalization below and before any repair
# is sized on the tree.
set before [dict create]
set eco_cells {}
source flow/tcm_port/clock_moves.tcl
global_connect
detailed_placement

# Budgets against the built tree
# With the tree in place the port delays count from the registers' mean
# arrival, which sdc.tcl finds once clock_tree_built is set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/tcm_port.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup > $build/reports/cts_skew.txt
report_clock_skew -hold >> $build/reports/cts_skew.txt
report_clock_latency > $build/reports/cts_latency.txt
puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Every fakeram input needs about 50 ps of hold at each corner. The hold
# margin here is 10 ps, and the global route stage adds the rest on better
# estimates: at 15 ps this stage put in 3,812 hold buffers, against 1,974
# at 10, and global routing overflowed. The setup margin covers the 35 ps
# that global routing lost in runs/port-route-4.
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 100
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "After repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {WC BC} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "Worst %s slack at %s: %.1f ps" $side $corner [get_property $path slack]]
  }
}
report_checks -path_delay max -scenes WC -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/reports/cts_hold_paths.txt
report_clock_skew -setup >> $build/reports/cts_skew.txt
report_clock_skew -hold >> $build/reports/cts_skew.txt
report_design_area

write_db $build/cts.odb
