source flow/common/flow.tcl

read_stage $::env(VIEW_STAGE)

set view_dir [file join $build_dir $::env(VIEW_DIR)]
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers [file join $view_dir agu_tile.lef]
