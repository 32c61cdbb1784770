# tcm_top clock trees, then setup and hold repair on propagated clocks

set stage_input build/top/place.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports

# Clock wires
# The tree is routed on M4 and M5 in the top region, about 20 ohm/um against
# the platform's clock estimate of 51. The branches into the partitions end
# at a block pin, and the timer estimates them with the signal layers, M4 to
# M7, which comes nearer the M7 of their crossings.
set_wire_rc -clock -layers {M4 M5}

# Trunk, taps, trees and trace macros
source flow/tcm_top/clock.tcl

# Registers on inner nets of a tree
# The builder left u_trace/u_channel0/line_read[2] on an inner net of the
# trace registers' tree, beside eight leaf buffers, and its clock pin saw
# 62.7 ps of slew at TT against the limit of 60 ps (runs/top-route-8), as the
# earliest of the port registers. A register on a net that also drives tree
# buffers moves to the output net of the nearest leaf buffer among them.
set moved_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf_buffers {}
  set sinks {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {$master eq $buffer_master} {
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      set registers 0
      foreach load [loads $output] {
        if {[[$load getMTerm] getSigType] eq "CLOCK" && [[$load getInst] getMaster] ne $buffer_master} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaf_buffers $inst
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $leaf_buffers]} continue
  foreach iterm $sinks {
    set point [pin_point $iterm]
    set best [lindex $leaf_buffers 0]
    foreach inst $leaf_buffers {
      if {[distance $point [pin_point [$inst findITerm A]]] < [distance $point [pin_point [$best findITerm A]]]} {
        set best $inst
      }
    }
    $iterm disconnect
    $iterm connect [output_net $best]
    puts "Register clock pin [[$iterm getInst] getName] moved from inner net [$net getName] to [[output_net $best] getName]"
    incr moved_sinks
  }
}
puts "Register clock pins moved off inner tree nets: $moved_sinks"

# Tree buffers over a block go to its edge
move_off_blocks
detailed_placement

# Propagated clocks from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup > build/top/reports/cts_skew.txt
report_clock_skew -hold >> build/top/reports/cts_skew.txt
report_clock_latency > build/top/reports/cts_latency.txt
report_worst_slack -max
report_worst_slack -min

# Repair on the tree
# With a 5 ps margin this repair left -8.0 ps on its estimates and
# extraction read -53.3 ps at FF at the trace macros' inputs, under the old
# tree (runs/top-route-5). Hold now keeps 15 ps, which also covers the few
# picoseconds that flat timing finds beyond the partition's Liberty view.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
move_off_blocks
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes WC -group_path_count 100 -format end > build/top/reports/cts_setup_end.txt
report_checks -path_delay max -scenes WC -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > build/top/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 50 -format end > build/top/reports/cts_hold_end.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > build/top/reports/cts_hold_paths.txt
report_design_area

write_db build/top/cts.odb
