source flow/common/flow.tcl

set design $::env(CHECK_DB)
set limit 24

if {[file extension $design] eq ".v"} {
    read_kit_lefs
    read_libraries slow
    read_verilog $design
    link_design [file rootname [file tail $design]]
} else {
    read_db $design
}
set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# sinks of a net, through buffers and inverters; clock pins are no sinks
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {CLOCK POWER GROUND}} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr count [sinks [$output getNet]] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

set counts {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set count 0
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr count [sinks [$output getNet]] }
    }
    lappend counts [list $count [string map {\\ ""} [$inst getName]]]
}
if {![llength $counts]} { error "no registers in $design" }

set counts [lsort -integer -decreasing -index 0 $counts]
puts "sinks  register, worst 20 of [llength $counts] in [$block getName]"
foreach entry [lrange $counts 0 19] {
    puts [format "%5d  %s" {*}$entry]
}
set over [llength [lmap entry $counts { if {[lindex $entry 0] > $limit} { set entry } else continue }]]
set worst [lindex $counts 0 0]
if {$over} {
    puts "FAIL  $over of [llength $counts] registers drive more than $limit sinks, worst $worst"
    exit 1
}
puts "pass  every register drives at most $limit sinks, worst $worst"
