source flow/common/flow.tcl

# one corner a session, or every view gets the slow corner's clock to output
set kit_corner $::env(VIEW_CORNER)
dict for {name kit} $corners {
    if {$kit eq $kit_corner} { read_libraries $name }
}
read_stage $::env(VIEW_STAGE)

# parasitics of the routed tile, kept with the views, or estimated on the placed tile
set view_dir [file join $build_dir $::env(VIEW_DIR)]
file mkdir $view_dir
set_wire_parasitics
set routed [expr {$::env(VIEW_STAGE) eq "6_final"}]
if {$routed} {
    read_extracted_parasitics [file join $view_dir agu_tile_$kit_corner.spef]
} else {
    estimate_parasitics -placement
}

# write_timing_model counts a port's driving cell into every arc, so the views
# are written without one. the routed tile's clocks are propagated, so that its
# views carry the tree's insertion delay. the placed tile has no tree yet, and
# its clocks stay ideal.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built $routed
read_flow_constraints

# A view holds one value an arc, taken at one slew at each port, and
# write_timing_model sets every set_timing_derate aside while it times the
# block. With neither, a descriptor input's first buffer was timed at 0 ps of
# slew instead of the 153 ps that the broadcast delivers at SS, the tile's OCV
# was left out, and the view read 31 ps kinder than flat timing (run record
# R12). So the delays are annotated with the derate, and each data port gets
# the slew of the routed top of R12, the median over the eight tiles' pins.
# The input arcs take the clock at the end of the tiles' range that is
# pessimistic for the check that the corner serves, setup at SS and TT and
# hold at FF.
#
# The clock to output arcs serve hold at every corner, since hold binds on
# them: flat timing of R16 read hold from the tiles' outputs into the top at
# -2.8 ps and up at SS, and setup at 394 ps and up. They take the early
# delays and the sharp end of the clock's slew. Written for setup at SS (late
# delays at 206 ps of clock slew), they read hold from u_tile4's outputs 68 ps
# kinder than flat timing (run record R17); written so, 6 ps harder. Setup
# through them is then read about 50 ps kind at SS, which flat timing covers.
set slews [dict get {
    SS {descriptor 136 lane 34 control 105 inputs_clock 24 outputs_clock 24}
    TT {descriptor 92 lane 22 control 86 inputs_clock 17 outputs_clock 17}
    FF {descriptor 67 lane 16 control 68 inputs_clock 195 outputs_clock 13}
} $kit_corner]
set_input_transition [dict get $slews descriptor] [get_ports {in_base* in_stride* in_booth* in_records* in_swizzle in_raw in_index_shift* in_elem_shift*}]
set_input_transition [dict get $slews lane] [get_ports {in_index* in_offset* in_mask* in_imm* in_soffset* scan_in*}]
set_input_transition [dict get $slews control] [get_ports {hold in_valid rst_n scan_en}]

# delays scaled by the constraints' 0.95 early and 1.05 late, or early alone
proc write_side {side clock_slew late_scale} {
    global kit_corner view_dir
    sta::remove_delay_slew_annotations
    set_input_transition $clock_slew [get_ports clk]
    set sdf [file join $view_dir agu_tile_${kit_corner}_$side.sdf]
    write_sdf -no_timestamp -no_version -digits 4 $sdf
    set file [open $sdf]
    set lines [split [read $file] \n]
    close $file
    set derated {}
    foreach line $lines {
        if {[regexp {\((IOPATH|INTERCONNECT) } $line]} {
            while {[regexp -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line span early late]} {
                set early [expr {[string range $line {*}$early] * 0.95}]
                set late [expr {$late_scale eq "early" ? $early : [string range $line {*}$late] * 1.05}]
                set line [string replace $line {*}$span [format "<%.4f::%.4f>" $early $late]]
            }
            set line [string map {< ( > )} $line]
        }
        lappend derated $line
    }
    set file [open $sdf w]
    puts -nonewline $file [join $derated \n]
    close $file

    # the kit's cells carry no sdf_cond, so their conditional arcs can't be
    # annotated. each keeps its own delay, and the unconditional arc beside
    # it, which is the slowest, carries the derate.
    suppress_message STA 191
    read_sdf $sdf
    unsuppress_message STA 191

    set lib [file join $view_dir agu_tile_${kit_corner}_$side.lib]
    write_timing_model -library_name agu_tile_$kit_corner -cell_name agu_tile $lib
    set file [open $lib]
    set text [read $file]
    close $file
    return $text
}

# pin groups of a written view, by name
proc pin_groups {text} {
    set groups {}
    set name ""
    foreach line [split $text \n] {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} { set body {} }
        if {$name ne ""} {
            lappend body $line
            if {$line eq "    \}"} {
                dict set groups $name [join $body \n]
                set name ""
            }
        }
    }
    return $groups
}

set inputs_text [write_side inputs [dict get $slews inputs_clock] late]
set outputs_text [write_side outputs [dict get $slews outputs_clock] early]

# input pins from the first run, output pins from the second
set view $inputs_text
set outputs [pin_groups $outputs_text]
set replaced 0
dict for {name group} [pin_groups $inputs_text] {
    if {![string match "*direction : output;*" $group]} continue
    set at [string first $group $view]
    set view [string replace $view $at [expr {$at + [string length $group] - 1}] [dict get $outputs $name]]
    incr replaced
}
if {!$replaced} { error "no output pin found in the written view" }
set file [open [file join $view_dir agu_tile_$kit_corner.lib] w]
puts -nonewline $file $view
close $file
