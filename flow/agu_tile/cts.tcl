source flow/common/flow.tcl

read_libraries {slow fast}
read_stage place
read_flow_constraints
set_wire_parasitics
forbid_cells

# the platform's clock wire is 51 ohm/um, about the average of M2 to M7. the
# tree is routed on M4 to M6, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# tree of lvt buffers
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
detailed_placement

# port budgets now count from the mean arrival at the registers, so the
# constraints are read again once the tree exists. the arrivals are measured
# on the tree's own parasitics, which must be estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# slew and load with a margin for the wire resistance that routing adds
repair_design -slew_margin 20 -cap_margin 20

# setup, then hold at both corners. the hold margin covers extraction and the
# few picoseconds that flat timing at the top reads worse than the tile alone.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

write_stage
