source flow/common/flow.tcl

read_stage gplace
read_libraries slow
read_liberty [file join $platform_dir lib NLDM fakeram7_128x64.lib]
read_liberty [file join $platform_dir lib NLDM fakeram7_64x256.lib]
read_liberty $::env(TILE_LIB)
read_flow_constraints
set_wire_parasitics
forbid_cells

source flow/common/clone.tcl

# next-state trees of the cloned registers
# A register and its clones share one next-state net. Left to the placer's
# repair, the 152 D pins of the skid buffer's full flag were strung along the
# band as a line of buffers, 490 ps from its first to its last load at global
# route. Each such net now gets a tree by location: the D pins are cut into
# clusters of at most 12, each cluster gets a buffer at its centroid, and the
# buffers are clustered again until the driver sees at most 12 of them.
set tree_fanout 12
set tree_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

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

set tree_buffers 0
foreach entry $wide_registers {
    set register [lindex $entry 0]
    set name [$register getName]
    set pins [list [$register findITerm D]]
    for {set index 1} {[set clone [$block findInst ${name}_clone$index]] ne "NULL"} {incr index} {
        lappend pins [$clone findITerm D]
    }
    if {[llength $pins] <= $tree_fanout} continue
    set root [[lindex $pins 0] getNet]
    set loads [lmap pin $pins { list {*}[centre $pin] $pin }]
    set level 0
    while {[llength $loads] > $tree_fanout} {
        set next {}
        set index 0
        foreach cluster [clusters $loads [expr {([llength $loads] + $tree_fanout - 1) / $tree_fanout}]] {
            set buffer_name ${name}_next_${level}_$index
            set buffer [odb::dbInst_create $block $tree_master $buffer_name]
            set output [odb::dbNet_create $block ${buffer_name}_net]
            foreach load $cluster {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $root
            [$buffer findITerm Y] connect $output
            set location [list [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 0 }]] / [llength $cluster]}] \
                [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / [llength $cluster]}]]
            place_at $buffer $location
            lappend next [list {*}$location [$buffer findITerm A]]
            incr index
            incr tree_buffers
        }
        set loads $next
        incr level
    }
}
set report [open [file join $reports_dir clones.txt] a]
line "$tree_buffers buffers in the next-state trees of the cloned registers"
close $report

# second pass
# A next-state tree can hang a cloned register's copies on another register.
# fetch_bank loads the inverse of read_ptr[0], so read_ptr[0] drove all 30
# copies of fetch_bank through the tree and had 43 sinks (run record R09).
# The pass clones such registers in turn and takes their trees apart.
set channel [open [file join $reports_dir clones.txt]]
set first_pass [read $channel]
close $channel
source flow/common/clone.tcl
set channel [open [file join $reports_dir clones.txt]]
set second_pass [read $channel]
close $channel
set channel [open [file join $reports_dir clones.txt] w]
puts -nonewline $channel "$first_pass\nsecond pass\n$second_pass"
close $channel

# legal rows
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns

write_stage
