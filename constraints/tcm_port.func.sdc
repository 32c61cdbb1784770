# tcm_port functional mode (ps, fF)

create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is off in functional mode: scan_en selects D at every scan flop and
# test_mode leaves the root clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set budget_clock core_clk
source [file join [file dirname [info script]] tcm_port.ports.sdc]
