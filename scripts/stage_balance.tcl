source flow/common/flow.tcl

set design $::env(CHECK_DB)
set limit 100.0

read_libraries slow
if {[file extension $design] eq ".v"} {
    read_kit_lefs
    read_verilog $design
    link_design [file rootname [file tail $design]]
    read_sdc $::env(CHECK_SDC)
} else {
    read_db $design
    read_sdc $::env(CHECK_SDC)
    set_wire_parasitics
    estimate_parasitics -placement
}

# registers by stage: s1_* to s3_* and out_* by name, valid[k] belongs to stage k+1
proc stage_of {name} {
    set leaf [lindex [split $name .] end]
    if {[regexp {^valid\[([0-3])\]} $leaf -> bit]} { return [expr {$bit + 1}] }
    if {[regexp {^s([1-3])_} $leaf -> stage]} { return $stage }
    if {[regexp {^out_} $leaf]} { return 4 }
    return 0
}

array set registers {1 {} 2 {} 3 {} 4 {}}
set unclassified {}
foreach cell [all_registers -cells] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set stage [stage_of [get_full_name $cell]]
    if {$stage} {
        lappend registers($stage) $cell
    } else {
        lappend unclassified [get_full_name $cell]
    }
}
if {[llength $unclassified]} {
    puts "FAIL  [llength $unclassified] registers in no stage: [lrange $unclassified 0 4]"
    exit 1
}

# worst arrival at the endpoints of each stage, at the slow corner
puts [format "%-8s %9s %9s  %s" stage arrival slack "worst path"]
set arrivals {}
foreach {from to} {1 2 2 3 3 4} {
    if {![llength $registers($from)] || ![llength $registers($to)]} {
        puts "FAIL  no registers in S$from or S$to"
        exit 1
    }
    set worst ""
    foreach path [find_timing_paths -from $registers($from) -to $registers($to) -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$worst eq "" || $arrival > [lindex $worst 0]} {
            set worst [list $arrival [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        puts "FAIL  no timed path from S$from to S$to"
        exit 1
    }
    lassign $worst arrival slack start end
    puts [format "%-8s %6.1f ps %6.1f ps  %s -> %s" "S$from->S$to" $arrival $slack $start $end]
    lappend arrivals $arrival
}

set slowest [tcl::mathfunc::max {*}$arrivals]
set spread [expr {$slowest - [tcl::mathfunc::min {*}$arrivals]}]
if {$spread > $limit} {
    puts [format "FAIL  stages spread over %.1f ps, at most %.0f ps from the slowest" $spread $limit]
    exit 1
}
puts [format "pass  stages within %.1f ps of the slowest, at most %.0f ps" $spread $limit]
