source flow/common/flow.tcl

set report_stage $::env(REPORT_STAGE)
read_libraries {slow fast}
read_stage $report_stage
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]
set_wire_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $reports_dir $report_stage.rpt] w]
proc line {text} {
    global report
    puts $report $text
    puts $text
}

# slack at the slow corner, hold at both
line "stage $report_stage, functional mode, placement parasitics, ideal clocks"
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
line [format "setup wns %.1f ps, tns %.1f ps (SS)" [expr {min($setup, 0)}] $total]
line [format "setup worst slack %.1f ps (SS)" $setup]
foreach corner {slow fast} {
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    line [format "hold worst slack %.1f ps (%s)" $hold [dict get $corners $corner]]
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

# cells, area and flavours
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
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
