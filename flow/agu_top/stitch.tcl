source flow/common/flow.tcl

read_stage clone

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

# the port that clocks a flop, through clock gates, buffers and inverters
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        if {[string match *BTerm* $driver]} { return [$driver getName] }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found for [$inst getName]"
}

# the clock gate that drives a flop, or the root
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![string match *BTerm* $driver]} {
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} { return [$source getName] }
    }
    return root
}

# scan enable tree
# repair_design strings the 9,000 scan enable loads into one line of buffers,
# about 6 ns long to its far end, so the tree is built here by location. The
# loads are cut into clusters of at most 16 by alternate bisection, each
# cluster gets a buffer at its centre, and the buffers are clustered again
# until the port drives at most 16 of them.
set scan_enable [[$block findBTerm scan_en] getNet]

proc clusters {loads count} {
    if {$count <= 1} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $loads]
    set low [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $low / $count}]
    concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $low] [clusters [lrange $sorted $cut end] [expr {$count - $low}]]
}

set fanout 16
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set loads [lmap iterm [$scan_enable getITerms] { list {*}[centre_of $iterm] $iterm }]
set level 0
set inserted 0
while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach cluster [clusters $loads [expr {([llength $loads] + $fanout - 1) / $fanout}]] {
        set name scan_enable_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set output [odb::dbNet_create $block $name]
        foreach load $cluster {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $scan_enable
        [$buffer findITerm Y] connect $output
        set x [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 0 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / [llength $cluster]}]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr inserted
    }
    set loads $next
    incr level
}
global_connect

# synchronizers
# Each instance of agu_sync holds two flops, PREFIX.stage1 and one more named
# after its output, and goes on its chain as one unit, first stage then
# second, so that the first stage feeds only the second and never a port.
set flops [lmap inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]
set second_of {}
foreach inst $flops {
    if {[regexp {^(.*_sync)\.stage1(\W.*)?$} [$inst getName] -> prefix]} { dict set second_of $prefix first $inst }
}
foreach inst $flops {
    set name [$inst getName]
    dict for {prefix stages} $second_of {
        if {[string first "$prefix." $name] == 0 && $inst ne [dict get $stages first]} { dict lappend second_of $prefix second $inst }
    }
}

# chain units by clock domain, a synchronizer's two stages as one unit
set chains_of {clk {0 1 2 3} apb_clk {4}}
set units {}
set paired {}
dict for {prefix stages} $second_of {
    set first [dict get $stages first]
    if {![dict exists $stages second] || [llength [dict get $stages second]] != 1} {
        error "synchronizer $prefix has no single second stage"
    }
    set second [dict get $stages second]
    set domain [clock_port $first]
    if {[clock_port $second] ne $domain} { error "synchronizer $prefix spans two clocks" }
    lassign [centre_of [$first findITerm CLK]] x y
    dict lappend units $domain [list $x $y $first $second]
    lappend paired $first $second
}
foreach inst $flops {
    if {$inst in $paired} continue
    set domain [clock_port $inst]
    if {![dict exists $chains_of $domain]} { error "[$inst getName] is clocked by $domain, which has no chain" }
    dict lappend units $domain [list {*}[centre_of [$inst findITerm CLK]] $inst]
}

# units in columns from east to west, each column in turn upward and downward
# The column width w makes the two costs equal: n w/3 of zigzag within the
# columns and A/w of travel along them, for n units over an occupied area A,
# which is counted in 5 um bins.
proc column_order {units} {
    set bins {}
    foreach unit $units { dict set bins [expr {int([lindex $unit 0] / 5)}],[expr {int([lindex $unit 1] / 5)}] 1 }
    set width [expr {sqrt(3.0 * 25.0 * [dict size $bins] / [llength $units])}]
    set columns {}
    foreach unit $units { dict lappend columns [expr {int([lindex $unit 0] / $width)}] $unit }
    set order {}
    set direction -increasing
    foreach column [lsort -integer -decreasing [dict keys $columns]] {
        foreach unit [lsort -real -index 1 $direction [dict get $columns $column]] {
            lappend order {*}[lrange $unit 2 end]
        }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

# Chain c of a domain takes the c-th share of its units from the south, and
# each chain runs from east to west so that it ends near its scan_out pin on
# the west edge. The core chains enter from the scan outputs of the east end
# tile, where the RTL already strings them through the tiles.
set report [open [file join $reports_dir chains.txt] w]
dict for {domain chains} $chains_of {
    set members [lsort -real -index 1 [dict get $units $domain]]
    set total [llength $members]
    set count [llength $chains]
    foreach chain $chains {
        set share [lsearch $chains $chain]
        set group [lrange $members [expr {$total * $share / $count}] [expr {$total * ($share + 1) / $count - 1}]]

        # flops of one clock gate stay together, the gates' groups from east
        # to west. Chained in columns across gates, neighbours sat on gated
        # trees up to 100 ps apart, and about 1,900 scan inputs needed hold
        # buffers, most of them in the bus channel.
        set by_gate {}
        foreach unit $group { dict lappend by_gate [gate_of [lindex $unit 2]] $unit }
        set gates {}
        dict for {gate gate_units} $by_gate {
            lappend gates [list [expr {[tcl::mathop::+ {*}[lmap unit $gate_units { lindex $unit 0 }]] / [llength $gate_units]}] $gate]
        }
        set order {}
        foreach entry [lsort -real -decreasing -index 0 $gates] {
            lappend order {*}[column_order [dict get $by_gate [lindex $entry 1]]]
        }

        # the head: the east end tile's output, or scan_in where the RTL ties
        # scan_out, without the buffers that placement put on the way to the port
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_out getNet]
        $scan_out disconnect
        set source [[driver_of $previous] getInst]
        while {[string match BUF* [[$source getMaster] getName]] && [llength [$previous getITerms]] == 1} {
            odb::dbNet_destroy $previous
            set previous [[$source findITerm A] getNet]
            odb::dbInst_destroy $source
            set source [[driver_of $previous] getInst]
        }
        set head [$source getName]
        if {[string match TIE* [[$source getMaster] getName]] && [llength [$previous getITerms]] == 1} {
            odb::dbInst_destroy $source
            odb::dbNet_destroy $previous
            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set head "scan_in\[$chain\]"
        } else {
            $previous rename "${head}_scan_out_$chain"
        }

        # each flop's QN to the next SI, and the last QN to scan_out
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
                [$flop findITerm QN] connect $previous
            }
        }
        $scan_out connect $previous

        set last [lindex $order end]
        lassign [centre_of [$last findITerm QN]] x y
        set pin [$scan_out getBBox]
        puts $report [format "chain %d (%s): %d flops in %d clock gate groups after %s, ending on %s at %.1f, %.1f um, %.1f um from scan_out\[%d\]" \
            $chain $domain [llength $order] [llength $gates] $head [$last getName] $x $y \
            [expr {abs($x - [$pin xMin] / double($dbu)) + abs($y - [$pin yMin] / double($dbu))}] $chain]
    }
}
puts $report "scan enable tree: $inserted buffers on $level levels, at most $fanout loads each"
close $report

write_stage
