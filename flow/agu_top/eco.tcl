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

source flow/agu_top/tile_margin.tcl
tile_clock_margins
proc slacks {} {
    set_case_analysis 0 [get_ports scan_en]
    set line [format "setup %.1f ps (tns %.1f ps), hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    unset_case_analysis [get_ports scan_en]
    return "$line, hold with shift paths [format %.1f [worst_slack -min]] ps"
}

# hold buffers that the routed clock no longer needs
# Hold repair after global route ran while some clock nets at the centre took
# long detours, and the clock stage moved whole branches after it. Routed
# again, chains of HB4xp67, about 70 to 120 ps each at SS, stood on failing
# setup paths with over 100 ps of hold slack (run record R10). Each hold
# buffer with more than 40 ps of hold slack at its output, the largest first,
# is taken out; where a pin that it fed then has less hold slack than the
# ECO's margin, it goes back, in its place and orientation. A buffer whose
# driver lies more than 20 um from its loads stays: taken out, it left an
# HB4xp67 driving 34 fF of new wire with 807 ps of slew (a first trial). New
# connections have no extracted wire, which reads hold on the short side.
proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $loads { $iterm connect $input }
    return $loads
}

proc restore_buffer {name master orient location input output_name loads} {
    global block
    foreach iterm $loads { $iterm disconnect }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach iterm $loads { $iterm connect $output }
}

# the longest distance, in um, from the buffer's driver to its loads: the
# wire that the driver would have to drive once the buffer is out
proc reach_after_removal {inst} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 1e9 }
    lassign [$driver getLocation] x y
    set reach 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    expr {double($reach) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc trim_hold_buffers {report} {
    global block hold_margin
    set slack_above 40.0
    set reach_kept 20.0
    set candidates {}
    foreach cell [get_cells -filter "ref_name =~ HB*"] {
        set slack [get_property [get_pins [get_full_name $cell]/Y] slack_min]
        if {$slack > $slack_above} { lappend candidates [list [get_full_name $cell] $slack] }
    }
    set removed 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $candidate 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]] || [llength [$input getBTerms]] ||
            [get_property [get_pins $name/Y] slack_min] <= $slack_above ||
            [reach_after_removal $inst] > $reach_kept} {
            incr kept
            continue
        }
        set master [$inst getMaster]
        set orient [$inst getOrient]
        set location [$inst getLocation]
        set output_name [$output getName]
        set loads [remove_buffer $inst]
        set worst 1e9
        foreach iterm $loads {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {min($worst, [get_property $pin slack_min])}]
        }
        if {$worst < $hold_margin} {
            restore_buffer $name $master $orient $location $input $output_name $loads
            incr kept
        } else {
            incr removed
        }
    }
    puts $report "hold buffers with over $slack_above ps of hold slack: [llength $candidates]; taken out $removed, kept $kept"
    puts $report "after that: [slacks]"
    flush $report
}

# smaller delay cells where the kept ones have room
# Hold repair places HB4xp67 only, and in R23 8,899 of them (908 um2) put the
# top 42 um2 over its utilization limit. Each HB4xp67 whose loads lie within
# 10 um takes the smallest of HB1xp67, HB2xp67 and HB3xp67 that leaves the
# ECO's hold margin at its output.
proc shrink_hold_buffers {report} {
    global block hold_margin
    set shrunk 0
    set saved 0.0
    foreach cell [get_cells -filter "ref_name == HB4xp67_ASAP7_75t_R"] {
        set name [get_full_name $cell]
        set pin [get_pins $name/Y]
        if {[get_property $pin slack_min] < $hold_margin + 5.0} continue
        set inst [$block findInst $name]
        if {[reach_from $inst] > 10.0} continue
        set original [[$inst getMaster] getName]
        set area [master_area [$inst getMaster]]
        set kept 0
        foreach master {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            if {[get_property $pin slack_min] >= $hold_margin} { set kept 1; break }
        }
        if {!$kept} {
            replace_cell $cell [lindex [get_lib_cells */$original] 0]
            continue
        }
        incr shrunk
        set saved [expr {$saved + $area - [master_area [$inst getMaster]]}]
    }
    puts $report [format "HB4xp67 made smaller: %d, %.1f um2 saved" $shrunk $saved]
    puts $report "after that: [slacks]"
    flush $report
}

