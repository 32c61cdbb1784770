# tcm_top scan shift mode (ps, fF)

create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {scan_clk scan_ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_ring_clk}]

# Shift holds scan_en high so every scan flop takes SI, and test_mode opens
# every clock gate whatever its enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set core_budget_clock scan_clk
set ring_budget_clock scan_ring_clk
source [file join [file dirname [info script]] tcm_top.ports.sdc]
