# ----------------------------------------------------------------------
# place_reports.tcl       placement-stage area, timing and congestion
# ----------------------------------------------------------------------

set dbu  [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set placed 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    incr placed
}

set summary [open $build_dir/reports/place_summary.rpt w]
puts $summary [format "%-24s %12d" placed_instances $placed]
puts $summary [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %12.1f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %12.1f" core_area_um2 $core_area]
puts $summary [format "%-24s %12.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ======================================================================
# Setup per clock
# ======================================================================

foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $worst] == 0} {
        puts $summary [format "%-24s %12s" wns_${name}_ps none]
        continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay max -path_group $name \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $summary [format "%-24s %12.1f" wns_${name}_ps $wns]
    puts $summary [format "%-24s %12.1f" tns_${name}_ps $tns]
    puts $summary [format "%-24s %12d" failing_${name} [llength $failing]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $build_dir/reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/place_electrical.rpt

# ======================================================================
# Congestion
# ======================================================================

# A trial global route judges congestion only; the checkpoint above holds
# no routes. Its resource and overflow tables are printed only with
# -verbose, and the congestion file is written only when a tile overflows.
# The stock 50 rip-up rounds are kept. At the top the first routes cross
# the partitions, where M2 to M6 have no capacity, and 10 rounds still left
# 17,212 overflows that 19 rounds cleared.
tee -variable route_log [list global_route -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/place_congestion.rpt]
set route_report [open $build_dir/reports/place_global_route.rpt w]
puts $route_report $route_log
close $route_report

set overflow ""
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> resource demand usage max_h max_v total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    stop_flow "no congestion table in $build_dir/reports/place_global_route.rpt"
}
set summary [open $build_dir/reports/place_summary.rpt a]
puts $summary [format "%-24s %12.2f" route_usage_pct $usage]
puts $summary [format "%-24s %12d" route_overflow $overflow]
close $summary

# ======================================================================
# Layout picture
# ======================================================================

# Supply nets are hidden, or the straps cover the cells.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/reports/place_layout.png