proc reach_from {inst} {
    lassign [$inst getLocation] x y
    set reach 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    expr {double($reach) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# endpoints that the hold repair leaves short
# repair_timing -hold gave up (RSZ-0064) on an input path whose setup could
# not take an HB4xp67, about 70 ps at SS: dw_data[47] to its write register
# stayed 2.4 ps short, and sign-off read -2.0 ps at FF. Flat timing of both
# levels read hold from the tiles' outputs 8 ps worse than the top on the
# tiles' views did (-2.8 ps at FF, run record R11). Each endpoint under its
# margin gets the smallest delay cell ahead of its pin whose delay at FF
# covers the shortfall, where the pin's setup slack takes twice the cell's
# delay at SS and 5 ps more. Delays are the cells' intrinsic ones (ps, FF and
# SS) from the RVT libraries.
set touch_cells {
    HB1xp67_ASAP7_75t_R 13.0 24.0
    HB2xp67_ASAP7_75t_R 20.0 38.0
    HB3xp67_ASAP7_75t_R 27.0 52.0
    HB4xp67_ASAP7_75t_R 35.0 69.0
}
set hold_margin 5.0
set tile_output_margin 13.0
set touched 0

# port paths judged as sign-off judges them, one corner at a time
# The port budgets count from the register whose clock arrival lies nearest
# the registers' mean. With both corners loaded, that register is the one
# nearest at both, and sign-off, with one corner loaded, takes another. On
# R12 the two lay 0.2 ps apart at FF, and sign-off read op_desc[6] 1.3 ps
# worse than this stage did on the same parasitics. Each corner's own
# reference is found the same way, and the input and output paths get the
# difference as extra margin.
proc port_margins {} {
    lassign [::clock_arrival::measure clk] name pins means
    set chosen [lindex [array get ::clock_arrival::chosen clk,*] 1]
    set input_extra 0.0
    set output_extra 0.0
    dict for {corner mean} $means {
        set best ""
        dict for {pin corners} $pins {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising clk $corner]} continue
            set off [expr {abs([dict get $rising clk $corner] - $mean)}]
            if {$best eq "" || $off < $best_off || ($off == $best_off && [get_full_name $pin] < [get_full_name $best])} {
                set best $pin
                set best_off $off
            }
        }
        set own [dict get [::clock_arrival::at_vertex [lindex [$best vertices] 0] rise 1] clk $corner]
        set shared [dict get [::clock_arrival::at_vertex [lindex [$chosen vertices] 0] rise 1] clk $corner]
        set difference [expr {1e12 * ($shared - $own)}]
        set input_extra [expr {max($input_extra, $difference)}]
        set output_extra [expr {max($output_extra, -$difference)}]
        puts [format "port reference at %s: %s alone, %s with every corner, %.1f ps apart" \
            $corner [get_full_name $best] [get_full_name $chosen] $difference]
    }
    list $input_extra $output_extra
}

