source flow/common/flow.tcl

set report_stage $::env(REPORT_STAGE)
set tree [expr {$report_stage ni {stitch place}}]
set routed [expr {$report_stage in {route 6_final}}]
read_libraries {slow fast typical}
read_stage $report_stage

# extracted parasitics once routed, estimated before
set_wire_parasitics
if {$routed} {
    read_extracted_parasitics [file join $reports_dir $report_stage.spef]
} else {
    if {$tree} { set_wire_rc -clock -layer M5 }
    estimate_parasitics -placement
}

# propagated clocks once the tree exists
set ::clock_tree_built $tree
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $reports_dir $report_stage.rpt] w]
proc line {text} {
    global report
    puts $report $text
    puts $text
}

# setup and hold at every corner
line "stage $report_stage, functional mode, [expr {$routed ? "extracted" : "placement"}] parasitics, [expr {$tree ? "propagated" : "ideal"}] clocks"
foreach corner {slow fast typical} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    line [format "%s: setup worst slack %.1f ps, hold worst slack %.1f ps" [dict get $corners $corner] $setup $hold]
}
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
line [format "setup wns %.1f ps, tns %.1f ps (SS)" [expr {min($setup, 0)}] $total]

# insertion delay, skew and slew at the register clock pins
if {$tree} {
    set latencies [dict get [::clock_arrival::latencies] clk]
    foreach corner {slow fast typical} {
        set times {}
        dict for {pin by_corner} $latencies { lappend times [expr {1e12 * [dict get $by_corner $corner]}] }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        set slew 0.0
        foreach pin [all_registers -clock_pins] {
            tee -quiet -variable text [list report_slews -scenes $corner -digits 2 $pin]
            foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
                if {[string is double $value] && $value > $slew} { set slew $value }
            }
        }
        line [format "%s: insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps, clock pin slew %.1f ps, %d clock pins" \
            [dict get $corners $corner] $mean $early $late [expr {$late - $early}] $slew [llength $times]]
    }
}

# worst register-to-register slack by pipeline stage of the endpoint
set worst {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */D $name]} continue
    if {[regexp {(?:^|\.)(s[0-9])_} $name -> group]} {
    } elseif {[regexp {(?:^|\.)out_} $name]} {
        set group s4
    } else {
        set group control
    }
    set slack [get_property $pin slack_max]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $name]
    }
}
foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] slack name
    line [format "  %-8s worst %8.1f ps at %s" $group $slack $name]
}
set output_slack [tcl::mathfunc::min {*}[lmap pin [get_ports out_*] { get_property $pin slack_max }]]
line [format "  %-8s worst %8.1f ps" outputs $output_slack]
set internal [lmap group {s2 s3 s4} { lindex [dict get $worst $group] 0 }]
line [format "  internal stages within %.1f ps" [expr {[tcl::mathfunc::max {*}$internal] - [tcl::mathfunc::min {*}$internal]}]]

# cells, area and flavours
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
line [format "cells %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%, slvt %.1f%% of cells" \
    $cells $area $core_area [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]

close $report

# worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > [file join $reports_dir ${report_stage}_setup.txt]
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > [file join $reports_dir ${report_stage}_hold.txt]
