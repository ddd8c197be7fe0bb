source flow/common/flow.tcl

read_libraries {slow fast}
foreach {corner tile_lib} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_128x64.lib]
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_64x256.lib]
    read_liberty -corner $corner $tile_lib
}
read_stage place
read_flow_constraints
set_wire_parasitics
forbid_cells
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc centre_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# tiles and SRAMs off the net
# With the tiles on the net, the tree builder balanced every register of the
# top to the tiles' internal flops through their Liberty insertion delay, and
# put the tiles and the clock gates on one macro tree. The registers' leaves
# then reached 685 ps while the gates' clock pins stayed near 320 ps, so each
# enable lost 370 ps and the scan paths between the two trees missed hold by
# up to 120 ps. The tiles get a branch of their own from the clock port below,
# and each SRAM joins the register tree that clocks its inputs.
set tiles {}
set rams {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "agu_tile"} {
        set pin [$inst findITerm clk]
        lappend tiles [list $pin [$pin getNet]]
        $pin disconnect
    } elseif {[string match fakeram* $master_name]} {
        set pin [$inst findITerm clk]
        lappend rams [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# tree of lvt buffers for the top's registers and clock gates
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

# leaf nets of a root net's tree, through the tree's buffers but not its gates,
# as {net x y} with the location of the leaf buffer. a leaf drives registers
# alone, so the tree's delay chains are passed.
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            incr registers
            continue
        }
        incr others
        if {[string match BUF* [$master getName]] && ![$master isBlock]} {
            set output [output_net $inst]
            if {$output ne "NULL"} { lappend leaves {*}[leaf_nets $output] }
        }
    }
    if {$registers && !$others} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} { lappend leaves [list $net {*}[centre_of [$driver getInst]]] }
    }
    return $leaves
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# each SRAM on the register leaf that clocks it with the flops launching its
# inputs. The nearest leaf clocked one queue macro 160 ps after its write
# buffer, and the macro's 50 ps hold then asked for five buffers at each of
# its inputs. Among the leaves within 40 um of the macro's clock pin, the one
# whose arrival is nearest to the mean clock arrival of the macro's input
# flops is taken. Farther leaves were tried and gave long unbuffered clock
# wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

set dbu [$block getDbUnitsPerMicron]
set report [open [file join $reports_dir cts.txt] w]
foreach ram $rams {
    lassign $ram pin root
    set ram_name [[$pin getInst] getName]
    lassign [centre_of $pin] x y

    set launches {}
    foreach cell [get_fanin -flat -only_cells -startpoints_only -to [get_pins $ram_name/* -filter "direction == input"]] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} { lappend launches [arrival $clock_pin] }
    }
    if {![llength $launches]} { error "no input flops found for $ram_name" }
    set target [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]

    set best ""
    set nearest ""
    foreach leaf [leaf_nets $root] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
        if {$distance > 40.0} continue
        set driver [driver_of $net]
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set cost [expr {abs([arrival $driver_pin] - $target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best $nearest
        set best_distance $nearest_distance
    }
    if {$best eq ""} { error "no register leaf on [$root getName] for $ram_name" }
    $pin connect $best
    puts $report [format "%s clk on %s, %.1f um from its buffer, input flops clocked at %.1f ps" \
        $ram_name [$best getName] $best_distance $target]
}
close $report
unset_case_analysis [get_ports scan_en]

# tile branch
# A tile's flops lie about 230 ps (its Liberty insertion delay at SS) behind
# its clock pin, so the tiles are fed ahead of the register leaves: one buffer
# at the centre of the row's north edge, fed straight from the clock port,
# drives one buffer for each half row, and each of those drives its four
# tiles' clock pins.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set tile_pins [lsort -integer -index 1 [lmap tile $tiles {
    lassign $tile pin net
    list $pin [lindex [centre_of $pin] 0] [lindex [centre_of $pin] 1]
}]]
set row_top [tcl::mathfunc::max {*}[lmap tile $tiles { [[[lindex $tile 0] getInst] getBBox] yMax }]]

proc branch_buffer {name x y input} {
    global block db dbu
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

set half [expr {[llength $tile_pins] / 2}]
set west [lrange $tile_pins 0 [expr {$half - 1}]]
set east [lrange $tile_pins $half end]
proc mean_x {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}
}
set branch_y [expr {$row_top + 2 * $dbu}]
set spine [branch_buffer tile_clock_spine [expr {([mean_x $west] + [mean_x $east]) / 2}] $branch_y $port_net]
foreach side {west east} {
    set pins [set $side]
    set net [branch_buffer tile_clock_$side [mean_x $pins] $branch_y $spine]
    foreach pin $pins { [lindex $pin 0] connect $net }
}

# long wires of the added clock connections
estimate_parasitics -placement
repair_clock_nets
detailed_placement
write_db [file join $build_dir cts_tree.odb]

# port budgets now count from the mean arrival at the registers
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
report_clock_skew
report_clock_latency -clock clk -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# slew and load with a margin for the wire resistance that routing adds
repair_design -slew_margin 20 -cap_margin 20

# setup, then hold at both corners
# scan_en is held at 0 for setup, as at placement, because shift runs at 10 ns.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100
unset_case_analysis [get_ports scan_en]
# the repair stops with RSZ-0060 when its buffer allowance (a fifth of the
# instances) runs out, since more buffers no longer fit the south strip; what it
# leaves is reported below and judged at sign-off
if {[catch {repair_timing -hold -hold_margin 10} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_skew
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_worst_slack -min

write_stage
