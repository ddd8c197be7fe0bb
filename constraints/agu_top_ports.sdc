# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the table and queue macros have only a typical view, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# drivers and loads of the neighbours at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# slew limit on every pin, the tiles' inputs included
# The tile's timing views carry no slew limit on their pins, so a net from one
# buffer to the inputs of four tiles along the row reached them with 1.34 ns
# of slew at SS, outside the range over which the views were characterized,
# and flat timing read that path 68 ps worse than the top did (run record
# R10). The kit's cells allow 320 ps.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# operand and descriptor write ports, south edge
set south_inputs [get_ports {op_valid op_index op_offset op_mask op_desc op_imm op_soffset op_store op_tag dw_valid dw_index dw_data}]
set_input_delay {*}$outside -max 400 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 400 [get_ports {op_ready dw_ready}]
set_output_delay {*}$outside -min 0 [get_ports {op_ready dw_ready}]

# request port, north edge
set_input_delay {*}$outside -max 400 [get_ports rq_ready]
set_input_delay {*}$outside -min 0 [get_ports rq_ready]
set requests [get_ports {rq_valid rq_line rq_lanes rq_offset rq_zero rq_size rq_store rq_tag rq_first rq_last rq_split}]
set_output_delay {*}$outside -max 400 $requests
set_output_delay {*}$outside -min 0 $requests

# core reset
# rst_n is asynchronous at the pin and meets only its synchronizers' first stages, so it gets a bound and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
