# flow.tcl sets the thread count by its openroad name
interp alias {} set_thread_count {} sta::set_thread_count
source flow/common/flow.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set top_dir [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/agu_top"}]
set tile_dir [expr {[info exists ::env(TILE_SIGNOFF)] ? $::env(TILE_SIGNOFF) : "build/signoff/agu_tile"}]
set checks_dir $::env(BUILD)
set failures {}
set messages {}

# report lines go to the log and to the report file
proc note {line} {
    puts $line
    puts $::report $line
}

proc fail {line} {
    lappend ::failures $line
    note "FAIL  $line"
}

proc finish {} {
    if {[llength $::failures]} {
        note "FAIL  [llength $::failures] of the checks above failed"
        close $::report
        exit 1
    }
    note "pass  every check above"
    close $::report
    exit 0
}

# the tool's output of a step, with every warning and error kept for judgement
proc guarded {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\s*(Warning|Error|\[WARNING|\[ERROR)} $line]} { lappend ::messages $line }
    }
    if {$failed} { error $result }
    return $text
}

proc module_name {netlist} {
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} break
    }
    close $file
    if {![info exists name]} { error "$netlist defines no module" }
    return $name
}

# a flat layout's SPEF names | as its divider when a slash is part of a name
proc read_parasitics {spef args} {
    set file [open $spef]
    set divider /
    for {set count 0} {$count < 50 && [gets $file line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $file
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}

# inputs
set top_netlist [file join $top_dir layout final.v]
set top_spef [file join $top_dir parasitics $corner.spef]
set inputs [list $top_netlist $top_spef]
if {$tile_dir ne ""} {
    set tile_netlist [file join $tile_dir layout final.v]
    set tile_spef [file join $tile_dir parasitics $corner.spef]
    lappend inputs $tile_netlist $tile_spef
}
set macro_libraries [lmap name {fakeram7_128x64 fakeram7_64x256} { file join $platform_dir lib NLDM $name.lib }]
lappend inputs {*}$macro_libraries
set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
if {[file exists $top_netlist]} {
    set design [module_name $top_netlist]
    set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_$mode.sdc"}]
    if {![file readable $sdc]} { lappend missing $sdc }
}
if {[catch {corner_libraries $corner} kit_libraries]} { lappend missing "kit liberty of corner $corner" }
file mkdir $checks_dir
set report [open $report_file w]
note "$check_name, mode $mode, corner $corner: $top_dir[expr {$tile_dir eq "" ? "" : " with $tile_dir"}]"
if {[llength $missing]} {
    foreach file $missing { fail "missing input $file" }
    finish
}

# kit and macro liberty of the one corner
# the kit's lvt, rvt and slvt views warn of timing groups on output ports, and
# the fast corner's of arcs on cells that the design never uses
suppress_msg 1212 1111
# an ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, because
# the condition of its falling-only arc disables the default arc. registers
# behind the tile's gates would go untimed in shift mode, so the condition is
# dropped from a copy of the sequential views, as the sign-off command does.
set liberty_dir [file join $checks_dir liberty]
file mkdir $liberty_dir
guarded {
    foreach library $kit_libraries {
        if {[string match *_SEQ_* [file tail $library]]} {
            set file [open $library]
            set text [read $file]
            close $file
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set library [file join $liberty_dir [file tail $library]]
            set file [open $library w]
            puts -nonewline $file $text
            close $file
        }
        read_liberty $library
    }
    foreach library $macro_libraries { read_liberty $library }
}

# netlists, the block as a module from its own netlist
guarded {
    if {$tile_dir ne ""} {
        set block [module_name $tile_netlist]
        read_verilog $tile_netlist
    }
    read_verilog $top_netlist
    link_design $design
}
set block_instances {}
if {$tile_dir ne ""} {
    set block_instances [get_cells -hierarchical -filter "ref_name == $block"]
    if {![llength $block_instances]} { fail "$design holds no instance of $block" }
}
note "design $design, [llength [get_cells -hierarchical *]] instances, [llength $block_instances] of them blocks"

# parasitics of the top, and of each block where it stands
guarded {
    read_parasitics $top_spef
    foreach instance $block_instances { read_parasitics $tile_spef -path [get_full_name $instance] }
}

# constraints as sign-off reads them, with a built tree
set ::clock_tree_built 1
set before [llength $messages]
guarded { read_sdc $sdc }
foreach line [lrange $messages $before end] { fail "$sdc: $line" }
set messages [lrange $messages 0 $before-1]
guarded {
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
}

# every loaded net annotated, as sign-off demands. a driver with no load has no
# wire to extract, such as the tree's dummy loads and unread input ports.
proc wire_loads {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr count }
        }
        $edges finish
    }
    return $count
}

set text [guarded { report_parasitic_annotation -report_unannotated }]
set unannotated {}
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} { set pin [sta::get_port_pin [get_ports $name]] }
    if {![llength $pin] || [wire_loads $pin]} { lappend unannotated $name } else { incr unloaded }
}
note "parasitics: [llength $unannotated] loaded drivers unannotated, $unloaded without load"
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers of loaded nets without parasitics: [lrange $unannotated 0 9]"
}
