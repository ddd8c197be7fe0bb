source flow/common/flow.tcl

read_kit_lefs
read_libraries slow
read_verilog [file join $build_dir synth.v]
link_design agu_tile

# outline
# the core holds the synthesized cells at 60% once scan, register clones, the
# clock tree and repair have added a quarter. the tile's width and height then
# make the row of eight tiles and the top's south strip and north band a 5:1
# die.
set utilization 0.60
set growth 0.25
set margin 1.08

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * (1.0 + $growth) / $utilization}]

# width from the strip: tile_count * width + channels = ratio * (height + strip + band)
proc strip_width {height} {
    global strip_ratio tile_count tile_channel south_strip north_band
    expr {($strip_ratio * ($height + $south_strip + $north_band) - ($tile_count - 1) * $tile_channel) / $tile_count}
}
set low 10.0
set high 200.0
while {$high - $low > 0.01} {
    set height [expr {($low + $high) / 2}]
    set width [strip_width $height]
    if {($width - 2 * $margin) * ($height - 2 * $margin) > $core_area} { set high $height } else { set low $height }
}

# die on the pin and site grid, rows in pairs
set width [expr {ceil([strip_width $high] / 0.432) * 0.432}]
set height [expr {ceil($high / 0.54) * 0.54}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

set report [open [file join $reports_dir floorplan.txt] w]
puts $report [format "synthesized cell area %.1f um2, core area %.1f um2 needed" $cell_area $core_area]
puts $report [format "die %.3f x %.3f um, core margin %.2f um" $width $height $margin]
puts $report [format "synthesized utilization %.1f%%" [expr {100.0 * $cell_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
close $report

write_stage
