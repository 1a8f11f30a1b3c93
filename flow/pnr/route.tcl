# ----------------------------------------------------------------------
# route.tcl               global and detailed routing
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC)
set_thread_count $::env(THREADS)

source $script_dir/checks.tcl
source $script_dir/$design.settings.tcl

# ======================================================================
# Database at SS
# ======================================================================

source $script_dir/platform.tcl
source $script_dir/level_views.tcl
read_db $build_dir/4_hold.odb
source $script_dir/rc.tcl
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set block [ord::get_db_block]

# ======================================================================
# Global route
# ======================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

tee -variable route_log [list global_route -verbose \
    -congestion_report_file $build_dir/reports/route_congestion.rpt]
set route_report [open $build_dir/reports/route_global.rpt w]
puts $route_report $route_log
close $route_report

set overflow ""
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> resource demand usage max_h max_v total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    stop_flow "no congestion table in $build_dir/reports/route_global.rpt"
}

set summary [open $build_dir/reports/route_summary.rpt w]
puts $summary [format "%-28s %8.2f" route_usage_pct $usage]
puts $summary [format "%-28s %8d" route_overflow $overflow]
close $summary
if {$overflow > 0} {
    stop_flow "global route overflow $overflow, see $build_dir/reports/route_congestion.rpt"
}

# ======================================================================
# Setup repair on global routes
# ======================================================================

# Hold buffers added after the tree lengthen some lclk to hclk paths, so
# setup is repaired again here, ahead of detailed route. No buffer is
# removed, to keep hold.
estimate_parasitics -global_routing
source $script_dir/stage_reports.tcl
write_stage_summary $build_dir/reports/route_global_summary.rpt $corner

# The placement's wire estimate takes the platform's mean layer RC, and a
# long wire on M2 to M4 can have several times that resistance: at the top
# a 177 um bus net reached 1.1 ns of slew at SS. Slew and capacitance are
# repaired on the global routes first.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
write_stage_summary $build_dir/reports/route_repaired_summary.rpt $corner
write_db $build_dir/5_route_global.odb

# ======================================================================
# Detailed route
# ======================================================================

# detailed_route refuses its own layer options (DRT-0509) and takes the
# layers of set_routing_layers.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Each violation in the router's report opens with a "violation type" line.
set drc_count 0
set drc_file [open $build_dir/reports/route_drc.rpt r]
foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
        incr drc_count
    }
}
close $drc_file

set summary [open $build_dir/reports/route_summary.rpt a]
puts $summary [format "%-28s %8d" drc_violations $drc_count]
close $summary

check_supply_pins $block
write_db $build_dir/5_route.odb
