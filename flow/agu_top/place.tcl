source flow/common/flow.tcl

read_stage stitch
read_libraries slow
read_liberty [file join $platform_dir lib NLDM fakeram7_128x64.lib]
read_liberty [file join $platform_dir lib NLDM fakeram7_64x256.lib]
read_liberty $::env(TILE_LIB)
read_flow_constraints
set_wire_parasitics
forbid_cells

# the scan flops may be sized as the plain flops they replaced were
unset_dont_use [get_lib_cells */SDFH*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc cells_of {master_name} {
    get_cells -hierarchical * -filter "ref_name == $master_name"
}

proc slacks {} {
    format "setup wns %s ps, tns %s ps, hold worst %s ps" [sta::format_time [sta::worst_slack_cmd max] 1] \
        [sta::format_time [sta::total_negative_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]
}

# the core chains' last flops face the neighbour's budget at the west pins
proc scan_out_slack {} {
    set path [find_timing_paths -path_delay max -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]]
    format %.1f [get_property $path slack]
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# setup at the slow corner; hold is repaired once the clock tree is built
# Placement parasitics read about 100 ps better than global routing on the
# paths from the coalescer into the queue, so setup is repaired with that margin.
# scan_en is held at 0 meanwhile, as in the functional mode. Its 9,000 scan
# enable loads, and the tiles' scan_en setup of over 600 ps, would otherwise
# fail at 1 GHz and take every pass, while shift runs at 10 ns.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 100 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage

# delay of the scan enable tree on its worst paths, which shift must cover in 10 ns
set tree_delay 0.0
estimate_parasitics -placement
foreach path [find_timing_paths -path_delay max -from [get_ports scan_en] -to [get_pins -hierarchical */SE]] {
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set tree_delay [expr {max($tree_delay, $delay)}]
}

# figures of the placed top, in the functional mode as sign-off times it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set cells 0
set taps 0
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set report [open [file join $reports_dir place.txt] w]
puts $report [format "top cells %d (%.1f um2), taps %d" $cells $cell_area $taps]
puts $report [format "utilization %.1f%% (cells, SRAM macros and tiles over the core)" \
    [expr {100 * ($cell_area + $block_area) / ([um [$core dx]] * [um [$core dy]])}]]
puts $report "[slacks], scan_out\[0:3\] worst [scan_out_slack] ps"
puts $report [format "scan enable tree %.1f ps from scan_en to SE" $tree_delay]
close $report

# worst paths, then the descriptor, collection and table address paths
set tables [cells_of fakeram7_128x64]
set tiles [cells_of agu_tile]
set paths [file join $reports_dir place_paths.txt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay max -from $tables -to $tiles -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay max -from $tiles -through [get_pins -of_objects $tiles -filter "name =~ out_*"] \
    -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay max -from [get_ports op_desc*] -to $tables -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

# static drop with bumps on a 50 um pitch, at the default activity
# The platform gives M8 and M9 no resistance, which stops the analysis. The
# values are the extraction rules' at minimum width.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50
set report [open [file join $reports_dir place.txt] a]
foreach {net nominal} {VDD 0.63 VSS 0.0} {
    set voltages [file join $reports_dir ir_$net.csv]
    analyze_power_grid -net $net -source_type BUMPS -voltage_file $voltages
    set worst 0.0
    set channel [open $voltages]
    gets $channel
    while {[gets $channel line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $nominal)}]
        if {$drop > $worst} { set worst $drop }
    }
    close $channel
    puts $report [format "static drop on %s %.1f mV (%.2f%%)" $net [expr {1000 * $worst}] [expr {100 * $worst / 0.63}]]
}
close $report

# congestion
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -allow_congestion -congestion_iterations 20 -verbose -congestion_report_file [file join $reports_dir congestion.rpt]
set guides [file join $build_dir place.guide]
write_guides $guides

# demand and supply of tracks where the buses pass the west inner queue macro
# Demand counts the nets whose guide crosses the cut on each horizontal layer.
# Supply counts the tracks from the tile row to the core top that no block
# obstruction or supply strap covers, at the router's 75%.
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set cut 0
set bottom 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { if {[$box xMax] < $centre && [$box xMax] > $cut} { set cut [$box xMax] } }
        agu_tile { set bottom [$box yMax] }
    }
}
set cut [expr {$cut - $dbu}]
set top [[$block getCoreArea] yMax]
set report [open [file join $reports_dir place.txt] a]
puts $report [format "cut at x = %.2f um from y = %.2f to %.2f um" [um $cut] [um $bottom] [um $top]]
foreach layer_name {M2 M4 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set covered {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [$box xMin] > $cut || [$box xMax] < $cut} continue
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} { lappend covered [list [$box yMin] [$box yMax]] }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $layer && [$wire xMin] <= $cut && [$wire xMax] >= $cut} {
                    lappend covered [list [$wire yMin] [$wire yMax]]
                }
            }
        }
    }
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < $bottom || $y > $top} continue
        set free 1
        foreach span $covered {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { set free 0; break }
        }
        incr tracks $free
    }
    dict set supply $layer_name [expr {int(0.75 * $tracks)}]
}
set channel [open $guides]
set crossing {}
while {[gets $channel line] >= 0} {
    if {[llength $line] == 5 && [lindex $line 4] in {M2 M4 M6}} {
        lassign $line x0 y0 x1 y1 layer_name
        if {$x0 < $cut && $x1 > $cut && $y0 >= $bottom} { dict set crossing $layer_name $net_name 1 }
    } elseif {[llength $line] == 1 && $line ni {( )}} {
        set net_name $line
    }
}
close $channel
foreach layer_name {M2 M4 M6} {
    set used [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
    puts $report [format "%s: %d nets on %d tracks" $layer_name $used [dict get $supply $layer_name]]
}

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
puts $report "after global route: [slacks], scan_out\[0:3\] worst [scan_out_slack] ps"

# shift mode, in a mode of its own, after global routing and at placement
# The shift constraints replace the functional ones here, so this comes last.
set libraries [lmap library [get_libs *] { get_name $library }]
set_mode shift
tee -quiet -variable messages {read_sdc constraints/agu_top_shift.sdc}
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    puts $messages
    error "constraints/agu_top_shift.sdc: $line"
}
define_scene shift -mode shift -liberty $libraries
estimate_parasitics -global_routing
puts $report "shift mode after global route: [slacks]"
estimate_parasitics -placement
puts $report "shift mode at placement: [slacks]"
close $report
report_checks -path_delay max -group_path_count 3 -digits 1 > [file join $reports_dir place_shift_paths.txt]
report_checks -path_delay min -group_path_count 3 -digits 1 >> [file join $reports_dir place_shift_paths.txt]
