source flow/common/flow.tcl

read_libraries slow
read_stage scan
read_flow_constraints
set_wire_parasitics
forbid_cells

# synthesis buffers out; the port buffers go in once the chains are stitched
remove_buffers

set_global_routing_layer_adjustment M2-$top_layer 0.25
global_placement -timing_driven -routability_driven -density 0.62
estimate_parasitics -placement

report_worst_slack -max
report_tns

write_stage
