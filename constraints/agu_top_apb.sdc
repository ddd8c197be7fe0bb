set apb_inputs [get_ports {apb_addr apb_sel apb_enable apb_write apb_wdata}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata apb_ready apb_slverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# apb reset
# apb_rst_n is asynchronous at the pin and meets only its synchronizers' first stages, so it gets a bound and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# clock crossings
set core_period [get_property [get_clocks clk] period]
# the handshake toggles pass two-flop synchronizers and their data is held stable, so each crossing is bounded to one core period without a hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# as above, from the apb side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# hold is not checked across the asynchronous handshake
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# as above, from the apb side
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
