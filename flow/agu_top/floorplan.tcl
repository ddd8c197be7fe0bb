source flow/common/flow.tcl
source flow/agu_top/strip.tcl

read_kit_lefs
read_lef [file join $platform_dir lef fakeram7_128x64.lef]
read_lef [file join $platform_dir lef fakeram7_64x256.lef]
read_lef $::env(TILE_LEF)
read_verilog [file join $build_dir synth.v]
link_design agu_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

proc master_um {master side} {
    global dbu
    expr {double([$master get$side]) / $dbu}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# areas that stand in the top core
set cell_area 0.0
set sram_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[master_um $master Width] * [master_um $master Height]}]
    if {[$master getName] eq "agu_tile"} {
        set tile_area [expr {$tile_area + $area}]
        set tile_master $master
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tile_width [master_um $tile_master Width]
set tile_height [master_um $tile_master Height]
set queue_height [master_um [[ord::get_db] findMaster fakeram7_64x256] Height]

# bus channel under the macros
# Just west of the centre the cut is crossed by 820 collection nets (4 tiles of
# out_valid and 4 lanes of 51 bits), 179 broadcast nets (173 descriptor and
# operand fields, 4 hold copies, reset and scan enable) and 183 nets of the
# outer queue macro: 1,182 nets, or 1,576 tracks at the router's 75%.
# Over the inner queue macro only M6 runs across, 731 tracks less 6% for the
# grid's M6 straps, so 687. Below the macros M2 counts at half for pin access
# and the rails (11.1 tracks/um), M4 at 20.8 and M6 at 14.7 after the straps,
# so 46.6 tracks/um. (1,576 - 687) / 46.6 = 19.1 um.
# That count leaves out the clock tree and the hold buffers. With them, global
# routing overflowed by 2,789 in this channel and between the macros at the
# centre of the row (run record R09), and nets went around through the tiles.
# The channel gets half as many horizontal tracks again.
set bus_channel 28.08

# Blocks stand on a grid of 0.432 um in x and 2.16 um in y, where the sites and
# rows meet the M4 and M5 tracks, so their edge pins are on track.
set block_grid_x 0.432
set block_grid_y 2.16

# height: south strip, tile row, bus channel, queue macros
# The south and north pins reach 0.24 um into the die on M5. With one row of
# margin, pdngen left out the via stacks of the outer rail wherever a pin
# stood beside them, and VSS dropped 6% along the operand pins (run record
# R09). Two rows keep the rails' vias clear of the pins.
set margin_x $block_grid_x
set margin_y [expr {2 * $row_height}]
set tile_bottom [snap_up [expr {$margin_y + $top_south_strip}] $block_grid_y]
set macro_bottom [snap_up [expr {$tile_bottom + $tile_height + $bus_channel}] $block_grid_y]
set core_top [snap_up [expr {$macro_bottom + $queue_height}] $row_height]
set core_height [expr {$core_top - $margin_y}]

# width: the outline fixed at RTL freeze, which was sized for 52% utilization
# with the top's cells grown by 70% until routing (specification, Sizes and
# margins). The width is not derived again from the netlist, or a change of
# the RTL would move the outline.
set die_width 652.320
set core_width [expr {$die_width - 2 * $margin_x}]
set utilization 0.52
set growth 0.70
set core_area [expr {($cell_area * (1.0 + $growth) + $sram_area + $tile_area) / $utilization}]

# The tile row is centred with channels of tile_channel between the tiles.
set tile_pitch [snap_up [expr {$tile_width + $tile_channel}] $block_grid_x]
set row_width [expr {$tile_count * $tile_width + ($tile_count - 1) * ($tile_pitch - $tile_width)}]
if {$core_width < $row_width} { error "the tile row ($row_width um) is wider than the core ($core_width um)" }

set die_height [expr {$core_top + $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
source [file join $platform_dir openRoad make_tracks.tcl]

set report [open [file join $reports_dir floorplan.txt] w]
puts $report [format "cells %.1f um2 synthesized, SRAM macros %.1f um2, tiles %.1f um2" $cell_area $sram_area $tile_area]
puts $report [format "tile %.3f x %.3f um" $tile_width $tile_height]
puts $report [format "core %.3f x %.3f um, %.1f um2 needed at %.0f%% with %.0f%% growth" $core_width $core_height $core_area [expr {100 * $utilization}] [expr {100 * $growth}]]
puts $report [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "south strip %.2f um, tile row at %.2f um, bus channel %.2f um, macro row at %.2f um" [expr {$tile_bottom - $margin_y}] $tile_bottom [expr {$macro_bottom - $tile_bottom - $tile_height}] $macro_bottom]
puts $report [format "channel between tiles %.3f um, %.3f um at each end of the row" [expr {$tile_pitch - $tile_width}] [expr {($core_width - $row_width) / 2}]]
puts $report [format "utilization of the synthesized netlist %.1f%%" [expr {100 * ($cell_area + $sram_area + $tile_area) / ($core_width * $core_height)}]]
close $report

write_stage
