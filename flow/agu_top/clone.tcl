source flow/common/flow.tcl

read_stage gplace
read_libraries slow
read_liberty [file join $platform_dir lib NLDM fakeram7_128x64.lib]
read_liberty [file join $platform_dir lib NLDM fakeram7_64x256.lib]
read_liberty $::env(TILE_LIB)
read_flow_constraints
set_wire_parasitics
forbid_cells

source flow/common/clone.tcl

# legal rows
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns

write_stage
