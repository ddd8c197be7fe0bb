source flow/common/flow.tcl
source flow/agu_top/eco_common.tcl

# routing markers left by the ECO stage, routed again
# The ECO's detailed routing can stop at its last round with markers left
# between a few nets (196 in run record R11: shorts and end-of-line spacing
# at new cells). The wiring of every signal and clock net that a marker names
# is taken up and routed again on its guides, up to three times.
read_stage eco
set block [ord::get_db_block]

proc marker_nets {drc_report} {
    set nets {}
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set nets $name 1 }
    }
    close $file
    return [dict keys $nets]
}

proc marker_count {drc_report} {
    set file [open $drc_report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

set report [open [file join $reports_dir route_fix.txt] w]
set drc_report [file join $reports_dir eco_drc.rpt]
if {![file exists $drc_report]} { error "no marker report $drc_report" }
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set count [marker_count $drc_report]
    puts $report "markers before attempt $attempt: $count"
    flush $report
    if {$count == 0} break
    set taken 0
    foreach name [marker_nets $drc_report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "marker names no net $name" }
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr taken
    }
    puts $report "attempt $attempt: $taken nets taken up"
    flush $report
    set drc_report [file join $reports_dir route_fix_drc.rpt]
    route_edit $drc_report $report
}
set count [marker_count $drc_report]
puts $report "markers left: $count"
close $report
write_stage
