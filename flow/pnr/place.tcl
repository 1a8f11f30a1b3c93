# ----------------------------------------------------------------------
# place.tcl               global placement, scan stitching, timing
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set netlist    $::env(NETLIST)
set sdc_file   $::env(SDC)
set_thread_count $::env(THREADS)

source $script_dir/platform.tcl
source $script_dir/checks.tcl
source $script_dir/netlist_query.tcl
source $script_dir/$design.settings.tcl

if {$design eq "cdr_quad"} {
    read_lef $::env(LANE_LEF)
    read_liberty $::env(LANE_LIB)
}
read_db $build_dir/2_floorplan.odb
source $script_dir/rc.tcl
read_checked_sdc $sdc_file
set block [ord::get_db_block]

# ======================================================================
# Global placement
# ======================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left 1 -pad_right 1

# ======================================================================
# Scan chains
# ======================================================================

if {$design eq "cdr_quad"} {
    source $script_dir/cdr_quad.scan.tcl
} else {
    source $script_dir/scan_stitch.tcl
}

# ======================================================================
# Electrical repair and legal placement
# ======================================================================

# Every input that switches meets a buffer, scan inputs included, so the
# ports are buffered after stitching.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
estimate_parasitics -placement

# A clock mux with the 1,088 bus flops on its output was cloned here, and
# the clone grew a tree of its own for the east bus stage, 90 ps ahead of
# the west one. The tree builder buffers the muxes' outputs instead.
set clock_muxes [get_cells -quiet {u_*_mux/u_mux}]
if {[llength $clock_muxes] > 0} {
    set_dont_touch $clock_muxes
}
repair_design
if {[llength $clock_muxes] > 0} {
    unset_dont_touch $clock_muxes
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ======================================================================
# Checks and checkpoint
# ======================================================================

check_constrained $build_dir/reports/place_check_setup.rpt
check_supply_pins $block
check_macros $block {R0 MY}
write_db $build_dir/3_place.odb

# ======================================================================
# Reports at SS
# ======================================================================

source $script_dir/place_reports.tcl