proc hold_touch_up {report} {
    global block touch_cells hold_margin tile_output_margin touched
    set db [ord::get_db]
    lassign [port_margins] input_extra output_extra
    puts $report [format "port paths: %.1f ps more margin on inputs, %.1f ps on outputs" $input_extra $output_extra]
    # endpoints under their margin, those reached from the tiles and the
    # ports first; the need counts the pin's worst hold slack over all its
    # paths. A timing query while the path ends are held invalidates them, so
    # the pins are taken first.
    set candidates {}
    foreach {from to margin} [list [get_cells u_tile*] {} $tile_output_margin \
                                  [get_ports -filter "direction == input" {op_* dw_* rq_*}] {} [expr {$hold_margin + $input_extra}] \
                                  {} [get_ports -filter "direction == output" {op_* dw_* rq_*}] [expr {$hold_margin + $output_extra}] \
                                  {} {} $hold_margin] {
        set arguments [list -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
        if {$from ne ""} { lappend arguments -from $from }
        if {$to ne ""} { lappend arguments -to $to }
        set pins [lmap path_end [find_timing_paths {*}$arguments] { $path_end pin }]
        foreach pin $pins { lappend candidates [list $pin $margin] }
    }
    set short {}
    foreach candidate $candidates {
        lassign $candidate pin margin
        set name [get_full_name $pin]
        if {[dict exists $short $name]} continue
        set slack [get_property $pin slack_min]
        if {$slack >= $margin} continue
        dict set short $name [list $pin [expr {$margin - $slack}]]
    }
    set_case_analysis 0 [get_ports scan_en]
    set setups {}
    dict for {name entry} $short { dict set setups $name [get_property [lindex $entry 0] slack_max] }
    unset_case_analysis [get_ports scan_en]
    set added 0
    set left 0
    dict for {name entry} $short {
        lassign $entry pin needed
        set iterm [sta::sta_to_db_pin $pin]
        set setup [dict get $setups $name]
        set chosen ""
        foreach {cell fast slow} $touch_cells {
            if {$fast >= $needed && $setup > 2 * $slow + 5} { set chosen $cell; break }
        }
        if {$iterm eq "NULL" || $chosen eq ""} {
            puts $report [format "  %s short by %.1f ps, setup slack %.1f ps: left" $name $needed $setup]
            incr left
            continue
        }
        while {[$block findInst hold_touch_$touched] ne "NULL" || [$block findNet hold_touch_${touched}_net] ne "NULL"} { incr touched }
        set cell_name hold_touch_$touched
        set buffer [odb::dbInst_create $block [$db findMaster $chosen] $cell_name]
        set box [$iterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        set net [$iterm getNet]
        set output [odb::dbNet_create $block ${cell_name}_net]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        incr added
    }
    puts $report "hold touch-up: $added delay cells added, $left endpoints left short"
    flush $report
}

# nets whose loads see more slew than the repair allows
# repair_design left two nets over the limit in every round of R13: an input
# port's net (dw_data[40], 38 fF of wire from the port below the tile row to a
# hold buffer above it, 337.8 ps at SS) and a placement buffer's net 128 um
# long (place9011 to place9010, 377.1 ps), against 320. Each net with a load
# over the limit less the repair's 10 % gets a buffer: beside the port for a
# port's net, else halfway from its driver to the farthest such load, driving
# the loads that lie nearer to it than to the driver.
set split_master BUFx6f_ASAP7_75t_L
set split_count 0
proc slew_limit {} {
    set file [open constraints/agu_top_ports.sdc]
    set text [read $file]
    close $file
    if {![regexp -line {^set_max_transition (\S+) \[current_design\]} $text -> limit]} {
        error "constraints/agu_top_ports.sdc: no slew limit"
    }
    return $limit
}

# signal nets with a load over $limit ps, each with its loads over it
proc slow_nets {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew > $limit} { dict lappend found [$net getName] [list $iterm $slew] }
        }
    }
    return $found
}

