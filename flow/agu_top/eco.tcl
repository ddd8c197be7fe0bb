source flow/common/flow.tcl
source flow/agu_top/eco_common.tcl

read_libraries {slow fast}
foreach {corner tile_lib} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_128x64.lib]
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_64x256.lib]
    read_liberty -corner $corner $tile_lib
}
read_stage clock_eco
set_wire_parasitics
forbid_cells
unset_dont_use [get_lib_cells */SDFH*]

set block [ord::get_db_block]

# slack on the routed database's extracted parasitics
# A placement estimate ahead of the SPEF leaves the repair with mixed
# parasitics, and repair_design then stops (EST-0104). New nets have none until
# they are routed.
read_routed_parasitics clock_eco [file join $build_dir eco_route.spef]
set ::clock_tree_built 1
read_flow_constraints

# 30 ps more hold margin at the tiles' inputs
# Flat timing of both levels read hold into the tiles up to 25 ps worse than
# the tiles' fast views give the top (run record R09).
set_clock_uncertainty -hold 40 [get_pins u_tile*/clk]
proc slacks {} {
    set_case_analysis 0 [get_ports scan_en]
    set line [format "setup %.1f ps (tns %.1f ps), hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    unset_case_analysis [get_ports scan_en]
    return "$line, hold with shift paths [format %.1f [worst_slack -min]] ps"
}

# remove_buffers left those chains in place, so the loads move to the input
# net by hand.
proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] || [llength [$input getBTerms]]} { return 0 }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $loads { $iterm connect $input }
    return 1
}

# hold buffers that the routed clock no longer needs
# Hold repair after global route ran while some clock nets at the centre took
# long detours. Routed again they arrive earlier, and chains of HB4xp67
# buffers, about 120 ps each at SS, stood on failing setup paths with over
# 100 ps of hold slack (run record R10). Such a buffer is taken out where the
# hold slack at both of its pins exceeds 55 ps in either mode, the worst
# setup path first.
proc bypass_hold_buffers {report} {
    global block
    set hold_keep 55.0
    set_case_analysis 0 [get_ports scan_en]
    set candidates {}
    foreach cell [get_cells -filter "ref_name =~ HB*"] {
        set setup [get_property [get_pins [get_full_name $cell]/Y] slack_max]
        if {$setup < 0} { lappend candidates [list [get_full_name $cell] $setup] }
    }
    unset_case_analysis [get_ports scan_en]
    set bypassed 0
    foreach candidate [lsort -real -index 1 $candidates] {
        set name [lindex $candidate 0]
        if {[get_property [get_pins $name/Y] slack_min] <= $hold_keep || [get_property [get_pins $name/A] slack_min] <= $hold_keep} continue
        incr bypassed [bypass_buffer [$block findInst $name]]
    }
    puts $report "hold buffers taken out: $bypassed of [llength $candidates] on failing setup paths"
    puts $report "after that: [slacks]"
    flush $report
}

proc repair {} {
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 5 -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    if {[catch {repair_timing -hold -hold_margin 5} message]} {
        puts "hold repair stopped: $message"
    }
    forbid_cells
    unset_dont_use [get_lib_cells */SDFH*]
}

# repair on the extracted parasitics, in two rounds
# New nets have no parasitics until they are routed, so one round's repair
# left setup 98 ps short of what it estimated and new hold buffers over the
# slew limit; the second round repairs on the first one's extracted wires.
# Fill comes out so that the repair and the legaliser can use the rows, and
# goes back after them.
set rounds 2
set report [open [file join $reports_dir eco.txt] w]
puts $report "extracted after routing: [slacks]"
for {set round 1} {$round <= $rounds} {incr round} {
    puts $report "round $round"
    set before [net_pins]
    set masters [inst_masters]
    if {$round == 1} { bypass_hold_buffers $report }
    remove_fillers
    global_route -start_incremental
    repair
    legalize_changed $masters
    puts $report "nets routed again: [unroute_touched $before]"
    flush $report
    global_route -end_incremental -allow_congestion
    place_fill
    route_edit [file join $reports_dir eco_drc.rpt] $report
    puts $report "after the repair, estimated on new nets: [slacks]"
    if {$round < $rounds} {
        write_db [file join $build_dir eco_$round.odb]
        read_routed_parasitics eco_$round [file join $build_dir eco_$round.spef]
        puts $report "extracted: [slacks]"
    }
    flush $report
}
close $report
write_stage
