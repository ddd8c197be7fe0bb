set step $::env(STEP)
set corner $::env(CORNER)
set handoff [file join $::env(HANDOFF) agu_top]
set logs $::env(HANDOFF_LOGS)
set tolerance $::env(TOLERANCE_PS)
set kit_lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set budgets_sdc [file join $logs views_budgets_$corner.sdc]
set reference_file [file join $logs views_reference_$corner.tcl]

proc require {file} {
    if {![file readable $file]} { error "missing input $file" }
    return $file
}

proc read_text {file} {
    set stream [open [require $file]]
    set text [read $stream]
    close $stream
    return $text
}

proc write_text {file text} {
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
}

# sdc read with every warning taken as an error
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} result]
    set messages [sta::redirect_string_end]
    if {$failed} { error "$sdc: $result" }
    if {[regexp -line {^.*(Warning|Error).*$} $messages line]} { error "$sdc: $line" }
}

# worst slack in ps of the paths that the options select
proc worst_slack {side args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $side path [join $args]" }
    return $worst
}

proc compare {what value reference source} {
    global tolerance
    set difference [expr {$value - $reference}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    puts [format "%-4s  agu_top  %-24s %8.1f ps  %-8s %8.1f ps  difference %6.1f ps" $verdict $what $value $source $reference $difference]
    return [expr {$verdict eq "pass"}]
}

# sign-off's worst slack in ps of a report item, such as output_hold/func/SS
proc signoff_slack {item} {
    set report [file join $::env(SIGNOFF_REPORTS) agu_top report.json]
    set json [read_text $report]
    if {![regexp "\"name\": \"[string map {/ \\/} $item]\",\\s*\"status\": \"\[^\"\]*\",\\s*\"text\": \"(-?\[0-9.eE+-\]+) ns" $json -> figure]} {
        error "$report holds no figure for $item"
    }
    return [expr {$figure * 1e3}]
}

set families {inputs {{setup max -from} {hold min -from}} outputs {{setup max -to} {hold min -to}}}
set status 0

if {$step eq "reference"} {
    file delete $budgets_sdc $reference_file

    # the hand-off read as the netlist check reads it
    suppress_msg 1212
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set folder [expr {$group eq "SEQ" ? [file join $::env(HANDOFF) liberty] : $kit_lib_dir}]
            set found [glob -nocomplain [file join $folder asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]]
            if {[llength $found] != 1} { error "expected one $group $vt $corner library, found [llength $found]" }
            read_liberty [lindex $found 0]
        }
    }
    read_liberty [require [file join $kit_lib_dir fakeram7_128x64.lib]]
    read_liberty [require [file join $kit_lib_dir fakeram7_64x256.lib]]
    read_liberty [require [file join $::env(HANDOFF) agu_tile agu_tile_$corner.lib]]
    read_verilog [require [file join $handoff agu_top.v]]
    link_design agu_top
    read_spef [require [file join $handoff agu_top_$corner.spef]]
    set sdc [require [file join $handoff agu_top_func.sdc]]
    read_constraints $sdc
    report_parasitic_annotation

    # The port delays of the hand-off constraints count from a reference
    # register's clock pin, whose late arrival sta takes for the maximum and
    # its early one for the minimum. The budgets for the view are these
    # delays moved onto the clock edge at the pin of the view.
    set budgets {}
    set inputs {}
    set outputs {}
    foreach line [split [string map {"\\\n" ""} [read_text $sdc]] \n] {
        if {![regexp {^(\S+)} $line -> command]} continue
        if {$command in {create_clock set_clock_uncertainty set_load set_driving_cell}
            || ($command eq "set_timing_derate" && ![string match {*\[get_*} $line])} {
            lappend budgets $line
            continue
        }
        if {$command ni {set_input_delay set_output_delay}} continue
        if {![regexp {^\S+ (-?[0-9.]+) } $line -> delay]
            || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
            || ![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> ports]} {
            error "$sdc: can't read '$line'"
        }
        set late 0.0
        set early 0.0
        if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
            set late [get_property [get_pins $pin] arrival_max_rise]
            set early [get_property [get_pins $pin] arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} { error "no clock arrival at $pin" }
        }
        set sides [lmap side {min max} { if {[string match "* -$side *" $line]} { set side } else continue }]
        if {![llength $sides]} { set sides {min max} }
        foreach side $sides {
            if {$command eq "set_input_delay"} {
                set value [expr {$delay + ($side eq "max" ? $late : $early)}]
                lappend inputs {*}$ports
            } else {
                set value [expr {$delay - ($side eq "max" ? $late : $early)}]
                lappend outputs {*}$ports
            }
            set fall [expr {[string match "* -clock_fall *" $line] ? "-clock_fall " : ""}]
            lappend budgets [format "%s %.4f -clock \[get_clocks {%s}\] %s-add_delay -%s \[get_ports {%s}\]" $command $value $clock $fall $side $ports]
        }
    }
    set inputs [lsort -unique $inputs]
    set outputs [lsort -unique $outputs]
    if {![llength $inputs] || ![llength $outputs]} { error "$sdc: no port delays" }
    write_text $budgets_sdc "[join $budgets \n]\n"

    # port paths on the netlist, the outputs against sign-off's own figures
    set reference {}
    foreach {family ports} [list inputs $inputs outputs $outputs] {
        foreach entry [dict get $families $family] {
            lassign $entry check side direction
            dict set reference $family $check [worst_slack $side $direction [get_ports $ports]]
        }
    }
    puts "port paths on the netlist at $corner (ps): $reference"
    foreach check {setup hold} {
        set value [dict get $reference outputs $check]
        if {![compare "netlist $corner outputs $check" $value [signoff_slack output_$check/func/$corner] sign-off]} { set status 1 }
    }
    write_text $reference_file [list set reference $reference]\n[list set inputs $inputs]\n[list set outputs $outputs]\n
    exit $status
}

if {$step ne "view"} { error "STEP is reference or view, not $step" }
source [require $reference_file]

# the view, driven and loaded as the budgets assume, in a wrapper of its own
read_liberty [require [lindex [glob -nocomplain [file join $kit_lib_dir asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib*]] 0]]
set view [require [file join $handoff agu_top_$corner.lib]]
read_liberty -min $view
read_liberty -max [require [file join $handoff agu_top_${corner}_late.lib]]
set cell [sta::find_liberty_cell agu_top]
if {$cell eq "NULL"} { error "$view holds no cell agu_top" }
set declarations {}
set connections {}
set names {}
set port_iterator [$cell liberty_port_iterator]
while {[$port_iterator has_next]} {
    set port [$port_iterator next]
    set name [$port name]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} { error "$view: port $name is $direction" }
    set range ""
    if {[$port is_bus]} {
        set bits {}
        set member_iterator [$port member_iterator]
        while {[$member_iterator has_next]} {
            regexp {\[([0-9]+)\]$} [[$member_iterator next] name] -> bit
            lappend bits $bit
        }
        $member_iterator finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
$port_iterator finish
set wrapper [file join $logs views_wrapper_$corner.v]
write_text $wrapper "module agu_top_views ([join $names {, }]);\n[join $declarations \n]\n  agu_top u_top ([join $connections {, }]);\nendmodule\n"
read_verilog $wrapper
link_design agu_top_views
read_constraints [require $budgets_sdc]

# Under an ideal clock sta moves a macro's checks by its clock tree paths,
# though the view's arcs already hold the insertion delay, so the clocks are
# propagated. The view carries the top's own derate, so it takes none of the
# chip's.
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */agu_top]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */agu_top]

foreach {family ports} [list inputs $inputs outputs $outputs] {
    foreach entry [dict get $families $family] {
        lassign $entry check side direction
        set value [worst_slack $side $direction [get_ports $ports]]
        if {$family eq "inputs"} {
            set passed [compare "view $corner inputs $check" $value [dict get $reference inputs $check] netlist]
        } else {
            set passed [compare "view $corner outputs $check" $value [signoff_slack output_$check/func/$corner] sign-off]
        }
        if {!$passed} {
            set status 1
            report_checks -path_delay $side $direction [get_ports $ports] -format full_clock_expanded -digits 2
        }
    }
}
exit $status
