set check_name "clock tree"
set report_file [file join $::env(BUILD) clock_tree_$::env(MODE)_$::env(CORNER).txt]
source scripts/flat_design.tcl

set clock [get_clocks clk]
set skew_limit 100.0
set slew_limit 60.0

# mean of early and late arrival at each sink, as sign-off measures it, in ps.
# the SRAMs come first, since the timer counts them among the registers, and
# clock gates are no sinks.
set blocks [lmap instance $block_instances { get_full_name $instance }]
set groups [list "$design registers" {}]
foreach name $blocks { dict set groups "$name registers" {} }
dict set groups "SRAM clock pins" {}
set arrivals {}
set macro_pins {}
guarded { set latencies [::clock_arrival::latencies] }
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
    set pin [get_pins [get_full_name $macro]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
        fail "[get_full_name $pin] gets no clk"
        continue
    }
    set time [expr {1e12 * [lindex [dict get $times clk] 1]}]
    lappend macro_pins [get_full_name $pin]
    dict set arrivals [get_full_name $pin] $time
    dict lappend groups "SRAM clock pins" $time
}
if {[dict exists $latencies clk]} {
    dict for {pin by_corner} [dict get $latencies clk] {
        set name [get_full_name $pin]
        if {[dict exists $arrivals $name]} continue
        set time [expr {1e12 * [lindex $by_corner 1]}]
        set group "$design registers"
        foreach block $blocks {
            if {[string first $block/ $name] == 0} { set group "$block registers" }
        }
        dict set arrivals $name $time
        dict lappend groups $group $time
    }
}

note "insertion delay of clk             sinks    min ps   mean ps    max ps"
dict for {group times} $groups {
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "  %-32s %6d  %8.1f  %8.1f  %8.1f" $group [llength $times] \
              [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
if {![dict size $arrivals]} {
    fail "clk reaches no sink"
    finish
}

set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] earliest first
lassign [lrange $ranked end-1 end] latest last
set skew [expr {$last - $first}]
note [format "global skew %.1f ps over %d sinks: %s at %.1f ps, %s at %.1f ps" $skew [dict size $arrivals] $earliest $first $latest $last]
if {$corner eq [dict get $corners slow] && $skew > $skew_limit} {
    fail [format "global skew %.1f ps, at most %.0f ps at %s" $skew $skew_limit $corner]
}

# every pin of the tree, from the clock's source to the sinks
set tree {}
set waiting {}
foreach source [get_property $clock sources] { lappend waiting {*}[$source vertices] }
for {set at 0} {$at < [llength $waiting]} {incr at} {
    set vertex [lindex $waiting $at]
    set name [get_full_name [$vertex pin]]
    if {[dict exists $tree $name]} continue
    dict set tree $name [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational} && [sta::is_clock [[$edge to] pin]]} { lappend waiting [$edge to] }
    }
    $edges finish
}

# the limit holds at register clock pins, as in sign-off; the SRAMs, gates and
# buffers are reported
set register_pins [lmap pin [all_registers -clock_pins] { get_full_name $pin }]
set over {}
set worst_register 0.0
foreach name $register_pins {
    if {![dict exists $tree $name] || $name in $macro_pins} continue
    set slew [dict get $tree $name]
    set worst_register [expr {max($worst_register, $slew)}]
    if {$slew > $slew_limit} { lappend over $name }
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $tree]
note [format "clock slew: %d tree pins, worst %.1f ps at %s; worst at a register %.1f ps" \
          [dict size $tree] [lindex $ranked 1] [lindex $ranked 0] $worst_register]
if {$corner eq [dict get $corners typical] && [llength $over]} {
    fail [format "clock slew over %.0f ps at %d register clock pins at %s, worst %.1f ps: %s" \
              $slew_limit [llength $over] $corner $worst_register [lrange $over 0 4]]
}
puts $report "\nclock slew at every tree pin, ps"
foreach {name slew} $ranked { puts $report [format "%8.1f  %s" $slew $name] }

foreach line $messages { fail "tool message: $line" }
finish
