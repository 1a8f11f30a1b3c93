# ----------------------------------------------------------------------
# hold.tcl                hold repair at one corner after the tree
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC)
set_thread_count $::env(THREADS)

source $script_dir/checks.tcl
source $script_dir/$design.settings.tcl

# ======================================================================
# Database at one corner
# ======================================================================

# One corner a session, so that the divided clock carries this corner's
# latency up to its divider. The make rule runs FF, then SS.
source $script_dir/platform.tcl
source $script_dir/level_views.tcl
read_db $::env(INPUT_DB)
source $script_dir/rc.tcl
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set block [ord::get_db_block]

set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# ======================================================================
# Hold repair
# ======================================================================

# At the top the lane-register trees stand early until the clock ECO
# after detailed route brings them to the partitions' mean, so hold into
# the partitions is left to the hold ECO that follows it.
if {$design eq "cdr_quad"} {
    set_false_path -hold -to [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
}

# The margin covers the change from placement estimates to extracted
# wires. Setup is kept: repair stops short of a setup miss.
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

check_supply_pins $block
write_db $::env(OUTPUT_DB)

# ======================================================================
# Reports
# ======================================================================

source $script_dir/stage_reports.tcl
write_stage_summary $build_dir/reports/hold_summary_$corner.rpt $corner
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/hold_paths_$corner.rpt
