# ----------------------------------------------------------------------
# cts.tcl                 clock trees, timing and hold repair
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC)
set_thread_count $::env(THREADS)

source $script_dir/checks.tcl
source $script_dir/$design.settings.tcl

# ======================================================================
# Database, SS only
# ======================================================================

# The tree and setup repair run at SS alone. With several corners in one
# session the divided clock takes the slow latency up to its divider at
# FF too, so hold is repaired later, one corner a session (hold.tcl).
source $script_dir/platform.tcl
source $script_dir/level_views.tcl
read_db $build_dir/3_place.odb
source $script_dir/rc.tcl
read_checked_sdc $sdc_file
set block [ord::get_db_block]

# ======================================================================
# Clock trees
# ======================================================================

# Clock nets run on M4 to M6. The tree is estimated with M5 (19 ohm/um)
# in place of the platform's clock wire of 51 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# sclk shares the lclk port and stops the tree builder (CTS-0114). It is
# removed for the build and comes back with the SDC read below.
delete_clock [get_clocks sclk]

# Level hooks around the build (divider at the partition, SRAM clock
# pins at the top)
source $script_dir/$design.clock.tcl
before_tree $block

# The tree is built without non-default rules, because repair_timing after
# the tree can stop on them (ODB-0445). SLVT buffers keep the insertion
# inside the partition's share of the lane clock budget.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none

after_tree $block

# ======================================================================
# Port budgets on the built tree
# ======================================================================

# The port budgets are taken again at the mean arrival of the registers,
# now that the clocks are propagated.
set ::clock_tree_built 1
read_checked_sdc $sdc_file
estimate_parasitics -placement

# ======================================================================
# Timing and hold repair
# ======================================================================

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# ======================================================================
# Checks and checkpoint
# ======================================================================

check_constrained $build_dir/reports/cts_check_setup.rpt
check_supply_pins $block
write_db $build_dir/4_cts.odb

# ======================================================================
# Reports
# ======================================================================

source $script_dir/stage_reports.tcl
write_stage_summary $build_dir/reports/cts_summary.rpt $corner
report_clock_latency -clocks [all_clocks] -digits 1 > $build_dir/reports/cts_latency.rpt
report_clock_skew -setup -digits 1 >> $build_dir/reports/cts_latency.rpt
report_checks -path_delay min_max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/cts_electrical.rpt
