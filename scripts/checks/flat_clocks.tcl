# Clock insertion delay and skew between tcm_top's own registers and each partition's

source [file join [file dirname [info script]] flat_session.tcl]

# The boundary budgets of both levels count from the mean clock arrival at the
# registers, so the means of the levels may differ by the sign-off's port
# skew bar for ASAP7 and no more.
set mean_skew_max 30.0
set failures {}

# No clock slew limit of our own is set, so there is no slew to measure here
foreach sdc [glob constraints/*.sdc] {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set_max_transition.*-clock_path} $text]} {
    lappend failures "$sdc limits the clock slew, which this check does not measure"
  }
}

set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
report_checks -path_delay max > /dev/null

# Late arrival of the rising edge at every register of the core clock.
# Clock gates and SRAMs are no sinks of the tree and are left out.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || [lindex [$path tag] 3] ne $clock} continue
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_port\d)/} $name -> inst] ? $inst : "tcm_top"}]
  dict lappend arrivals $level [list [expr {[$path arrival] * 1e12}] $name]
}

set report [open $out/clocks.txt w]
puts $report [format "%-8s %6s %9s %9s %9s %9s  %s" level flops "min ps" "mean ps" "max ps" "skew ps" "latest register"]
set means {}
foreach level [concat tcm_top $partitions] {
  if {![dict exists $arrivals $level]} {
    lappend failures "$level has no register on $clock"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $level]]
  set times [lmap item $sorted {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $level $mean
  set first [lindex $times 0]
  set last [lindex $times end]
  puts $report [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f  %s" $level [llength $times] $first $mean $last \
    [expr {$last - $first}] [lindex $sorted end 1]]
}
if {[dict exists $means tcm_top]} {
  foreach level $partitions {
    if {![dict exists $means $level]} continue
    set offset [expr {[dict get $means $level] - [dict get $means tcm_top]}]
    puts $report [format "%s mean against tcm_top mean: %+.1f ps" $level $offset]
    if {abs($offset) > $mean_skew_max} {
      lappend failures [format "%s registers are clocked %+.1f ps from the top's on average, more than %.0f ps" \
        $level $offset $mean_skew_max]
    }
  }
}
close $report
report_clock_skew -digits 1 >> $out/clocks.txt
puts [exec cat $out/clocks.txt]

foreach line $failures {
  puts "FAIL $line"
}
puts "flat-clocks $mode $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
