create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_clk}]

# every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/agu_top_ports.sdc
source constraints/agu_top_apb.sdc

# scan ports, chain 4 in the apb domain
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[4]}]
