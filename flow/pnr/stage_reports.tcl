# ----------------------------------------------------------------------
# stage_reports.tcl       stage summary of one corner
# ----------------------------------------------------------------------

proc cell_area {insts} {
    set dbu [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Hold buffers are the cells that repair_timing -hold names hold*.
proc hold_buffers {block} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    return $buffers
}

# One line a figure: instances, area, hold buffers, mean insertion of each
# clock that reaches registers, worst setup and hold slack of each clock.
proc write_stage_summary {file_name corner} {
    set block [ord::get_db_block]
    set insts [$block getInsts]
    set holds [hold_buffers $block]
    set total [cell_area $insts]
    set hold_area [cell_area $holds]

    set summary [open $file_name w]
    puts $summary [format "%-28s %12d" instances [llength $insts]]
    puts $summary [format "%-28s %12.1f" cell_area_um2 $total]
    puts $summary [format "%-28s %12d" hold_buffers [llength $holds]]
    puts $summary [format "%-28s %12.1f" hold_area_um2 $hold_area]
    puts $summary [format "%-28s %12.2f" hold_area_pct [expr {100.0 * $hold_area / $total}]]

    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[catch {mean_clock_arrival $name} mean]} {
            set mean none
        }
        if {[string is double -strict $mean]} {
            puts $summary [format "%-28s %12.1f" insertion_mean_${name}_${corner}_ps $mean]
        }
    }

    foreach {check delay} {setup max hold min} {
        foreach clock [all_clocks] {
            set name  [get_name $clock]
            set worst [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1]
            if {[llength $worst] == 0} {
                puts $summary [format "%-28s %12s" ${check}_wns_${name}_${corner}_ps none]
                continue
            }
            puts $summary [format "%-28s %12.1f" ${check}_wns_${name}_${corner}_ps [get_property [lindex $worst 0] slack]]
        }
    }
    close $summary
}
