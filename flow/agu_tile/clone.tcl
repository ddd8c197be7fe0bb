source flow/common/flow.tcl

read_libraries slow
read_stage gplace
read_flow_constraints
set_wire_parasitics
forbid_cells

source flow/common/clone.tcl

# legal rows
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage
