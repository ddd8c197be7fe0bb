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

write_timing_model -library_name agu_tile_$kit_corner -cell_name agu_tile [file join $view_dir agu_tile_$kit_corner.lib]
