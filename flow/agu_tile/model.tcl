source flow/common/flow.tcl

# one corner a session, or every view gets the slow corner's clock to output
set kit_corner $::env(VIEW_CORNER)
dict for {name kit} $corners {
    if {$kit eq $kit_corner} { read_libraries $name }
}
read_stage 6_final

# parasitics of the routed tile, kept with the views
set_wire_parasitics
file mkdir [file join $build_dir views]
read_extracted_parasitics [file join $build_dir views agu_tile_$kit_corner.spef]

# write_timing_model counts a port's driving cell into every arc, so the views
# are written without one. the clocks are propagated, so that the views carry
# the tree's insertion delay.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_flow_constraints

write_timing_model -library_name agu_tile_$kit_corner -cell_name agu_tile [file join $build_dir views agu_tile_$kit_corner.lib]
