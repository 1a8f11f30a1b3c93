# ----------------------------------------------------------------------
# check_floorplan.tcl     placed design against floorplan and scan targets
# ----------------------------------------------------------------------

set design $::env(DESIGN)
source flow/pnr/$design.settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(DEF)]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_lef $platform_dir/lef/fakeram7_128x64.lef
    read_def $::env(DEF)
} else {
    read_db $::env(ODB)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {name pass detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ======================================================================
# Targets of the specification
# ======================================================================

set utilization_target 0.54
set growth_target      1.15
set channel_limit_um   12.0
set chain_limit_target 400
set layer_targets      [dict create cdr_lane {M2 M6} cdr_quad {M2 M7}]

# ======================================================================
# Routing layers
# ======================================================================

lassign [dict get $layer_targets $design] min_layer max_layer
verdict routing_layers [expr {$min_routing_layer eq $min_layer && $max_routing_layer eq $max_layer}] \
    "flow $min_routing_layer-$max_routing_layer, target $min_layer-$max_layer"

set tech [[ord::get_db] getTech]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
# Supply pins are the grid's own (M6 at the partition, M9 at the top).
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] \
    "[llength $high_pins] pins above $max_layer [lrange $high_pins 0 4]"

# ======================================================================
# Pin sides
# ======================================================================

# Port name patterns by edge, from the port tables of the interface
# document. Supply pins are not signal ports and are left out.
set sides [dict create \
    cdr_lane {south {lclk rst_n slc_* afe_*} north {cfg_* gt_* mon_* scan_* test_mode}} \
    cdr_quad {south {lclk* l?_*} west {nb_in*} east {nb_out*} \
              north {fclk fab_rst_n rclk reg_rst_n rp_* scan_* test_mode}}]

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set distance [dict create \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set expected ""
    dict for {side patterns} [dict get $sides $design] {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected ne $edge} {
        lappend misplaced "$name on $edge, expected [expr {$expected eq {} ? {none} : $expected}]"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

if {$design eq "cdr_lane"} {
    set previous -1
    set ordered 1
    for {set k 0} {$k < 48} {incr k} {
        set bterm [$block findBTerm "slc_err\[[expr {6 * $k}]\]"]
        set x [[$bterm getBBox] xMin]
        if {$x <= $previous} {
            set ordered 0
        }
        set previous $x
    }
    verdict slicer_order $ordered "slicer positions west to east in order"
}

# ======================================================================
# Macros, orientation, keep-outs and channels
# ======================================================================

set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match fakeram* $cell]} {
        lappend srams $inst
    } elseif {$cell eq "cdr_lane"} {
        lappend partitions $inst
    }
}

set bad_orient {}
foreach inst [concat $srams $partitions] {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
}
verdict macro_orientation [expr {[llength $bad_orient] == 0}] \
    "[llength [concat $srams $partitions]] macros, [llength $bad_orient] not R0 or MY $bad_orient"

# No standard cell may stand within the halo of an SRAM.
set halo [expr {round($macro_halo_um * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
        set keepout [$sram getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
            && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            incr intruders
        }
    }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells within $macro_halo_um um of an SRAM"

if {$design eq "cdr_quad"} {
    set ordered [lsort -integer -index 1 [lmap inst $partitions {list $inst [[$inst getBBox] xMin]}]]
    set widest 0.0
    set overlap 0
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        set gap [um [expr {[[[lindex $ordered $i 0] getBBox] xMin] - [[[lindex $ordered [expr {$i - 1}] 0] getBBox] xMax]}]]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0} {
            set overlap 1
        }
    }
    verdict channels [expr {[llength $partitions] == 4 && !$overlap && $widest <= $channel_limit_um}] \
        "[llength $partitions] partitions, widest channel [format %.2f $widest] um"
}

# ======================================================================
# Utilization
# ======================================================================

# The outline leaves 15% of the cell area for buffering, repair and the
# clock tree, so a placed partition is expected at 54% / 1.15 = 47%, and
# may not pass 54% before those steps. The 2 point margin below covers
# the outline's rounding to row pairs and 0.432 um steps and the taps.
if {$design eq "cdr_lane"} {
    verdict utilization_setting [expr {$target_utilization == $utilization_target && $growth_allowance == $growth_target}] \
        "flow $target_utilization / $growth_allowance"
    # Fill and decap, placed after routing, are not logic.
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    set floor [expr {100.0 * $utilization_target / $growth_target - 2.0}]
    set ceiling [expr {100.0 * $utilization_target}]
    verdict utilization [expr {$utilization >= $floor && $utilization <= $ceiling}] \
        [format "%.2f%% placed, band %.1f%% to %.1f%%" $utilization $floor $ceiling]
}

# ======================================================================
# Scan chains
# ======================================================================

# Chains are traced through the netlist from scan_in to scan_out, through
# lockup latches, buffers and hold buffers. At the top a chain passes through a
# partition from its scan_in[j] to its scan_out[j], and the partition's
# own chain length is taken from its scan report. At the partition each
# chain leaves room for the top's flops on the same top chain.
set lane_length [dict create]
if {$design eq "cdr_quad"} {
    set lane_report ""
    if {[info exists ::env(ODB)]} {
        set lane_report [file join [file dirname [file dirname $::env(ODB)]] cdr_lane reports scan_chains.rpt]
    }
    if {$lane_report ne "" && [file exists $lane_report]} {
        set file [open $lane_report]
        foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
            if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain flops]} {
                dict set lane_length $chain $flops
            }
        }
        close $file
    }
    verdict partition_chains [expr {[dict size $lane_length] == 16}] \
        "[dict size $lane_length] partition chains read from $lane_report"
}

# From a net, the next scan element is found through buffers only: a
# scan input, a lockup latch, a partition's scan_in or the scan_out port.
# Repair buffers may sit on a scan hop and also drive functional loads.
proc next_scan_element {net port_name} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port_name} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set pin  [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                return [list flop $inst]
            } elseif {[string match DLLx1* $cell] && $pin eq "D"} {
                return [list latch $inst]
            } elseif {$cell eq "cdr_lane" && [string match scan_in* $pin]} {
                return [list partition $iterm]
            } elseif {([string match BUFx* $cell] || [string match HB* $cell]) && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return {}
}

set room [expr {$design eq "cdr_lane" ? $chain_limit_target - $top_flops_per_chain : $chain_limit_target}]
set longest 0
set broken {}
for {set c 0} {$c < $scan_chains} {incr c} {
    set port [$block findBTerm "scan_in\[$c\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken $c
        continue
    }
    set net [$port getNet]
    set flops 0
    set ended 0
    for {set step 0} {$step < 2000 && !$ended} {incr step} {
        lassign [next_scan_element $net "scan_out\[$c\]"] kind object
        switch -- $kind {
            port      { set ended 1 }
            flop      { set net [[$object findITerm QN] getNet]; incr flops }
            latch     { set net [[$object findITerm Q] getNet] }
            partition {
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> j
                set net [[[$object getInst] findITerm "scan_out\[$j\]"] getNet]
                incr flops [expr {[dict exists $lane_length $j] ? [dict get $lane_length $j] : 0}]
            }
            default   { break }
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {!$ended} {
        lappend broken $c
    }
    set longest [expr {max($longest, $flops)}]
}
verdict chain_setting [expr {$chain_limit == $chain_limit_target}] "flow limit $chain_limit"
verdict chains [expr {[llength $broken] == 0 && $longest <= $room}] \
    "$scan_chains chains, longest $longest flops (room $room), [llength $broken] broken [lrange $broken 0 7]"

# ======================================================================
# Verdict
# ======================================================================

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
