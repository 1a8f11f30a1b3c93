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
# Database and both corners
# ======================================================================

# Hold is repaired at SS and FF together, so the Liberty is read here per
# corner rather than through the one-corner platform script.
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

# The tree is built without non-default rules, because repair_timing after
# the tree can stop on them (ODB-0445).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none

# ======================================================================
# Divider ahead of the lclk tree
# ======================================================================

# The divider flop is moved from its leaf onto the output of the first
# lclk buffer. hclk then starts early, and its own tree can meet the mean
# arrival of the lclk registers.
set mux_select [$block findITerm u_hclk_div/u_clk_mux/B1]
set select_inv [[[$mux_select getNet] getFirstOutput] getInst]
set divider    [[[[$select_inv findITerm A] getNet] getFirstOutput] getInst]
set divider_clock [$divider findITerm CLK]

# The port also drives the delay chain of the register tree, so the root
# buffer is taken by its name.
set first_buffer ""
foreach iterm [[$block findNet lclk] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
        set first_buffer [$iterm getInst]
    }
}
if {$first_buffer eq ""} {
    stop_flow "no root buffer found on lclk"
}
set root_net [[$first_buffer findITerm Y] getNet]
puts "divider [$divider getName] moved from [[$divider_clock getNet] getName] to [$root_net getName]"
$divider_clock disconnect
$divider_clock connect $root_net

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

set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}

repair_timing -hold -hold_margin 10 -max_buffer_percent 15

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

set dbu [$block getDefUnits]
proc cell_area {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

set hold_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        lappend hold_buffers $inst
    }
}
set cell_total [cell_area [$block getInsts]]
set hold_area  [cell_area $hold_buffers]

set summary [open $build_dir/reports/cts_summary.rpt w]
puts $summary [format "%-24s %12d" instances [llength [$block getInsts]]]
puts $summary [format "%-24s %12.1f" cell_area_um2 $cell_total]
puts $summary [format "%-24s %12d" hold_buffers [llength $hold_buffers]]
puts $summary [format "%-24s %12.1f" hold_area_um2 $hold_area]
puts $summary [format "%-24s %12.2f" hold_area_pct [expr {100.0 * $hold_area / $cell_total}]]

# ======================================================================
# Insertion delay and skew per clock
# ======================================================================

foreach clock {lclk hclk} {
    foreach corner {SS FF} {
        puts $summary [format "%-24s %12.1f" insertion_mean_${clock}_${corner}_ps [mean_clock_arrival $clock $corner]]
    }
}
report_clock_latency -clocks [get_clocks {lclk hclk}] -digits 1 > $build_dir/reports/cts_latency.rpt
foreach corner {SS FF} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $build_dir/reports/cts_latency.rpt
}

# ======================================================================
# Slack per clock and corner
# ======================================================================

foreach corner {SS FF} {
    foreach {check delay} {setup max hold min} {
        foreach clock [all_clocks] {
            set name  [get_name $clock]
            set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group $name -group_path_count 1]
            if {[llength $worst] == 0} {
                puts $summary [format "%-24s %12s" ${check}_wns_${name}_${corner}_ps none]
                continue
            }
            puts $summary [format "%-24s %12.1f" ${check}_wns_${name}_${corner}_ps [get_property [lindex $worst 0] slack]]
        }
    }
}
close $summary

foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/cts_electrical.rpt
