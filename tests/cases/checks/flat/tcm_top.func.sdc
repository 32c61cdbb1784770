# A period that no path meets (ps)
create_clock -name core_clk -period 20 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports {fsync sec_tick}]
set_output_delay 0 -clock core_clk [get_ports alm_path]
