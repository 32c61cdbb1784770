# tcm_top functional mode (ps, fF)

create_clock -name core_clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Scan is off in functional mode: scan_en selects D at every scan flop and
# test_mode leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set core_budget_clock core_clk
set ring_budget_clock ring_clk
source [file join [file dirname [info script]] tcm_top.ports.sdc]
