source flow/common/flow.tcl
source flow/agu_top/eco_common.tcl

# one round of the clock stage, the round in CLOCK_ROUND
read_libraries {slow fast}
foreach {corner tile_lib} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_128x64.lib]
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_64x256.lib]
    read_liberty -corner $corner $tile_lib
}
set round $::env(CLOCK_ROUND)
set previous [expr {$round == 1 ? "route" : "clock_eco_[expr {$round - 1}]"}]
read_stage $previous
set_wire_parasitics
forbid_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

read_routed_parasitics $previous [file join $build_dir ${previous}_clock.spef]
set ::clock_tree_built 1
read_flow_constraints

source flow/agu_top/clock_balance.tcl
set buffer_prefix clock_eco
set aims [sink_aims]

set report [open [file join $reports_dir clock_eco.txt] [expr {$round == 1 ? "w" : "a"}]]
puts $report "round $round"
puts $report [arrival_line {*}[register_arrivals]]
puts $report [tile_line]
puts $report [clock_slew_line $tap_slew]
set before [net_pins]
set masters [inst_masters]
remove_fillers
global_route -start_incremental
if {$round == 1} {
    foreach name [relocate_across_tiles $report] { dict unset masters $name }
}
if {$round <= $branch_rounds} {
    balance $report [expr {$round == $branch_rounds}]
} else {
    trim $report [expr {$round == $rounds}]
}
legalize_changed $masters
puts $report "nets routed again: [unroute_touched $before]"
flush $report
global_route -end_incremental -allow_congestion
puts $report "clock buffers left without a load and taken out: [destroy_orphans]"
flush $report
place_fill
route_edit [file join $reports_dir clock_eco_drc.rpt] $report
write_db [file join $build_dir clock_eco_$round.odb]
if {$round == $rounds} {
    read_routed_parasitics clock_eco_$round [file join $build_dir clock_eco_${round}_clock.spef]
    puts $report "after $rounds rounds"
    puts $report [arrival_line {*}[register_arrivals]]
    puts $report [tile_line]
    puts $report [port_register_line]
    puts $report [clock_slew_line $tap_slew]
    dict for {name time} [ram_arrivals] { puts $report [format "%-40s clk at %.1f ps at SS" $name $time] }
}
close $report
