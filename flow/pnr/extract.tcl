# ----------------------------------------------------------------------
# extract.tcl             parasitics of a routed database
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set_thread_count $::env(THREADS)

source $script_dir/platform.tcl
source $script_dir/level_views.tcl
read_db $::env(INPUT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
