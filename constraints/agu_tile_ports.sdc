# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads of the top's repeaters at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# budgets follow the top's floorplan, against the mean clock arrival at the
# registers. lane and instruction fields come from the operand registers in
# the south strip just under the tile: 200 ps. descriptor fields come from the
# table macro at the band centre: 218 ps clock to output, 240 ps with the 10%
# derate of its typical-only view, about 100 ps of decode and up to 300 um of
# buffered broadcast, so 600 ps. hold, in_valid and rst_n come from flops next
# to the tile: 250 ps. results travel up to 300 um to the collection register
# in the band: 500 ps.
set lane_inputs [get_ports {in_index in_offset in_mask in_imm in_soffset}]
set_input_delay {*}$outside -max 200 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

set descriptor_inputs [get_ports {in_base in_stride in_booth in_records in_swizzle in_raw in_index_shift in_elem_shift}]
set_input_delay {*}$outside -max 600 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs

set control_inputs [get_ports {hold in_valid rst_n}]
set_input_delay {*}$outside -max 250 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

set results [get_ports out_*]
set_output_delay {*}$outside -max 500 $results
set_output_delay {*}$outside -min 0 $results
