source flow/scripts/platform.tcl

# Extraction in a session of its own, since it drops the router's patches
# from the database in memory
read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
