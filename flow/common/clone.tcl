set block [ord::get_db_block]

# the scan chain, stitched after this stage, adds one sink to every register,
# so a register keeps one below the fanout limit of 24
set limit 23

# repeater masters from their liberty function
set repeaters {}
foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer]} { dict set repeaters [get_name $cell] 0 }
    if {[get_property $cell is_inverter]} { dict set repeaters [get_name $cell] 1 }
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc output_net {inst} {
    set iterm [output_pin $inst]
    expr {$iterm eq "" ? "NULL" : [$iterm getNet]}
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sinks of a net through buffers and inverters, as {pin x y inverted}. the
# repeaters passed on the way are gathered in tree_repeaters.
proc sinks {net inverted} {
    global repeaters tree_repeaters
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $repeaters $master] && [output_net $inst] ne "NULL"} {
            lappend tree_repeaters $inst
            lappend found {*}[sinks [output_net $inst] [expr {$inverted ^ [dict get $repeaters $master]}]]
        } else {
            lappend found [list $iterm {*}[centre $iterm] $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list $bterm {*}[centre $bterm] $inverted] }
    }
    return $found
}

# groups of at most the limit, cut across the wider side of their spread
proc bisect {sinks groups} {
    if {$groups == 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
    set half [expr {$groups / 2}]
    set cut [expr {int(round(double([llength $sinks]) * $half / $groups))}]
    concat [bisect [lrange $sorted 0 $cut-1] $half] [bisect [lrange $sorted $cut end] [expr {$groups - $half}]]
}

proc centroid {sinks} {
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]
    list $x $y
}

proc place_at {inst location} {
    lassign $location x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# registers over the limit, counted through buffers and inverters
set wide_registers {}
foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set tree_repeaters {}
    set found [sinks $net 0]
    if {[llength $found] > $limit} { lappend wide_registers [list $inst $net $found $tree_repeaters] }
}

set report [open [file join $reports_dir clones.txt] w]
proc line {text} {
    global report
    puts $report $text
    puts $text
}
line [format "%-34s %6s %7s" register sinks clones]
set clone_count 0
set removed 0
foreach entry $wide_registers {
    lassign $entry register root found tree_repeaters
    set name [$register getName]

    # the placement's repeaters come out, and every sink is driven afresh
    set inverter_master NULL
    foreach inst $tree_repeaters {
        if {[dict get $repeaters [[$inst getMaster] getName]]} { set inverter_master [$inst getMaster] }
    }
    foreach sink $found { [lindex $sink 0] disconnect }
    set tree_nets [lmap inst $tree_repeaters { output_net $inst }]
    foreach inst $tree_repeaters { odb::dbInst_destroy $inst }
    foreach net $tree_nets { odb::dbNet_destroy $net }
    incr removed [llength $tree_repeaters]

    # the register keeps the group nearest to it
    set groups [bisect $found [expr {([llength $found] + $limit - 1) / $limit}]]
    set here [centre $register]
    set distances [lmap group $groups {
        lassign [centroid $group] x y
        expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}
    }]
    set own [lindex [lsort -real -indices $distances] 0]
    set groups [linsert [lreplace $groups $own $own] 0 [lindex $groups $own]]

    # one clone a further group, on the register's own inputs
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set driver $register
            set net $root
        } else {
            set driver [odb::dbInst_create $block [$register getMaster] ${name}_clone$index]
            foreach iterm [$register getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
            set net [odb::dbNet_create $block [$root getName]_clone$index]
            [$driver findITerm [[[output_pin $register] getMTerm] getName]] connect $net
            place_at $driver [centroid $group]
        }

        # sinks of the other polarity share one inverter at their centroid
        set inverted [lmap sink $group { expr {[lindex $sink 3] ? $sink : [continue]} }]
        if {[llength $inverted]} {
            set inverter [odb::dbInst_create $block $inverter_master ${name}_inverter$index]
            set inverted_net [odb::dbNet_create $block [$root getName]_inverted$index]
            foreach iterm [$inverter getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
                if {[$iterm isOutputSignal]} { $iterm connect $inverted_net }
            }
            place_at $inverter [centroid $inverted]
        }
        foreach sink $group {
            [lindex $sink 0] connect [expr {[lindex $sink 3] ? $inverted_net : $net}]
        }
        incr index
    }
    incr clone_count [expr {$index - 1}]
    line [format "%-34s %6d %7d" [string map {\\ ""} $name] [llength $found] [expr {$index - 1}]]
}
line "[llength $wide_registers] registers cloned, $clone_count clones, $removed repeaters removed"
close $report
