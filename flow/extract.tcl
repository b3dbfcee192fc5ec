# ----------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set_thread_count $thread_count

# Extraction rewrites the router's patches in the database, and a later
# detailed route on that database fails, so it runs in a session of its
# own that saves nothing but the SPEF
read_db $::env(EXTRACT_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
