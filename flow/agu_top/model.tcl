source flow/common/flow.tcl

# one corner a session, or every view gets the slow corner's clock to output
set kit_corner $::env(VIEW_CORNER)
dict for {name kit} $corners {
    if {$kit eq $kit_corner} { read_libraries $name }
}
read_liberty [file join $platform_dir lib NLDM fakeram7_128x64.lib]
read_liberty [file join $platform_dir lib NLDM fakeram7_64x256.lib]
read_liberty [file join $::env(TILE_VIEW_DIR) agu_tile_$kit_corner.lib]
read_stage 6_final

# parasitics of the routed top, kept with the views
set view_dir [file join $build_dir views]
file mkdir $view_dir
set_wire_parasitics
read_extracted_parasitics [file join $view_dir agu_top_$kit_corner.spef]

# functional constraints with propagated clocks and scan_en held at 0
set ::clock_tree_built 1
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]

# The outputs' drivers go into the SDF at the load of their own nets alone,
# since a clock-to-output table adds the load on the pin itself. Written at
# the constraints' 4 fF, the arcs would count it twice. sta keeps the port
# load that stood when the SPEF was read, so the SPEF is read again.
set_load 0 [all_outputs]
read_spef [file join $view_dir agu_top_$kit_corner.spef]

# Delays as sign-off times them, with each input still driven by the
# constraints' cell on its routed net. Without the cell the wire from clk to
# the clock root would take an ideal source's delay.
set driven_sdf [file join $view_dir agu_top_${kit_corner}_driven.sdf]
write_sdf -no_timestamp -no_version -digits 4 $driven_sdf

# Each input, clk included, takes the slew that the constraints' driving cell
# gives on its own load, and then loses the cell, because write_timing_model
# would count the cell's delay into every arc. sta has no command that removes
# a driving cell, so a null cell replaces it.
set slews {}
foreach port [all_inputs] {
    foreach side {min max} {
        foreach edge {rise fall} {
            dict set slews [get_full_name $port] $side $edge [get_property $port slew_${side}_$edge]
        }
    }
}
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    dict for {side edges} [dict get $slews [get_full_name $port]] {
        dict for {edge slew} $edges {
            set_input_transition -$side -$edge $slew $port
        }
    }
}
puts "input slews from [dict size $slews] ports"

# load of each output's own net
set net_loads {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set net [sta::find_net [$net getName]]
    dict set net_loads $name [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# The chip's BUFx2 drives a view pin as a lumped load, and sta times a
# driving cell at its delay into that load less its delay into none. In the
# SDF that delay on the routed net is part of the wire from each input, so the
# lumped part is taken off there, and the chip adds it back.
proc table_value {table slew load} {
    lassign $table slews loads rows
    set value 0.0
    foreach axis {slew load} {
        set points [set ${axis}s]
        set at [expr {[llength $points] - 2}]
        while {$at > 0 && [lindex $points $at] > [set $axis]} { incr at -1 }
        set low($axis) $at
        set fraction($axis) [expr {([set $axis] - [lindex $points $at]) / double([lindex $points $at+1] - [lindex $points $at])}]
    }
    foreach i {0 1} {
        foreach j {0 1} {
            set weight [expr {($i ? $fraction(slew) : 1 - $fraction(slew)) * ($j ? $fraction(load) : 1 - $fraction(load))}]
            set value [expr {$value + $weight * [lindex $rows $low(slew)+$i $low(load)+$j]}]
        }
    }
    return $value
}

set driver_cell BUFx2_ASAP7_75t_L
set library_file [lsearch -inline [corner_libraries $kit_corner] *_INVBUF_LVT_*]
set file [open $library_file rb]
if {[string match *.gz $library_file]} { zlib push gunzip $file }
set text [read $file]
close $file
set cell_text [string range $text [string first "cell ($driver_cell)" $text] end]
set driver_tables {}
foreach {edge group} {rise cell_rise fall cell_fall} {
    set pattern [string map [list GROUP $group] {GROUP \([^)]*\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^)]+)\)}]
    if {![regexp $pattern $cell_text -> slews loads values]} { error "no $group table of $driver_cell in $library_file" }
    set rows [lmap row [regexp -all -inline {"[^"]+"} $values] { split [string map {"\"" "" " " ""} $row] , }]
    dict set driver_tables $edge [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $loads] ,] $rows]
}

