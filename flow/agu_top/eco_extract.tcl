source flow/common/flow.tcl

# parasitics of the routed database, in a session of its own, because the
# extraction drops the router's patches from the database that it reads
read_stage route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir eco_route.spef]
