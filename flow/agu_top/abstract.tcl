source flow/common/flow.tcl

read_stage 6_final

file mkdir [file join $build_dir views]
write_abstract_lef -bloat_occupied_layers [file join $build_dir views agu_top.lef]
