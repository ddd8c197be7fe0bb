source flow/common/flow.tcl

read_libraries {slow fast}
read_stage cts
set_wire_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
forbid_cells

# global route on M2 to M6, which must end without overflow
set_global_routing_layer_adjustment M2-$top_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file [file join $reports_dir route_congestion.rpt] -verbose

# repair on global-route parasitics, with the moved cells routed again. long
# nets on M2 and M3 read about a fifth more slew once extracted, hence the
# slew margin.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports_dir route_congestion_repair.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# fill before detailed routing, so that the router sees the decaps' metal.
# each flavour's implant needs its own fill.
set fill {}
foreach vt $vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill ${name}_ASAP7_75t_$vt }
}
filler_placement $fill
check_placement -verbose
global_connect

detailed_route -output_drc [file join $reports_dir route_drc.rpt] -droute_end_iter 64 -verbose 1

# the kit has no antenna rules, so this only confirms it
check_antennas -report_file [file join $reports_dir route_antennas.rpt]
if {![design_is_routed]} { error "unrouted nets remain" }

write_stage
