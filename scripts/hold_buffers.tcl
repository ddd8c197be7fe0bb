# hold delay cells of a database by where they sit, for the run records:
# what drives the first cell of each chain (an input port, a register, a tile
# or other logic) and what the last one feeds. CHECK_DB names the database.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(CHECK_DB)" }

proc is_delay_cell {inst} { string match HB* [[$inst getMaster] getName] }

proc signal_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$direction eq "input" && [$iterm isInputSignal]} { return [$iterm getNet] }
        if {$direction eq "output" && [$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_class {net} {
    if {[llength [$net getBTerms]]} { return "port [regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { return [$master getName] }
        if {[$master isSequential]} { return register }
        return logic
    }
    return undriven
}

proc load_class {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return [$master getName] }
    if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { return "scan input" }
        return register
    }
    return logic
}

set chains {}
set cell_count {}
set cell_area {}
foreach inst [$block getInsts] {
    if {![is_delay_cell $inst]} continue
    set input [signal_net $inst input]
    set upstream 0
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [is_delay_cell [$iterm getInst]]} { set upstream 1 }
    }
    if {$upstream} continue

    # follow the chain to its last cell
    set cells 0
    set area 0.0
    set current $inst
    while {1} {
        incr cells
        set master [$current getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        set next ""
        set loads {}
        foreach iterm [[signal_net $current output] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_delay_cell [$iterm getInst]]} { set next [$iterm getInst] } else { lappend loads [load_class $iterm] }
        }
        if {$next eq ""} break
        set current $next
    }
    set class "[driver_class $input] to [join [lsort -unique $loads] {, }]"
    dict incr chains $class
    dict set cell_count $class [expr {[dict exists $cell_count $class] ? [dict get $cell_count $class] + $cells : $cells}]
    dict set cell_area $class [expr {[dict exists $cell_area $class] ? [dict get $cell_area $class] + $area : $area}]
}

puts [format "%7s %7s %9s  %s" chains cells "area um2" "from and to"]
set total_cells 0
set total_area 0.0
foreach class [lsort -command {apply {{a b} { upvar cell_count count; expr {[dict get $count $b] - [dict get $count $a]} }}} [dict keys $chains]] {
    puts [format "%7d %7d %9.1f  %s" [dict get $chains $class] [dict get $cell_count $class] [dict get $cell_area $class] $class]
    incr total_cells [dict get $cell_count $class]
    set total_area [expr {$total_area + [dict get $cell_area $class]}]
}
puts [format "%7s %7d %9.1f  in all" "" $total_cells $total_area]
