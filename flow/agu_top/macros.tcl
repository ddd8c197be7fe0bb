source flow/common/flow.tcl
source flow/agu_top/strip.tcl

read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre [expr {($core_x0 + $core_x1) / 2}]

# the grid of the floorplan, where sites, rows and the M4 and M5 tracks meet
set block_grid_x 0.432
set block_grid_y 2.16

proc snap {value grid direction} {
    set steps [expr {$value / $grid}]
    switch $direction {
        up { set steps [expr {ceil($steps - 1e-6)}] }
        down { set steps [expr {floor($steps + 1e-6)}] }
        near { set steps [expr {round($steps)}] }
    }
    expr {$steps * $grid}
}

# instances of a master in the dictionary order of their names
proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
    }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $found]] { lappend sorted [dict get $found $name] }
    return $sorted
}

proc width_of {inst} {
    global dbu
    expr {double([[$inst getMaster] getWidth]) / $dbu}
}

proc height_of {inst} {
    global dbu
    expr {double([[$inst getMaster] getHeight]) / $dbu}
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# signal pins of a macro whose net reaches other instances or ports
proc used_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr count }
    }
    return $count
}

# tile row: u_tileN is the Nth from the west, the row centred on the core
set tiles [instances_of agu_tile]
set tile_count [llength $tiles]
set tile_width [width_of [lindex $tiles 0]]
set tile_height [height_of [lindex $tiles 0]]
set tile_pitch [snap [expr {$tile_width + $tile_channel}] $block_grid_x up]
set row_width [expr {$tile_count * $tile_pitch - ($tile_pitch - $tile_width)}]
set row_west [snap [expr {$centre - $row_width / 2}] $block_grid_x near]
set tile_bottom [snap [expr {$core_y0 + $top_south_strip}] $block_grid_y up]
foreach tile $tiles {
    regexp {(\d+)$} [$tile getName] match index
    place $tile [expr {$row_west + $index * $tile_pitch}] $tile_bottom R0
}

# macro row along the top of the core
set queues [instances_of fakeram7_64x256]
set tables [instances_of fakeram7_128x64]
set queue_width [width_of [lindex $queues 0]]
set queue_height [height_of [lindex $queues 0]]
set table_width [width_of [lindex $tables 0]]
set macro_bottom [snap [expr {$core_y1 - $queue_height}] $block_grid_y down]

# descriptor table at the centre, pins facing each other across the decode
# The gap holds five hold buffers on each of the 146 table inputs and the
# decode, about 70 um2, at half density beside the 21.6 um macros, and a halo
# on either side. The gaps are half as wide again as that count, since the
# centre of the row overflowed at global route with the clock tree and the
# hold buffers in it (run record R09).
set table_gap 12.96
lassign $tables table_west table_east
place $table_west [snap [expr {$centre - $table_gap / 2 - $table_width}] $block_grid_x down] $macro_bottom MY
place $table_east [snap [expr {$centre + $table_gap / 2}] $block_grid_x up] $macro_bottom R0

# queue banks either side of the centre, pins facing it
# Both macros of a bank share their address net, and the bank named first goes
# west. The inner macro holds the 256 low bits of an entry and the outer one
# the 87 high bits, whose nets then cross the inner macro. Between the table
# and each inner macro there is room for five hold buffers on each of its 264
# inputs and for the prefetch registers. The rows between the macros of a bank
# take the 475 hold buffers of the outer macro's inputs.
set table_queue_gap 15.12
set centre_width [expr {2 * $table_width + $table_gap + 2 * $table_queue_gap}]
set bank_gap 6.48
set banks {}
foreach queue $queues {
    dict lappend banks [[$queue findITerm {addr_in[0]}] getNet] $queue
}
set pairs {}
foreach {net pair} $banks {
    lappend pairs [lsort -command {apply {{a b} {expr {[used_pins $b] - [used_pins $a]}}}} $pair]
}
lassign $pairs west_bank east_bank

lassign $west_bank inner outer
set inner_x [snap [expr {$centre - $centre_width / 2 - $queue_width}] $block_grid_x down]
place $inner $inner_x $macro_bottom MY
place $outer [snap [expr {$inner_x - $bank_gap - $queue_width}] $block_grid_x down] $macro_bottom MY

lassign $east_bank inner outer
set inner_x [snap [expr {$centre + $centre_width / 2}] $block_grid_x up]
place $inner $inner_x $macro_bottom R0
place $outer [snap [expr {$inner_x + $queue_width + $bank_gap}] $block_grid_x up] $macro_bottom R0

# rows around the blocks, taps and end caps
# The halo keeps cells off the block edges, where the SRAM pins on M4 and the
# tile's edge pins need the tracks for access.
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# no rows in the channels between tiles
# The placer filled the centre channel with the 128 descriptor-write data
# flops, and the nets from the pins under the centre tiles then crowded the
# south strip's horizontal tracks to reach them (global-route overflow 455).
# Without rows there, those flops go to the north band, which the nets reach
# straight over the tiles on M7.
for {set index 1} {$index < $tile_count} {incr index} {
    set west_edge [[[lindex $tiles [expr {$index - 1}]] getBBox] xMax]
    set east_edge [[[lindex $tiles $index] getBBox] xMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge} { odb::dbRow_destroy $row }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} &&
            [$box xMin] >= $west_edge && [$box xMax] <= $east_edge} {
            odb::dbInst_destroy $inst
        }
    }
}

set report [open [file join $reports_dir macros.txt] w]
foreach inst [concat $tiles $tables $queues] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-16s %-3s %9.3f %8.3f %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set first [[lindex $tiles 0] getBBox]
set second [[lindex $tiles 1] getBBox]
puts $report [format "channel between tiles %.3f um" [expr {double([$second xMin] - [$first xMax]) / $dbu}]]
close $report

write_stage
