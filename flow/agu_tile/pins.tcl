source flow/common/flow.tcl

read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set margin 1.08

# port names of a bus in bit order, or a scalar port
proc bus {name {low 0} {count 0}} {
    global block
    if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
    set names {}
    for {set bit $low} {$count == 0 || $bit < $low + $count} {incr bit} {
        if {[$block findBTerm "$name\[$bit\]"] eq "NULL"} break
        lappend names "$name\[$bit\]"
    }
    if {![llength $names]} { error "no port $name" }
    return $names
}

# pins spread evenly over an edge between two offsets along it, in list order
proc place_along {edge names start end} {
    global width height
    set count [llength $names]
    set step [expr {($end - $start) / $count}]
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set pitch 0.048
    set offset 0.012
    set depth 0.096
    set index 0
    foreach name $names {
        set along [expr {$offset + round(($start + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
        switch $edge {
            south { set location [list $along [expr {$depth / 2}]] }
            north { set location [list $along [expr {$height - $depth / 2}]] }
            west  { set location [list [expr {$depth / 2}] $along] }
            east  { set location [list [expr {$width - $depth / 2}] $along] }
        }
        set size [expr {$edge in {north south} ? [list 0.024 $depth] : [list $depth 0.024]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# lanes side by side in lane order, shared pins in the middle, each group's
# share of an edge in proportion to its pin count
proc place_edge {edge groups} {
    global width margin
    set total 0
    foreach group $groups { incr total [llength $group] }
    set start $margin
    foreach group $groups {
        set end [expr {$start + ($width - 2 * $margin) * [llength $group] / $total}]
        place_along $edge $group $start $end
        set start $end
    }
}

set lanes 4

# south: operands, lane by lane, and the instruction fields
set south {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend south [concat [bus in_index [expr {32 * $lane}] 32] [bus in_offset [expr {32 * $lane}] 32] [bus in_mask $lane 1]]
}
set instruction [concat [bus in_imm] [bus in_soffset]]
place_edge south [linsert $south 2 $instruction]

# north: results lane by lane, descriptor and control in the middle, clk at the centre
set north {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend north [concat [bus out_line [expr {41 * $lane}] 41] [bus out_byte [expr {7 * $lane}] 7] \
        [bus out_live $lane 1] [bus out_oor $lane 1] [bus out_straddle $lane 1]]
}
set descriptor [concat [bus in_base] [bus in_stride] [bus in_booth] [bus in_records] \
    [bus in_swizzle] [bus in_raw] [bus in_index_shift] [bus in_elem_shift]]
set half [expr {[llength $descriptor] / 2}]
set middle [concat [lrange $descriptor 0 [expr {$half - 1}]] {hold in_valid clk rst_n out_valid} [lrange $descriptor $half end]]
place_edge north [linsert $north 2 $middle]

# scan: chain c enters on the west and leaves on the east at the height of its quarter
set chains 4
for {set chain 0} {$chain < $chains} {incr chain} {
    set low [expr {$margin + ($height - 2 * $margin) * $chain / $chains}]
    set high [expr {$margin + ($height - 2 * $margin) * ($chain + 1) / $chains}]
    place_along west [list "scan_in\[$chain\]"] $low $high
    place_along east [list "scan_out\[$chain\]"] $low $high
}
place_along west {scan_en} [expr {$height / 2 - 1}] [expr {$height / 2 + 1}]

# every port placed
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { error "[$bterm getName] is not placed" }
    }
    if {![llength [$bterm getBPins]]} { error "[$bterm getName] has no pin" }
}

write_stage
