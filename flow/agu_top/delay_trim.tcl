source flow/common/flow.tcl
source flow/agu_top/eco_common.tcl

# delay cells made smaller on the routed and extracted database
# The ECO's own pass on HB4xp67 runs before its hold repair, which then adds
# HB4xp67 again: in R24 it made 3,691 cells smaller (132.8 um2), the repair
# and touch-up added about 1,300, and the top ended at 52.02% utilization.
# Here each HB4xp67 whose loads lie within 10 um takes the smallest of
# HB1xp67, HB2xp67 and HB3xp67 that leaves 2 ps over the hold margin at its
# output on the extracted wires, for the small change that routing the
# smaller cell's pins again brings. The swap stage after this one closes any
# endpoint left under the margin.
read_libraries {slow fast}
foreach {corner tile_lib} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_128x64.lib]
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_64x256.lib]
    read_liberty -corner $corner $tile_lib
}
read_stage route_fix
set_wire_parasitics
read_routed_parasitics route_fix [file join $build_dir delay_trim.spef]
set ::clock_tree_built 1
read_flow_constraints
source flow/agu_top/tile_margin.tcl
tile_clock_margins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_floor 7.0

proc slacks {} {
    set_case_analysis 0 [get_ports scan_en]
    set line [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
    unset_case_analysis [get_ports scan_en]
    return "$line, hold with shift paths [format %.1f [worst_slack -min]] ps"
}

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc load_reach {inst} {
    global dbu
    lassign [$inst getLocation] x y
    set reach 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    expr {double($reach) / $dbu}
}

set report [open [file join $reports_dir delay_trim.txt] w]
puts $report "extracted: [slacks]"
set before [net_pins]
set masters [inst_masters]
remove_fillers
global_route -start_incremental

set shrunk 0
set saved 0.0
foreach cell [get_cells -filter "ref_name == HB4xp67_ASAP7_75t_R"] {
    set name [get_full_name $cell]
    set pin [get_pins $name/Y]
    if {[get_property $pin slack_min] < $hold_floor + 5.0} continue
    set inst [$block findInst $name]
    if {[load_reach $inst] > 10.0} continue
    set area [master_area [$inst getMaster]]
    set kept 0
    foreach master {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        if {[get_property $pin slack_min] >= $hold_floor} { set kept 1; break }
    }
    if {!$kept} {
        replace_cell $cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
        continue
    }
    incr shrunk
    set saved [expr {$saved + $area - [master_area [$inst getMaster]]}]
}
puts $report [format "HB4xp67 made smaller: %d, %.1f um2 saved" $shrunk $saved]
puts $report "estimated: [slacks]"
flush $report

legalize_changed $masters
puts $report "nets routed again: [unroute_touched $before]"
flush $report
global_route -end_incremental -allow_congestion
place_fill
route_edit [file join $reports_dir delay_trim_drc.rpt] $report
close $report
write_stage
