source flow/common/flow.tcl

read_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set centre [expr {$die_x1 / 2}]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# operand lanes straight under their tile
# Tile t takes lanes t*L to t*L+L-1 on its own south pins, so op_index and
# op_offset bit t*32*L+k and op_mask bit t*L+k stand on the x of the tile's
# in_index, in_offset and in_mask bit k, with the operand registers between.
set pin_length 0.24
foreach tile [instances_of agu_tile] {
    regexp {(\d+)$} [$tile getName] match index
    set lanes [llength [lsearch -all -glob [lmap iterm [$tile getITerms] {[$iterm getMTerm] getName}] {in_mask*}]]
    foreach iterm [$tile getITerms] {
        if {![regexp {^in_(index|offset|mask)\[(\d+)\]$} [[$iterm getMTerm] getName] match field bit]} continue
        set width [expr {$field eq "mask" ? 1 : 32}]
        set port "op_$field\[[expr {$index * $width * $lanes + $bit}]\]"
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} { set layer [$tech findLayer M5] }
        set x [um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
        place_pin -pin_name $port -layer [$layer getName] -location [list $x [expr {$pin_length / 2}]] \
            -pin_size [list [um [$layer getWidth]] $pin_length] -force_to_die_boundary
    }
}

# the centre of the band lies between the inner queue macros
set west_edges {}
set east_edges {}
foreach queue [instances_of fakeram7_64x256] {
    set box [$queue getBBox]
    if {[um [$box xMax]] < $centre} { lappend west_edges [um [$box xMax]] } else { lappend east_edges [um [$box xMin]] }
}
set centre_west [tcl::mathfunc::max {*}$west_edges]
set centre_east [tcl::mathfunc::min {*}$east_edges]
set band_bottom [um [[[lindex [instances_of fakeram7_64x256] 0] getBBox] yMin]]

# instruction fields and descriptor writes on the south edge below the centre
# About 200 nets climb from here to the band. Squeezed into the span of the
# inner macros they all took the 6 um channel between the two centre tiles and
# overflowed it. Left to the pin placer inside the span of both centre tiles,
# they packed into 22 um again and overflowed the south strip beside it, so
# they are spread evenly over both tiles, on free M5 tracks between the lane
# pins, and climb on M7.
set centre_tiles {}
foreach tile [instances_of agu_tile] {
    set box [$tile getBBox]
    if {[um [$box xMin]] < $centre + [um [$box getDX]] && [um [$box xMax]] > $centre - [um [$box getDX]]} {
        lappend centre_tiles $box
    }
}
set south_west [tcl::mathfunc::min {*}[lmap box $centre_tiles {um [$box xMin]}]]
set south_east [tcl::mathfunc::max {*}[lmap box $centre_tiles {um [$box xMax]}]]
set south_centre [lsort -dictionary [port_names {op_valid op_ready op_desc* op_imm* op_soffset* op_store op_tag* dw_*}]]

set m5 [$tech findLayer M5]
set pitch [[$block findTrackGrid $m5] getGridX]
set track_step [expr {[lindex $pitch 1] - [lindex $pitch 0]}]
set taken {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] == 0} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
}
set step [expr {($south_east - $south_west) / [llength $south_centre]}]
set index 0
foreach port $south_centre {
    set wanted [expr {round(($south_west + ($index + 0.5) * $step) * $dbu)}]
    set x [lindex $pitch [expr {int(round(double($wanted - [lindex $pitch 0]) / $track_step))}]]
    for {set offset 0} {1} {incr offset} {
        set found ""
        foreach candidate [list [expr {$x + $offset * $track_step}] [expr {$x - $offset * $track_step}]] {
            if {[llength [lmap used $taken { expr {abs($used - $candidate) < 2 * $track_step ? 1 : [continue]} }]] == 0} {
                set found $candidate
                break
            }
        }
        if {$found ne ""} break
    }
    lappend taken $found
    place_pin -pin_name $port -layer M5 -location [list [um $found] [expr {$pin_length / 2}]] \
        -pin_size [list [um [$m5 getWidth]] $pin_length] -force_to_die_boundary
    incr index
}

# requests on the north edge above the centre, clock and reset in the middle
place_pin -pin_name clk -layer M5 -location [list $centre [expr {$die_y1 - $pin_length / 2}]] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
set_io_pin_constraint -pin_names rst_n -region top:[expr {$centre - 1}]-[expr {$centre + 1}]
set_io_pin_constraint -pin_names [port_names rq_*] -region top:$centre_west-$centre_east

# apb along the band and scan along the tile row, both on the west edge
set tile_box [[lindex [instances_of agu_tile] 0] getBBox]
set_io_pin_constraint -pin_names [port_names apb_*] -region left:$band_bottom-$die_y1
set_io_pin_constraint -pin_names [port_names scan_*] -region left:[um [$tile_box yMin]]-[um [$tile_box yMax]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

set report [open [file join $reports_dir pins.txt] w]
foreach side {bottom top left right} { dict set count $side 0 }
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] == 0} { set side bottom } elseif {[$box yMax] == [$die yMax]} { set side top } elseif {[$box xMin] == 0} { set side left } else { set side right }
    dict incr count $side
}
dict for {side number} $count { puts $report "$side $number" }
close $report

write_stage
