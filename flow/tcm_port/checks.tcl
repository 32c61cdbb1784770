# Stage checks on a placed tcm_port: constraints, macros and supplies

# Every endpoint is constrained and every register clocked
check_setup -verbose > $build/reports/check_setup.txt
set report [open $build/reports/check_setup.txt]
set check_setup_lines [string trim [read $report]]
close $report
if {$check_setup_lines ne ""} {
  puts $check_setup_lines
  utl::error FLW 40 "check_setup is not clean"
}

# Macros inside the core, on the manufacturing grid, clear of each other and
# in an orientation that their LEF allows
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 41 "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 42 "$name is off the manufacturing grid"
  }
  set master [$inst getMaster]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {[$inst getOrient] ni $allowed} {
    utl::error FLW 43 "$name has orientation [$inst getOrient], allowed $allowed"
  }
  if {![$inst isFixed]} {
    utl::error FLW 44 "$name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::error FLW 45 "$name overlaps [$other getName]"
    }
  }
}

# Every supply pin on its net, and both nets one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 20} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected} {
  utl::error FLW 46 "$unconnected supply pins are not on their nets"
}
check_power_grid -net VDD
check_power_grid -net VSS
