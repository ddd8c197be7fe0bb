create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/agu_tile_ports.sdc

# scan ports
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
