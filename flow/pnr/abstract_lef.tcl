# ----------------------------------------------------------------------
# abstract_lef.tcl        block LEF from the final layout
# ----------------------------------------------------------------------

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source [file dirname [file normalize [info script]]]/platform.tcl

read_db $build_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
