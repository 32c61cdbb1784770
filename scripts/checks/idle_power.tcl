# Standard-cell power of tcm_top and its partitions with no traffic and a quiet ring, against full load

source [file join [file dirname [info script]] flat_session.tcl]

set idle_share_max 0.15
set annotated_min 0.95
set power_dir $::env(POWER_DIR)
set judged [expr {[info exists ::env(POWER_JUDGED)] && $::env(POWER_JUDGED)}]
set failures {}
set macros [concat $port_macros fakeram7_256x256]
set levels [concat tcm_top $partitions]

# Leaf cells by level, macros apart
set cells {}
foreach inst [get_cells -hierarchical *] {
  set lib_cell [get_property $inst ref_name]
  if {[get_property $inst is_hierarchical]} continue
  set name [get_full_name $inst]
  set level [expr {[regexp {^(u_port\d)/} $name -> port] ? $port : "tcm_top"}]
  set kind [expr {$lib_cell in $macros ? "macro" : "cell"}]
  dict lappend cells $level,$kind $inst
}

proc level_power {level kind} {
  set sum {0.0 0.0 0.0 0.0}
  if {![dict exists $::cells $level,$kind]} {
    return $sum
  }
  foreach inst [dict get $::cells $level,$kind] {
    set sum [lmap total $sum part [sta::instance_power $inst [sta::cmd_scene]] {expr {$total + $part}}]
  }
  return $sum
}

set report [open $out/power.txt w]
puts $report "corner $corner, mode $mode, powers in mW (internal, switching, leakage, total)"
set window [open $power_dir/windows.txt]
set windows [read $window]
close $window
foreach run {workload idle} {
  # OpenSTA's SAIF reader refuses the flat netlists' instance names, which
  # hold the divider, so each pin is matched by its full name and set here.
  set table $power_dir/$run.tsv
  if {![file exists $table]} {
    stop "$table is missing"
  }
  set activity {}
  set file [open $table]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name pin density duty
    dict set activity $name $pin [list $density $duty]
  }
  close $file
  set annotated 0
  set total 0
  foreach inst [concat {*}[dict values $cells]] {
    set name [get_full_name $inst]
    foreach pin [get_pins -of_objects $inst] {
      incr total
      set port [get_name $pin]
      if {![dict exists $activity $name $port]} continue
      lassign [dict get $activity $name $port] density duty
      sta::set_power_pin_activity $pin [expr {$density * 1e9}] $duty
      incr annotated
    }
  }
  set activity {}
  set share [expr {$total ? double($annotated) / $total : 0.0}]
  puts $report [format "%s run, window %s ns: %d of %d cell pins annotated (%.1f%%)" $run \
    [lrange [lsearch -inline -index 0 [split $windows \n] $run] 1 2] $annotated $total [expr {100 * $share}]]
  if {$share < $annotated_min} {
    lappend failures [format "%s run: activity annotated on %.1f%% of the cell pins, below %.0f%%" $run \
      [expr {100 * $share}] [expr {100 * $annotated_min}]]
  }

  set total_cells 0.0
  foreach level $levels {
    foreach kind {cell macro} {
      set parts [lmap value [level_power $level $kind] {expr {$value * 1e3}}]
      puts $report [format "%-8s %-8s %-5s %9.3f %9.3f %9.3f %9.3f" $run $level $kind {*}$parts]
      if {$kind eq "cell"} {
        set total_cells [expr {$total_cells + [lindex $parts 3]}]
      }
    }
  }
  puts $report [format "%-8s standard cells, all levels: %.3f mW" $run $total_cells]
  dict set standard $run $total_cells

  # Clock gates and what they pass in this window
  foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} continue
    set gclk [lsearch -inline -exact -index 0 [lmap pin [get_pins -of_objects $inst] {list [get_name $pin] $pin}] GCLK]
    lassign [get_property [lindex $gclk 1] activity] density duty origin
    puts $report [format "  %-55s GCLK %.4f transitions a ns (%s)" [get_full_name $inst] [expr {$density / 1e9}] $origin]
  }
  report_power > $out/${run}_design.txt
}

set idle [dict get $standard idle]
set full [dict get $standard workload]
if {$full <= 0} {
  stop "the workload's standard-cell power is $full mW"
}
set ratio [expr {$idle / $full}]
puts $report [format "idle standard-cell power %.3f mW is %.1f%% of full load %.3f mW (limit %.0f%%%s)" $idle \
  [expr {100 * $ratio}] $full [expr {100 * $idle_share_max}] [expr {$judged ? "" : ", judged at the typical corner"}]]
if {$judged && $ratio > $idle_share_max} {
  lappend failures [format "idle standard-cell power is %.1f%% of full load" [expr {100 * $ratio}]]
}
close $report
puts [exec cat $out/power.txt]

foreach line $failures {
  puts "FAIL $line"
}
puts "idle-power $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
