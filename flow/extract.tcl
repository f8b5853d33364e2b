# ----------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed stage, in a session of its own
# ----------------------------------------------------------------------

source flow/common.tcl

# Extraction drops the router's patches from the database in memory, so
# it runs in a session that writes nothing else.
set stage $::env(EXTRACT_STAGE)
read_libraries_corners
read_db $build_dir/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
