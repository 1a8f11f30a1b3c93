# ----------------------------------------------------------------------
# corners.tcl             top hold repair at SS and FF together
# ----------------------------------------------------------------------

# Hold at FF is repaired here with SS loaded as well, so that repair_timing
# keeps every delay it adds within the SS setup slack of the same pins. A
# shift hold pass at FF alone put three HB4xp67 at the root of scan_en and
# broke shift setup into the falling-edge registers' SE pins by 343 ps at
# SS (run 16). The top has no generated clock, so the two corners' clock
# latencies stay apart.

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC)
set pass       $::env(PASS)
set_thread_count $::env(THREADS)

source $script_dir/checks.tcl
source $script_dir/$design.settings.tcl

# ======================================================================
# Technology and cells at SS and FF
# ======================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_lef $platform_dir/lef/$sram.lef
}
read_lef $::env(LANE_VIEWS)/cdr_lane.lef

set corners {SS FF}
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach sram {fakeram_256x64 fakeram7_128x64} {
        read_liberty -corner $corner $lib_dir/$sram.lib
    }
    read_liberty -corner $corner $::env(LANE_VIEWS)/cdr_lane_$corner.lib
}

# ======================================================================
# Routed database and its extraction
# ======================================================================

read_db $::env(INPUT_DB)
source $script_dir/rc.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The parasitics come before the SDC, so that the port delays count from
# the extracted mean clock arrival, as in sign-off.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_checked_sdc $sdc_file

proc write_hold_summary {file_name} {
    set summary [open $file_name w]
    foreach corner $::corners {
        foreach {check delay} {setup max hold min} {
            set slack none
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
                set value [get_property $path slack]
                if {$slack eq "none" || $value < $slack} {
                    set slack $value
                }
            }
            if {$slack ne "none"} {
                set slack [format %.1f $slack]
            }
            set violators [llength [find_timing_paths -path_delay $delay -corner $corner \
                -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
            puts $summary [format "%-28s %12s %8d" ${check}_wns_${corner}_ps $slack $violators]
        }
    }
    close $summary
}

write_hold_summary $build_dir/reports/hold_${pass}_before.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end \
    > $build_dir/reports/hold_${pass}_before_FF_ends.rpt

# ======================================================================
# Hold repair, or setup relief on the last pass
# ======================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The last pass mends setup misses that a hold buffer causes. The hold
# passes keep SS setup at 0 in this session's view, and after their ECO
# routing an HB4xp67 on l3_slc_vld left the partition pin 1.8 ps short at
# sign-off (run 19). Each delay cell on a failing path is swapped for the
# smallest one that still keeps hold at every corner within the ECO
# margin. Swapped for the largest one that met setup here (HB3xp67, 26.7 ps
# of slack), the path still missed by 0.9 ps in flat timing, which reads
# the partition's clock gate enable behind that pin.
set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return 1e6
    }
    return $slack
}

# A path found before a swap is stale after it, and reading it again
# crashed OpenSTA in getProperty (run 22). Each endpoint's path is found
# afresh, and its hold buffers are listed before any of them is swapped.
proc relieve_hold_buffers {} {
    global delay_cells
    set swaps 0
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [get_property $path endpoint]
    }
    foreach endpoint $endpoints {
        set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
        if {$path eq ""} {
            continue
        }
        set buffers {}
        foreach point [get_property $path points] {
            set inst [get_cells -quiet -of_objects [get_property $point pin]]
            if {$inst ne "" && [string match hold* [get_full_name $inst]]
                && [get_full_name $inst] ni $buffers} {
                lappend buffers [get_full_name $inst]
            }
        }
        foreach name $buffers {
            set inst [get_cells $name]
            set original [get_property $inst ref_name]
            set index [lsearch -exact $delay_cells $original]
            if {$index < 0 || [pin_slack $endpoint max] >= 0} {
                continue
            }
            set output [get_pins -of_objects $inst -filter "direction == output"]
            set chosen $original
            foreach cell [lreverse [lrange $delay_cells [expr {$index + 1}] end]] {
                replace_cell $inst [lindex [get_lib_cells */$cell] 0]
                if {[pin_slack $endpoint max] >= 0 && [pin_slack $output min] >= $::eco_hold_margin_ps} {
                    set chosen $cell
                    break
                }
            }
            if {$chosen eq $original} {
                replace_cell $inst [lindex [get_lib_cells */$original] 0]
                puts "[get_full_name $inst]: no smaller delay cell meets both setup and hold"
            } else {
                puts [format "%s: %s to %s, setup %.1f ps at [get_full_name $endpoint]" \
                    [get_full_name $inst] $original $chosen [pin_slack $endpoint max]]
                incr swaps
            }
        }
    }
    puts "Delay cells swapped for setup: $swaps"
}

# A setup miss with no delay cell on its path is repaired by sizing and
# threshold swaps only, so that no net changes its topology and the ECO
# routing leaves the wires as extracted. The hold buffers are held. The
# second build of run 19 left the east bus leg 14.9 ps short after the
# electrical pass's ECO routing (nb_out[16], INVx1 and BUFx2 drivers on
# the leg) and 28.3 ps short at sign-off, since the relief above changes
# only delay cells. The margin of 30 ps covers the 9.4 ps by which
# sign-off read that leg worse than the flow's final extraction did in
# the same build. A size that breaks hold within the ECO margin, and
# makes it worse than before, goes back to its former cell.
proc output_hold {cell} {
    set slack 1e6
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [pin_slack $pin min])}]
    }
    return $slack
}

proc size_for_setup {} {
    global block
    set held [get_cells -quiet hold*]
    if {[llength $held] > 0} {
        set_dont_touch $held
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_size_down -skip_pin_swap
    set sized 0
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        set cell [get_cells $name]
        set sized_master [[$inst getMaster] getName]
        set sized_hold [output_hold $cell]
        if {$sized_hold >= $::eco_hold_margin_ps} {
            incr sized
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */[dict get $masters $name]] 0]
        set former_hold [output_hold $cell]
        if {$sized_hold >= $former_hold - 0.5} {
            replace_cell $cell [lindex [get_lib_cells */$sized_master] 0]
            incr sized
        } else {
            puts [format "%s: back to %s, hold %.1f ps sized, %.1f ps before" $name \
                [dict get $masters $name] $sized_hold $former_hold]
            incr reverted
        }
    }
    if {[llength $held] > 0} {
        unset_dont_touch $held
    }
    puts "Cells sized for setup: $sized, sizes reverted for hold: $reverted"
}

global_route -start_incremental
if {$pass eq "setup"} {
    relieve_hold_buffers
    size_for_setup
} else {
    repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 5
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "ECO ($pass, SS and FF): [llength $changed] cells added or resized"

# Only new and resized cells may move.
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
detailed_route -output_drc $build_dir/reports/hold_${pass}_drc.rpt -verbose 1

check_supply_pins $block
write_db $::env(OUTPUT_DB)
