# tcm_port scan shift mode (ps, fF)

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift holds scan_en high so every scan flop takes SI, and test_mode opens
# the root clock gate whatever its enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set budget_clock scan_clk
source [file join [file dirname [info script]] tcm_port.ports.sdc]
