source flow/common/flow.tcl
source flow/agu_top/eco_common.tcl

# clock tree balanced on the routed database's extracted parasitics
# The tree builder balanced the gated branches against the free ones only
# coarsely (435 to 538 ps at SS by clock gate, as placed), and routing then
# took the clock nets at the centre of the macro row around the bus, up to
# three times their span: the registers there were reached at up to 724 ps
# against a mean of 499 ps, and 12 register clock pins far from their leaf
# buffer saw up to 184 ps of slew at TT (run record R10). This stage measures
# every register's and SRAM's arrival on the routed wires, moves each branch
# towards its aim against the mean, gives far clock pins a buffer of their
# own, and routes the touched nets again. Only the clock tree changes; the
# eco stage after it repairs setup and hold on the new arrivals.

read_libraries {slow fast}
foreach {corner tile_lib} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_128x64.lib]
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_64x256.lib]
    read_liberty -corner $corner $tile_lib
}
read_stage route
set_wire_parasitics
forbid_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

read_routed_parasitics route [file join $build_dir clock_eco_route.spef]
set ::clock_tree_built 1
read_flow_constraints

source flow/agu_top/clock_balance.tcl
set buffer_prefix clock_eco
set aims [sink_aims]

set report [open [file join $reports_dir clock_eco.txt] w]
for {set round 1} {$round <= $rounds} {incr round} {
    puts $report "round $round"
    puts $report [arrival_line {*}[register_arrivals]]
    set before [net_pins]
    set masters [inst_masters]
    remove_fillers
    global_route -start_incremental
    balance $report
    legalize_changed $masters
    puts $report "nets routed again: [unroute_touched $before]"
    flush $report
    global_route -end_incremental -allow_congestion
    puts $report "clock buffers left without a load and taken out: [destroy_orphans]"
    flush $report
    place_fill
    route_edit [file join $reports_dir clock_eco_drc.rpt] $report
    write_db [file join $build_dir clock_eco_$round.odb]
    read_routed_parasitics clock_eco_$round [file join $build_dir clock_eco_$round.spef]
}
puts $report "after $rounds rounds"
puts $report [arrival_line {*}[register_arrivals]]
dict for {name time} [ram_arrivals] { puts $report [format "%-40s clk at %.1f ps at SS" $name $time] }
close $report
write_stage
