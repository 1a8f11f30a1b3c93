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
# Database and both corners
# ======================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

define_corners SS FF

proc read_corner_liberty {corner} {
    global lib_dir
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach sram {fakeram_256x64 fakeram7_128x64} {
        read_liberty -corner $corner $lib_dir/$sram.lib
    }
}

read_corner_liberty SS
read_corner_liberty FF
read_db $build_dir/4_cts.odb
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

proc report_slack {summary stage} {
    foreach corner {SS FF} {
        foreach {check delay} {setup max hold min} {
            foreach clock [all_clocks] {
                set name  [get_name $clock]
                set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group $name -group_path_count 1]
                if {[llength $worst] > 0} {
                    puts $summary [format "%-28s %8.1f" ${stage}_${check}_${name}_${corner}_ps [get_property [lindex $worst 0] slack]]
                }
            }
        }
    }
}

# ======================================================================
# Hold repair on routed estimates
# ======================================================================

# Clock latency shifts by tens of picoseconds from the placement estimate
# to the routed tree, which opens hold misses at both corners. Hold is
# repaired again here on global-route parasitics, ahead of detailed route.
estimate_parasitics -global_routing
report_slack $summary grt

set before_hold [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts $summary [format "%-28s %8d" grt_hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]]
report_slack $summary repaired
close $summary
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
