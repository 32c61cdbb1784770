# tcm_top clock trees, then setup and hold repair on propagated clocks

set stage_input build/top/place.odb
source flow/tcm_top/open.tcl
file mkdir build/top/reports

# Trace macros off the tree
# The tree builder puts SRAMs and partitions on one macro tree and balances
# it against the registers, which clocks an SRAM well before its flops. The
# trace macros leave the tree here and join a leaf of their own register
# tree once it is built, so the macro tree holds the four partition clock
# pins alone, each with the insertion delay of its Liberty view.
set trace_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set pin [$inst findITerm clk]
  lappend trace_clocks $inst [$pin getNet]
  $pin disconnect
}

# Clock wires are estimated on M4 and M5, where the tree is routed
set_wire_rc -clock -layers {M4 M5}

# Both trees, with the LVT buffers of the clock flops
set buffers [lmap size {4 6 12} {expr {"BUFx${size}f_ASAP7_75t_L"}}]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# Trace macros onto their register tree
# Each macro takes the leaf buffer of its old clock net that stands nearest
# to its clock pin, which puts its clock edge with its own flops' edges.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          incr sinks
        }
      }
      if {$sinks} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

foreach {inst root} $trace_clocks {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [tree_leaves $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 60 "No leaf of [$root getName] for [$inst getName]"
  }
  $pin connect $best
  puts [format "%s clocked from %s, %.1f um from its driver" [$inst getName] [$best getName] [um $best_distance]]
}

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
# The hold margin covers the few picoseconds that flat timing finds beyond
# the partition's Liberty view at the boundary.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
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
