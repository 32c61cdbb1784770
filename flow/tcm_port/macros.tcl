# tcm_port macro placement

set stage_input floorplan.odb
set stage_corners WC
source flow/tcm_port/open.tcl

proc um {value} {
  return [expr {double($value) / $::microns}]
}

proc dbu {value} {
  return [expr {round($value * $::microns)}]
}

# Instances of a master, in name order (third 0 first)
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 3} {
    utl::error FLW 1 "Expected 3 instances of $master_name, found [llength $found]"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Lower-left corner snapped down to the M4 pitch in y, which keeps the M4
# pins on their tracks, and to the site in x.
proc put {inst x y orient} {
  set y [expr {floor($y / 0.048 + 1e-9) * 0.048}]
  set x [expr {floor($x / 0.054 + 1e-9) * 0.054}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set halo 1.08

set context [macros_of fakeram_256x128]
set counters [macros_of fakeram_256x64]
set config [macros_of fakeram7_256x32]
set regfiles [macros_of fakeregfile_128x64]

# Vertical tracks a channel offers per um. Half of M3 goes to cell pins and
# a tenth of M5 to the power straps.
set m3_pitch [um [[$tech findLayer M3] getPitch]]
set m5_pitch [um [[$tech findLayer M5] getPitch]]
set tracks_per_um [expr {0.5 / $m3_pitch + 0.9 / $m5_pitch}]

# North row: per third, context (pins east) | channel | counters over
# configuration (pins west). The channel carries every pin of the third's
# three macros to the south, and the width left over goes to the channels.
set row_width 0.0
set least_channel {}
for {set k 0} {$k < 3} {incr k} {
  set pins [expr {[signal_pins [lindex $context $k]] + [signal_pins [lindex $counters $k]] + [signal_pins [lindex $config $k]]}]
  lappend least_channel [expr {$pins / $tracks_per_um + 2 * $halo}]
  set row_width [expr {$row_width + [width_of [lindex $context $k]] + [width_of [lindex $counters $k]]}]
}
set joints [expr {2 * 2 * $halo}]
set spare [expr {$core_right - $core_left - $row_width - $joints - [tcl::mathop::+ {*}$least_channel]}]
if {$spare < 0} {
  utl::error FLW 2 [format "North row is %.1f um too wide for the core" [expr {-$spare}]]
}
set channels [lmap width $least_channel {expr {$width + $spare / 3}}]
puts [format "Channels at least %s um, placed at %s um" \
  [lmap w $least_channel {format %.1f $w}] [lmap w $channels {format %.1f $w}]]

set x $core_left
for {set k 0} {$k < 3} {incr k} {
  set ram [lindex $context $k]
  put $ram $x [expr {$core_top - [height_of $ram]}] MY
  set x [expr {$x + [width_of $ram] + [lindex $channels $k]}]
  set upper [lindex $counters $k]
  set lower [lindex $config $k]
  put $upper $x [expr {$core_top - [height_of $upper]}] R0

  # Both macros have their pins on the west edge, and the lower one's
  # corner touching the upper one's lowest read data pins left three M4
  # shorts there (runs/port-route-4), so the stack keeps a gap of two halos.
  put $lower $x [expr {[um [[$upper getBBox] yMin]] - 2 * $halo - [height_of $lower]}] R0
  set x [expr {$x + [width_of $upper] + 2 * $halo}]
}

# The three register files by their role in the instance name
foreach role {partial compensation queue} {
  set matched [lsearch -all -inline -glob [lmap inst $regfiles {$inst getName}] "*${role}*"]
  if {[llength $matched] != 1} {
    utl::error FLW 5 "Expected one register file named *${role}*, found [llength $matched]"
  }
  set $role [$block findInst [lindex $matched 0]]
}

# Lane band: the three register files stand in its middle, at mid height.
# Partials and compensation face west toward the read stages, with a channel
# for the compensation pins between them. The queue faces east toward the
# write stage.
set band_top [expr {$core_top - [height_of [lindex $context 0]]}]
set regfile_width [width_of [lindex $regfiles 0]]
set regfile_height [height_of [lindex $regfiles 0]]
set regfile_channel [expr {[signal_pins $compensation] / $tracks_per_um + 2 * $halo}]
set group_width [expr {3 * $regfile_width + $regfile_channel + 2 * $halo}]
set x [expr {($core_left + $core_right - $group_width) / 2}]
set y [expr {($core_bottom + $band_top - $regfile_height) / 2}]
put $partial $x $y R0
set x [expr {$x + $regfile_width + $regfile_channel}]
put $compensation $x $y R0
set x [expr {$x + $regfile_width + 2 * $halo}]
put $queue $x $y MY

# Every macro inside the core and clear of the others
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed $inst
  }
}
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 3 "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::error FLW 4 "[$inst getName] overlaps [$other getName]"
    }
  }
  puts [format "%-60s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

write_db $build/macros.odb
