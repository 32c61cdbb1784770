# tcm_top power grid: M8 and M9 over the whole die, down to the partition
# straps on M6 and to the top's own rows and trace macros

set stage_input build/top/taps.odb
source flow/tcm_top/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 feed the top's own rows, at
# half the partition's strap density, since the top's cells are sparse. M7
# straps, one pair every 10.8 um, join M8 to the partition straps and keep
# nine tenths of M7 for the top's signals. M8 and M9 are power only, and the
# M9 pitch puts two straps of each rail under every 16 um bump.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The channels and the south margin are narrower than the M6 pitch, so M5
# also reaches M7 directly. Vias from V6 up are spread to the deck's cut
# spacing, which is wider than the one that the technology LEF gives pdngen.
add_pdn_connect -grid core -layers {M5 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Trace macros: M4 supply bars joined by M5 straps over each macro
define_pdn_grid -name traces -macro -cells fakeram7_256x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid traces -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid traces -layers {M4 M5}
add_pdn_connect -grid traces -layers {M5 M6}

# Partitions: their M6 straps are their supply pins, reached from the M7 straps
define_pdn_grid -name partitions -macro -cells tcm_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# The supply pins are the M9 straps, where the bumps land. pdngen also makes
# pins of the rails and straps that reach the west and east edges of the
# die, so the pins are made again from the M9 straps alone.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

write_db build/top/pdn.odb
