# ----------------------------------------------------------------------
# eco.tcl                 hold repair on extracted parasitics
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC)
set_thread_count $::env(THREADS)

source $script_dir/checks.tcl
source $script_dir/$design.settings.tcl

# ======================================================================
# Routed database at one corner
# ======================================================================

source $script_dir/platform.tcl
source $script_dir/level_views.tcl
read_db $::env(INPUT_DB)
source $script_dir/rc.tcl
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ======================================================================
# Parasitics
# ======================================================================

# Extracted in a session of its own (extract.tcl), because extraction
# drops the router's patches from the database it runs on.
read_spef $::env(SPEF)

source $script_dir/stage_reports.tcl
write_stage_summary $build_dir/reports/eco_before_$corner.rpt $corner

# ======================================================================
# Hold repair
# ======================================================================

# Hold is repaired at this session's corner. Only new and resized cells
# may move: every other placed cell is locked around the legalisation.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Setup is repaired at global route (route.tcl). Here, on a routed
# database, buffering stops at the missing global routes (RSZ-0074) and
# sizing crashes in the router's callback.
global_route -start_incremental

repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 5

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "ECO at $corner: [llength $changed] cells added or resized"

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Nets on the changed cells lose their wires and are routed again. At the
# top the incremental global route reports congestion over the partitions
# (GRT-0116) that detailed routing clears, so it is allowed here.
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/reports/eco_drc_$corner.rpt -verbose 1

check_supply_pins $block
write_db $::env(OUTPUT_DB)