set input_loads {}
set lumped_delays {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [sta::find_net [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    dict set input_loads $name $load
    foreach edge {rise fall} {
        set table [dict get $driver_tables $edge]
        dict set lumped_delays $name $edge [expr {[table_value $table 0 $load] - [table_value $table 0 0]}]
    }
}
puts [format "clk driver into %.2f fF: %.2f ps rise, %.2f ps fall" [dict get $input_loads clk] {*}[dict values [dict get $lumped_delays clk]]]

# Delays derated as the constraints do, the SRAMs' twice, go into a written
# SDF that is read back, since write_timing_model sets the derates aside. With
# late_delays early, both sides carry the early delays. The SDF's timing checks
# are dropped, since sta reads a check's late value back for the early side as
# well, and a hold check would take the setup side's slews.
proc write_side {side late_delays} {
    global kit_corner view_dir driven_sdf lumped_delays
    set sdf [file join $view_dir agu_top_${kit_corner}_$side.sdf]
    set file [open $driven_sdf]
    set lines [split [read $file] \n]
    close $file
    set derated {}
    set derates {0.95 1.05}
    set checks 0
    foreach line $lines {
        if {$line eq "  (TIMINGCHECK"} { set checks 1 }
        if {$checks} {
            if {$line eq "  )"} { set checks 0 }
            continue
        }
        if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
            set derates [expr {[string match fakeram7_* $cell] ? {0.90 1.10} : {0.95 1.05}}]
        }
        if {[regexp {\((IOPATH|INTERCONNECT) (\S+) } $line -> kind from]} {
            lassign $derates early_derate late_derate
            set lumped {}
            if {$kind eq "INTERCONNECT" && [dict exists $lumped_delays $from]} {
                set lumped [dict values [dict get $lumped_delays $from]]
            }
            set triple 0
            while {[regexp -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line span early late]} {
                set offset [expr {$triple < [llength $lumped] ? [lindex $lumped $triple] : 0.0}]
                incr triple
                set early [expr {([string range $line {*}$early] - $offset) * $early_derate}]
                set late [expr {$late_delays eq "early" ? $early : ([string range $line {*}$late] - $offset) * $late_derate}]
                set line [string replace $line {*}$span [format "<%.4f::%.4f>" $early $late]]
            }
            set line [string map {< ( > )} $line]
        }
        lappend derated $line
    }
    set file [open $sdf w]
    puts -nonewline $file [join $derated \n]
    close $file

    # the kit's logic cells carry no sdf_cond, so their conditional arcs can't
    # be annotated. each keeps its own delay, and the unconditional arc beside
    # it, which is the slowest, carries the derate.
    suppress_message STA 191
    read_sdf $sdf
    unsuppress_message STA 191

    set lib [file join $view_dir agu_top_${kit_corner}_$side.lib]
    write_timing_model -library_name agu_top_$kit_corner -cell_name agu_top $lib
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

# An input's setup and hold arcs each hold their own value, late data against
# the early clock and the reverse, so they serve both checks. A clock-to-output
# arc holds one table, so each corner gets two views, the hold view with the
# outputs of the early pass and the setup view (_late) with those of the late
# pass. The chip reads them as its min and max libraries.
set inputs_text [write_side inputs late]
set outputs_text [write_side outputs early]

# write_timing_model builds a clock-to-output table from the arc's delay and
# the driver's Liberty delay for the load on the pin, counted from the pin's
# own capacitance instead of the load of the driver's net and without the
# derate that the rest of the arc carries. Each table is moved onto that net's
# load and its slope derated.
proc interpolate {loads values load} {
    set at 1
    while {$at < [llength $loads] - 1 && [lindex $loads $at] < $load} { incr at }
    lassign [lrange $loads [expr {$at - 1}] $at] load_0 load_1
    lassign [lrange $values [expr {$at - 1}] $at] value_0 value_1
    return [expr {$value_0 + ($value_1 - $value_0) * ($load - $load_0) / ($load_1 - $load_0)}]
}

proc rebase_load_tables {group net_load derate} {
    set rebased {}
    set table ""
    foreach line [split $group \n] {
        regexp {capacitance : ([-0-9.]+);} $line -> own_load
        if {[regexp {^\s+cell_(rise|fall)\(} $line]} {
            set table delay
            set loads {}
        }
        if {$table eq "delay" && [regexp {index_1\("([^"]+)"\)} $line -> loads]} {
            set loads [split [string map {" " ""} $loads] ,]
        }
        if {$table eq "delay" && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} {
            set values [split $values ,]
            set table ""
            if {[llength $values] > 1} {
                if {[llength $loads] != [llength $values]} { error "unreadable delay table in\n$group" }
                set base [interpolate $loads $values $own_load]
                set net [interpolate $loads $values $net_load]
                set moved [lmap load $loads {
                    format %.5f [expr {$base + $derate * ([interpolate $loads $values [expr {$net_load + $load}]] - $net)}]
                }]
                set line $head[join $moved ,]$tail
            }
        }
        lappend rebased $line
    }
    return [join $rebased \n]
}

# the lumped loads must be the view's own pin loads
dict for {name group} [pin_groups $inputs_text] {
    if {![dict exists $input_loads $name]} continue
    regexp {capacitance : ([-0-9.]+);} $group -> capacitance
    if {abs($capacitance - [dict get $input_loads $name]) > 0.001} {
        error "$name: view pin load $capacitance fF, driver timed into [dict get $input_loads $name] fF"
    }
}

# input pins from the first run, output pins from the second
set view $inputs_text
set outputs [pin_groups $outputs_text]
set replaced 0
dict for {name group} [pin_groups $inputs_text] {
    if {![string match "*direction : output;*" $group]} continue
    set at [string first $group $view]
    set output [rebase_load_tables [dict get $outputs $name] [dict get $net_loads $name] 0.95]
    set view [string replace $view $at [expr {$at + [string length $group] - 1}] $output]
    incr replaced
}
if {!$replaced} { error "no output pin found in the written view" }
set file [open [file join $view_dir agu_top_$kit_corner.lib] w]
puts -nonewline $file $view
close $file

# setup view
set late $inputs_text
dict for {name group} [pin_groups $inputs_text] {
    if {![string match "*direction : output;*" $group]} continue
    set at [string first $group $late]
    set output [rebase_load_tables $group [dict get $net_loads $name] 1.05]
    set late [string replace $late $at [expr {$at + [string length $group] - 1}] $output]
}
if {![regsub "^library \\(agu_top_$kit_corner\\)" $late "library (agu_top_${kit_corner}_late)" late]} {
    error "no library group in the written view"
}
set file [open [file join $view_dir agu_top_${kit_corner}_late.lib] w]
puts -nonewline $file $late
close $file
