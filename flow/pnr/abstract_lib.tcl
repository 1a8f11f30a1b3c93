# ----------------------------------------------------------------------
# abstract_lib.tcl        block timing model for one corner
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $script_dir/platform.tcl
source $script_dir/checks.tcl
source $script_dir/level_views.tcl

read_db $build_dir/6_final.odb
source $script_dir/rc.tcl

# The SDC has no set_driving_cell. A driving cell on the clock port would
# be counted into every arc and make hold at the top look better than it is.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
read_spef $build_dir/6_final_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib
