source flow/common/flow.tcl
source flow/agu_top/eco_common.tcl

# routing markers left by the ECO stage, routed again
# The ECO's detailed routing can stop at its last round with markers left
# between a few nets (196 in run record R11: shorts and end-of-line spacing
# at new cells). The wiring of every signal and clock net that a marker names
# is taken up and routed again on its guides. From the second attempt on, the
# signal nets of every cell within 1.5 um of a marker, and 3 um in the third,
# are taken up with them: in R17 the second and third attempts rerouted the
# same 75 nets into the same 92 markers, in the bus channel under the macros.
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

# marker boxes in microns
proc marker_boxes {drc_report} {
    set boxes {}
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $file
    return $boxes
}

# signal nets with a pin on a cell within reach of a marker; the clock
# tree, and the tiles' and SRAMs' own pins, are left alone
proc neighbour_nets {drc_report reach} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($reach * $dbu)}]
    set boxes [lmap box [marker_boxes $drc_report] {
        lassign $box x1 y1 x2 y2
        list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
            [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]
    }]
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set other [$inst getBBox]
        set left [$other xMin]
        set bottom [$other yMin]
        set right [$other xMax]
        set top [$other yMax]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$right < $x1 || $left > $x2 || $top < $y1 || $bottom > $y2} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
            }
            break
        }
    }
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
    set names [marker_nets $drc_report]
    if {$attempt > 1} {
        set names [lsort -unique [concat $names [neighbour_nets $drc_report [expr {1.5 * ($attempt - 1)}]]]]
    }
    foreach name $names {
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
