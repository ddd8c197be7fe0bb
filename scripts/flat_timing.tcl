set check_name "flat timing"
set report_file [file join $::env(BUILD) flat_timing_$::env(MODE)_$::env(CORNER).txt]
source scripts/flat_design.tcl

proc detail {text} { puts $::report $text }

proc slack_value {slack} {
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
    return $slack
}

# setup and hold over the whole design
guarded {
    set setup [slack_value [worst_slack -max]]
    set total [total_negative_slack -max]
    set hold [slack_value [worst_slack -min]]
}
if {$setup ne "" && $hold ne ""} {
    note [format "setup  worst %.1f ps, total negative %.1f ps" $setup $total]
    note [format "hold   worst %.1f ps" $hold]
}
foreach {side slack} [list setup $setup hold $hold] {
    if {$slack eq ""} {
        fail "$side: no timed path"
    } elseif {$slack < 0} {
        fail [format "%s slack %.1f ps" $side $slack]
    }
}
detail [guarded { report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]
detail [guarded { report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]

# worst paths through a block's pins, into it and out of it
if {[llength $block_instances]} {
    set boundary [get_pins -of_objects $block_instances]
    foreach side {max min} {
        set rows {}
        guarded { set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1] }
        foreach path $paths {
            lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        set label [dict get {max setup min hold} $side]
        if {![llength $rows]} {
            fail "$label: no timed path crosses a block's pins"
            continue
        }
        note "$label, worst paths across a block's pins"
        foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
            note [format "  %8.1f ps  %s -> %s" {*}$row]
        }
        detail [guarded { report_checks -through $boundary -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]
    }
}

# every tool message counts
foreach line $messages { fail "tool message: $line" }
finish
