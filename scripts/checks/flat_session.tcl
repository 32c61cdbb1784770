# Flat sta session of tcm_top and its four partitions, from the sign-off's layouts

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CHECK_MODE CHECK_CORNER CHECK_OUT PORT_SIGNOFF TOP_SIGNOFF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set partitions {u_port0 u_port1 u_port2 u_port3}
set port_netlist $::env(PORT_SIGNOFF)/layout/final.v
set top_netlist $::env(TOP_SIGNOFF)/layout/final.v
set port_spef $::env(PORT_SIGNOFF)/parasitics/$corner.spef
set top_spef $::env(TOP_SIGNOFF)/parasitics/$corner.spef
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/tcm_top.$mode.sdc"}]
foreach file [list $port_netlist $top_netlist $port_spef $top_spef $sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    stop "$file is missing"
  }
}
file mkdir $out
suppress_msg 1212

# Libraries of the corner
# With SE held at 1, OpenSTA passes no rising edge through an ICG whose clock
# arc carries a when condition, which leaves every gated register untimed in
# shift mode. A run-time copy of each SEQ library drops the condition.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner]
  }
  set seq asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set source [open $lib_dir/$seq]
  set text [read $source]
  close $source
  set dropped [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$dropped == 0} {
    stop "$seq has no ICG when condition to drop"
  }
  set copy [open $out/$seq w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $out/$seq
}
set port_macros {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro [concat $port_macros fakeram7_256x256] {
  read_liberty $lib_dir/$macro.lib
}

# Netlists
read_verilog $port_netlist
read_verilog $top_netlist
link_design tcm_top
foreach inst $partitions {
  if {[get_cells -quiet $inst] eq ""} {
    stop "tcm_top has no $inst"
  }
}

# Each SPEF names its own divider in its header, and the reader maps it to
# the timer's. Setting the timer's divider to the file's instead leaves the
# escaped flat names of the netlists unmatched, and nearly every net without
# parasitics (seen with the sign-off's SPEF, whose divider is '|').
proc read_parasitics {} {
  foreach {file path} [list $::top_spef "" $::port_spef u_port0 $::port_spef u_port1 \
                         $::port_spef u_port2 $::port_spef u_port3] {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
read_parasitics

# Constraints of the top, as the sign-off reads them
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# The partition's SRAMs have a typical view only. Its own constraints give
# them 10% both ways, and the top's, which name only the trace macros, are
# read here, so the same derate is set again.
set sram_cells [get_lib_cells [lmap macro $port_macros {format */%s $macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The SDC's loads are timed only once the parasitics are read after them
read_parasitics
report_parasitic_annotation -report_unannotated > $out/parasitics.txt

# Every driver that has a load must have its parasitics, whole: a net left
# without them is timed as if it had no wire. The report lists each driver
# at one space, and under a partly annotated one the loads it misses at two.
# Drivers with no load (dummy clock loads, unused tie outputs) are left out.
set source [open $out/parasitics.txt]
set report [split [read $source] \n]
close $source
set section ""
set counts {}
set unannotated {}
set partial {}
foreach line $report {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
    lappend unannotated $name
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partially unannotated"} {
    lappend partial $name
  } elseif {![regexp {^(  \S+)?$} $line]} {
    stop "parasitic annotation report line not understood: $line"
  }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated]
    || [dict get $counts "partially unannotated"] != [llength $partial]} {
  stop "parasitic annotation report not read whole ([llength $unannotated] and [llength $partial] drivers listed)"
}
if {[llength $partial] > 0} {
  stop "[llength $partial] drivers have part of their parasitics, [lindex $partial 0] first"
}
set loaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "unannotated driver $name not found in the netlist"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    + [llength [get_ports -quiet -of_objects $net]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  stop "[llength $loaded] drivers with loads have no parasitics, [lindex $loaded 0] first"
}
puts "parasitics: every driver with a load annotated ([llength $unannotated] without a load left out)"
