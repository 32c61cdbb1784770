# Verilog netlist of one database for the scan shift simulation

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

read_db $database

# Taps, fillers and decaps have only supply pins and no cell model, so they
# stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $netlist
puts "Netlist [[ord::get_db_block] getName]: [llength [[ord::get_db_block] getInsts]] instances, written to $netlist"