proc split_slow_nets {report} {
    global block split_master split_count
    set limit [expr {0.9 * [slew_limit]}]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    dict for {name loads} [slow_nets $limit] {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver ne ""} {
            set box [$driver getBBox]
        } elseif {[llength [$net getBTerms]]} {
            set box [[lindex [$net getBTerms] 0] getBBox]
        } else {
            puts $report "  $name: no driver, left"
            continue
        }
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far_x $driver_x
        set far_y $driver_y
        set worst 0.0
        set reach -1
        foreach load $loads {
            lassign $load iterm slew
            set worst [expr {max($worst, $slew)}]
            set load_box [$iterm getBBox]
            set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
            set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $reach} { set reach $distance; set far_x $x; set far_y $y }
        }
        if {$driver eq ""} {
            set x $driver_x
            set y $driver_y
        } else {
            set x [expr {($driver_x + $far_x) / 2}]
            set y [expr {($driver_y + $far_y) / 2}]
        }
        while {[$block findInst slew_split_$split_count] ne "NULL" || [$block findNet slew_split_${split_count}_net] ne "NULL"} { incr split_count }
        set cell_name slew_split_$split_count
        set moved {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load_box [$iterm getBBox]
            set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
            set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
            if {$driver eq "" || abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)} {
                lappend moved $iterm
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster $split_master] $cell_name]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${cell_name}_net]
        foreach iterm $moved { $iterm disconnect; $iterm connect $output }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        incr split
        puts $report [format "  %s: %.1f ps at SS on %d loads, %.1f um from its driver; %s at %.1f, %.1f um drives %d loads" \
            $name $worst [llength $loads] [expr {double($reach) / $dbu}] $cell_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $moved]]
    }
    puts $report [format "nets with a load over %.0f ps at SS given a buffer: %d" $limit $split]
    flush $report
}

proc touch_up_only {report} {
    unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    hold_touch_up $report
    split_slow_nets $report
    forbid_cells
    unset_dont_use [get_lib_cells */SDFH*]
}

# any endpoint under its margin after extraction, at either corner
proc hold_short {} {
    global hold_margin
    expr {[worst_slack -min] < $hold_margin}
}

proc repair {report} {
    global hold_margin
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 5 -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
        puts "hold repair stopped: $message"
    }
    hold_touch_up $report
    split_slow_nets $report
    forbid_cells
    unset_dont_use [get_lib_cells */SDFH*]
}

# repair on the extracted parasitics, in two rounds
# New nets have no parasitics until they are routed, so one round's repair
# left setup 98 ps short of what it estimated and new hold buffers over the
# slew limit; the second round repairs on the first one's extracted wires.
# Fill comes out so that the repair and the legaliser can use the rows, and
# goes back after them. Every round's result is extracted. In R12 the second
# round ended on estimated parasitics, and op_desc[6] missed hold by 5.3 ps at
# sign-off. A third round, with only the hold touch-up and the buffers on slow
# nets, follows where the extracted hold is still short or a load is over the
# slew limit.
set rounds 2
set report [open [file join $reports_dir eco.txt] w]
puts $report "extracted after routing: [slacks]"
for {set round 1} {$round <= $rounds} {incr round} {
    puts $report "round $round"
    set before [net_pins]
    set masters [inst_masters]
    remove_fillers
    # the trim runs inside the incremental global route, so that the nets
    # which it changes or makes again get new guides: run before it, its
    # nets were left without a route and the stage stopped ("unrouted nets
    # remain" after detailed routing)
    global_route -start_incremental
    if {$round == 1} {
        trim_hold_buffers $report
        shrink_hold_buffers $report
    }
    if {$round <= 2} { repair $report } else { touch_up_only $report }
    legalize_changed $masters
    puts $report "nets routed again: [unroute_touched $before]"
    flush $report
    global_route -end_incremental -allow_congestion
    place_fill
    route_edit [file join $reports_dir eco_drc.rpt] $report
    puts $report "after the repair, estimated on new nets: [slacks]"
    write_db [file join $build_dir eco_$round.odb]
    read_routed_parasitics eco_$round [file join $build_dir eco_$round.spef]
    puts $report "extracted: [slacks]"
    flush $report
    set slow [dict size [slow_nets [slew_limit]]]
    puts $report "nets with a load over the slew limit: $slow"
    flush $report
    if {$round == $rounds && $rounds == 2 && ([hold_short] || $slow)} { set rounds 3 }
}
close $report
write_stage
