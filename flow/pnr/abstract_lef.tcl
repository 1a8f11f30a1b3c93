# ----------------------------------------------------------------------
# abstract_lef.tcl        lane LEF from the placed partition
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
source [file dirname [file normalize [info script]]]/platform.tcl

read_db $build_dir/3_place.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/cdr_lane.lef
