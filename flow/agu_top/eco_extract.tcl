source flow/common/flow.tcl

# parasitics of a routed database, in a session of its own, because the
# extraction drops the router's patches from the database that it reads.
# EXTRACT_STAGE names the database and EXTRACT_SPEF the file written.
read_stage $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
