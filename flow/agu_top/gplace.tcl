source flow/common/flow.tcl

read_stage scan
read_libraries slow
read_liberty [file join $platform_dir lib NLDM fakeram7_128x64.lib]
read_liberty [file join $platform_dir lib NLDM fakeram7_64x256.lib]
read_liberty $::env(TILE_LIB)
read_flow_constraints
set_wire_parasitics
forbid_cells

# one tie cell for each constant input, among them the unused data bits of the
# outer queue macros
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout [get_lib_pins */$tie]
}

# global placement around the fixed tiles and SRAMs
# scan_en is held at 0 here, as in the functional mode, because its 9,000
# loads would otherwise take the timing-driven net weights. Its tree is built
# by location when the chains are stitched.
set_case_analysis 0 [get_ports scan_en]
# The top's cells fill a small part of the free area, so the density only
# sets how tightly they gather at the pins they serve. At 0.55 they filled
# the bus channel to 70% and the gaps between the macros at the centre, and
# global routing overflowed there after the clock tree (run record R09). At
# 0.45, with the routability mode, the channel routed with 56 left after five
# rip-up rounds where a run at 0.55 on the same floorplan left 157.
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage
