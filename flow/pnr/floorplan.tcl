# ----------------------------------------------------------------------
# floorplan.tcl           outline, pins, taps, scan swap, power grid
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
file mkdir $build_dir/reports

# ======================================================================
# Netlist
# ======================================================================

if {$design eq "cdr_quad"} {
    read_lef $::env(LANE_LEF)
    read_liberty $::env(LANE_LIB)
}
read_verilog $netlist
link_design $design
source $script_dir/rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ======================================================================
# Cell area from the netlist
# ======================================================================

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
}
set flops [llength [all_registers -edge_triggered -cells]]
puts [format "Synthesized cell area  %10.1f um2" $cell_area]
puts [format "Registers              %10d" $flops]
puts [format "Macro area             %10.1f um2" $macro_area]

# ======================================================================
# Outline, rows and tracks
# ======================================================================

source $script_dir/$design.outline.tcl

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

set outline_report [open $build_dir/reports/outline.rpt w]
puts $outline_report [format "design          %s" $design]
puts $outline_report [format "cell_area_um2   %.1f" $cell_area]
puts $outline_report [format "registers       %d" $flops]
puts $outline_report [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $outline_report [format "core_um         %.3f x %.3f" {*}$core_size]
close $outline_report

# ======================================================================
# Macros and pins
# ======================================================================

source $script_dir/$design.pins.tcl

# ======================================================================
# Scan flop swap
# ======================================================================

source $script_dir/scan_swap.tcl

# ======================================================================
# Taps
# ======================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_um \
    -halo_width_y $macro_halo_um

# ======================================================================
# Power grid
# ======================================================================

source $script_dir/$design.grid.tcl

# ======================================================================
# Checks and checkpoint
# ======================================================================

read_checked_sdc $sdc_file
check_constrained $build_dir/reports/floorplan_check_setup.rpt 1
check_supply_pins $block
check_macros $block {R0 MY}

write_db $build_dir/2_floorplan.odb
