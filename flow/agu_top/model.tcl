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
set_wire_parasitics
file mkdir [file join $build_dir views]
read_extracted_parasitics [file join $build_dir views agu_top_$kit_corner.spef]

# written without driving cells and with propagated clocks, as for the tile
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_flow_constraints

write_timing_model -library_name agu_top_$kit_corner -cell_name agu_top [file join $build_dir views agu_top_$kit_corner.lib]
