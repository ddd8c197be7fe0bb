create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

source constraints/agu_tile_ports.sdc

# scan ports in functional mode, as the neighbouring control pins
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
