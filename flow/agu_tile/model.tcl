source flow/common/flow.tcl

# one corner a session, or every view gets the slow corner's clock to output
set kit_corner $::env(VIEW_CORNER)
dict for {name kit} $corners {
    if {$kit eq $kit_corner} { read_libraries $name }
}
read_stage place

# write_timing_model counts a port's driving cell into every arc, so the views are written without one
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_flow_constraints
set_wire_parasitics
estimate_parasitics -placement

file mkdir [file join $build_dir views]
write_timing_model -library_name agu_tile_$kit_corner -cell_name agu_tile [file join $build_dir views agu_tile_$kit_corner.lib]
