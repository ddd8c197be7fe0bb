source flow/common/flow.tcl

read_libraries {slow fast}
read_stage stitch
read_flow_constraints
set_wire_parasitics
forbid_cells

# electrical repair, then setup with a margin for the tree and routing
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100
detailed_placement
check_placement -verbose

check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage
