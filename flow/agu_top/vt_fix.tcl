source flow/common/flow.tcl
source flow/agu_top/eco_common.tcl

# last setup and hold misses, closed by threshold-voltage swaps on the routed
# database
# The ECO's second round repairs setup on estimated wires for its new nets,
# and its extraction then read four queue write-entry registers short, by up
# to -14.8 ps, after an estimate of +5.0 ps; the route fix that follows routed
# 549 nets again, and skid entries then missed hold at FF by up to 6.2 ps
# (run record R16). A cell of the same size in another threshold flavour has
# the same outline and pins, so a swap needs no placement or routing.
#
# Hold first: each endpoint below the hold margin, with the shift paths, is
# taken in turn, and the cells on its worst hold path go to RVT, the kit's
# slowest flavour (SLVT and LVT are faster), the slowest arc first, until it
# meets the margin.
# Then setup, with scan_en held at 0: each endpoint below the setup margin
# has the cells on its worst path go to SLVT, the slowest arc first. A swap is
# undone when the worst slack of the other kind through the cell falls below
# the lower of its value before the swap and that kind's margin, or when the
# slew on its nets breaks the rule below. An endpoint
# is left as it stands when no cell on its path is left to swap, and the
# report lists it. The stage stops with an error when the design's worst
# setup or hold slack ends below both its value before the stage and its
# margin.
read_libraries {slow fast}
foreach {corner tile_lib} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_128x64.lib]
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_64x256.lib]
    read_liberty -corner $corner $tile_lib
}
read_stage delay_trim
set_wire_parasitics
read_routed_parasitics delay_trim [file join $build_dir vt_fix.spef]
set ::clock_tree_built 1
read_flow_constraints
source flow/agu_top/tile_margin.tcl
tile_clock_margins

set margin(max) 5.0
set margin(min) 5.0
# signal slew: a slower flavour drives its net more weakly. A swap may not
# take the slew on the nets that the cell drives over 288 ps at any corner,
# 10% under the 320 ps limit as the ECO keeps it, or over their slew before
# the swap where that was higher. Without this rule the first build of the
# stage ended with 72 pins over 320 ps at SS, up to 337.7 ps, behind
# inverters and registers taken to RVT (run record R16).
set slew_margin 288.0
set block [ord::get_db_block]

# setup is judged with scan_en held at 0, as the functional mode has it;
# hold with the shift paths as well
proc with_mode {kind script} {
    if {$kind eq "max"} { set_case_analysis 0 [get_ports scan_en] }
    set result [uplevel 1 $script]
    if {$kind eq "max"} { unset_case_analysis [get_ports scan_en] }
    return $result
}
proc design_slack {kind} { with_mode $kind { worst_slack -$kind } }

proc failing_endpoints {kind margin} {
    with_mode $kind {
        set result {}
        foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
            lappend result [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        set result
    }
}

# the worst path of a kind to an endpoint: its slack, and its cells, each
# with its largest arc delay on the path
proc path_cells {kind endpoint} {
    with_mode $kind {
        set path [lindex [find_timing_paths -path_delay $kind -to [get_pins $endpoint]] 0]
        set cells {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set name [get_full_name $pin]
            set cut [string last / $name]
            if {$cut < 0} { set previous ""; continue }
            set inst [string range $name 0 [expr {$cut - 1}]]
            if {$previous ne "" && [lindex $previous 0] eq $inst && [get_property $pin direction] eq "output"} {
                set delay [expr {$arrival - [lindex $previous 1]}]
                if {![dict exists $cells $inst] || [dict get $cells $inst] < $delay} { dict set cells $inst $delay }
            }
            set previous [list $inst $arrival]
        }
        # the launching register's clock to output, which the points above
        # can leave out; counted as one arc of 30 ps for the order
        set start [get_full_name [get_property $path startpoint]]
        set cut [string last / $start]
        if {$cut > 0} {
            set inst [string range $start 0 [expr {$cut - 1}]]
            if {![dict exists $cells $inst]} { dict set cells $inst 30.0 }
        }
        list [get_property $path slack] $cells
    }
}

# the worst slack of a kind through a cell's outputs, in ps; setup here
# counts the shift paths too, which only makes the guard stricter
proc cell_slack {kind inst} {
    set worst 1e6
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# data swaps leave the clock tree as the clock stage balanced it
proc is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# the worst slew on the nets that a cell drives, in ps, at any corner
proc cell_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            set slew [get_property $other slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# the flavour that a swap of a kind goes to: SLVT for setup, one step slower
# for hold
proc twin {kind master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} { return "" }
    # the kit's flavours from fast to slow: SLVT (SL), LVT (L), RVT (R)
    if {$kind eq "max"} {
        if {$vt eq "SL"} { return "" }
        set to SL
    } else {
        if {$vt eq "R"} { return "" }
        set to R
    }
    if {![llength [get_lib_cells -quiet */${stem}$to]]} { return "" }
    return ${stem}$to
}

set report [open [file join $reports_dir vt_fix.txt] w]
set start(max) [design_slack max]
set start(min) [design_slack min]
puts $report [format "extracted: setup %.1f ps, hold %.1f ps; margins %.1f and %.1f ps" \
    $start(max) $start(min) $margin(max) $margin(min)]
set swaps 0
set undone 0
foreach kind {min max} {
    set other [dict get {min max max min} $kind]
    set name [dict get {min hold max setup} $kind]
    set tried {}
    set left {}
    set endpoints [failing_endpoints $kind $margin($kind)]
    puts $report "$name: [llength $endpoints] endpoints below the margin"
    foreach item $endpoints {
        lassign $item endpoint start_slack
        while {1} {
            lassign [path_cells $kind $endpoint] slack cells
            if {$slack >= $margin($kind)} break
            set candidates {}
            dict for {inst delay} $cells {
                if {[dict exists $tried $inst]} continue
                set object [sta::sta_to_db_inst [get_cells $inst]]
                if {$object eq "NULL" || [is_clock_cell $object]} continue
                set master [[$object getMaster] getName]
                set to [twin $kind $master]
                if {$to ne ""} { lappend candidates [list $inst $delay $master $to] }
            }
            if {![llength $candidates]} {
                lappend left $endpoint
                break
            }
            lassign [lindex [lsort -real -decreasing -index 1 $candidates] 0] inst delay master to
            dict set tried $inst 1
            set before [cell_slack $other $inst]
            set slew_before [cell_slew $inst]
            replace_cell $inst [lindex [get_lib_cells */$to] 0]
            set after [cell_slack $other $inst]
            set slew_after [cell_slew $inst]
            if {$after < min($before, $margin($other)) || $slew_after > max($slew_before, $slew_margin)} {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
                incr undone
                puts $report [format "  %s: %s to %s undone, %s through the cell %.1f ps, slew on its nets %.1f ps" \
                    $inst $master $to [dict get {min hold max setup} $other] $after $slew_after]
            } else {
                incr swaps
                puts $report [format "  %s: %s to %s (%.1f ps on the path), %s through the cell %.1f ps, was %.1f ps" \
                    $inst $master $to $delay [dict get {min hold max setup} $other] $after $before]
            }
        }
        lassign [path_cells $kind $endpoint] slack
        puts $report [format "%s %s: %.1f ps, now %.1f ps" $name $endpoint $start_slack $slack]
        flush $report
    }
    puts $report "$name: endpoints left below the margin: [llength $left] [join $left { }]"
}
puts $report [format "cells swapped: %d, swaps undone: %d" $swaps $undone]

# setup paths with no data cell left to swap: a clock buffer on the launching
# register's own branch goes to SLVT, or one on the capturing register's own
# branch to RVT, the slowest arc first
# In R17, two skid counters missed setup by 8 ps behind SLVT cells only,
# launched by a collect register whose gate's branch passes a BUFx4 of 107 ps
# at SS. A swap is undone unless the endpoint gains, or when the design's
# worst hold slack (with the shift paths) or setup slack falls below the lower
# of its value before and the margin, or the slew at the buffer's loads rises
# over 55 ps at SS where it was lower (the clock stage's limit, about 48 ps at
# TT against the 60 ps of sign-off).
set clock_slew_margin 55.0
proc clock_chain {pin_name} {
    global block
    set cut [string last / $pin_name]
    set inst [sta::sta_to_db_inst [get_cells [string range $pin_name 0 [expr {$cut - 1}]]]]
    set chain {}
    if {$inst eq "NULL"} { return $chain }
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        lappend chain $driver
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
    }
    return $chain
}

proc arc_delay {inst} {
    set name [$inst getName]
    set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    set output [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]
    expr {[get_property [get_pins $name/$output] arrival_max_rise] - [get_property [get_pins $name/$input] arrival_max_rise]}
}

# slack and startpoint of the worst setup path to an endpoint; a path object
# does not outlive the mode's case analysis
proc setup_path {endpoint} {
    with_mode max {
        set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
        list [get_property $path slack] [get_full_name [get_property $path startpoint]]
    }
}

set clock_swaps 0
foreach endpoint [lmap item [failing_endpoints max $margin(max)] { lindex $item 0 }] {
    set launch [clock_chain [lindex [setup_path $endpoint] 1]]
    set capture [clock_chain $endpoint]
    set candidates {}
    foreach {side chain other kind} [list launch $launch $capture max capture $capture $launch min] {
        foreach inst $chain {
            set master [[$inst getMaster] getName]
            if {$inst in $other || ![string match BUF* $master]} continue
            set to [twin $kind $master]
            if {$to ne ""} { lappend candidates [list $inst [arc_delay $inst] $master $to $side] }
        }
    }
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set slack [lindex [setup_path $endpoint] 0]
        if {$slack >= $margin(max)} break
        lassign $candidate inst delay master to side
        set hold_before [design_slack min]
        set setup_before [design_slack max]
        set name [$inst getName]
        set slew_before [cell_slew $name]
        replace_cell $name [lindex [get_lib_cells */$to] 0]
        set hold_after [design_slack min]
        set setup_after [lindex [setup_path $endpoint] 0]
        if {$hold_after < min($hold_before, $margin(min)) || $setup_after <= $slack ||
            [design_slack max] < min($setup_before, $margin(max)) || [cell_slew $name] > max($slew_before, $clock_slew_margin)} {
            replace_cell $name [lindex [get_lib_cells */$master] 0]
            puts $report [format "  %s (%s clock, %.1f ps): %s to %s undone, setup %.1f ps, design hold %.1f ps" \
                $name $side $delay $master $to $setup_after $hold_after]
        } else {
            incr clock_swaps
            puts $report [format "  %s (%s clock, %.1f ps): %s to %s, setup %.1f to %.1f ps, design hold %.1f ps" \
                $name $side $delay $master $to $slack $setup_after $hold_after]
        }
    }
    puts $report [format "setup %s by clock buffers: now %.1f ps" $endpoint [lindex [setup_path $endpoint] 0]]
    flush $report
}
puts $report "clock buffers swapped: $clock_swaps"
set end(max) [design_slack max]
set end(min) [design_slack min]
puts $report [format "after: setup %.1f ps, hold %.1f ps" $end(max) $end(min)]
close $report
# a swap moves the delay of its driver's other loads a little too, which the
# guard through the cell does not see: the design's worst slacks may not end
# below where they started or below the margins
foreach kind {max min} {
    if {$end($kind) < min($start($kind), $margin($kind))} {
        error [format "%s slack ended at %.1f ps, from %.1f ps" [dict get {min hold max setup} $kind] $end($kind) $start($kind)]
    }
}
write_stage
