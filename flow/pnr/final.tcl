# ----------------------------------------------------------------------
# final.tcl               fill, extraction and hand-off files
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC)
set_thread_count $::env(THREADS)

source $script_dir/checks.tcl
source $script_dir/$design.settings.tcl
source $script_dir/platform.tcl
source $script_dir/level_views.tcl
read_db $build_dir/5_eco.odb
source $script_dir/rc.tcl
set block [ord::get_db_block]

# ======================================================================
# Fill
# ======================================================================

# Each threshold flavour has its own implant, so gaps beside it take fill
# of the same flavour.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins $block

# ======================================================================
# Hand-off files
# ======================================================================

# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# ======================================================================
# Extraction
# ======================================================================

# ASAP7 has one set of extraction rules. The same parasitics are written
# under each corner's name, so that every reader finds its corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_corner {SS TT FF} {
    write_spef $build_dir/6_final_$spef_corner.spef
}
read_spef $build_dir/6_final_SS.spef

# The SDC is read after the extraction. The port delays count from the
# mean clock arrival at read time, and without wire parasitics that picks
# another reference register (sclk hold at rp_wdata read 49 ps short).
set ::clock_tree_built 1
read_checked_sdc $sdc_file

source $script_dir/stage_reports.tcl
write_stage_summary $build_dir/reports/final_summary_$corner.rpt $corner
report_checks -path_delay min_max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/final_paths_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/final_electrical.rpt
