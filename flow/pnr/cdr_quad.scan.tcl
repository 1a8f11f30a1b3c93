# ----------------------------------------------------------------------
# cdr_quad.scan.tcl       top scan chains through the partitions
# ----------------------------------------------------------------------

# The RTL wires top scan_in[16 * i + j] straight to partition i's
# scan_in[j]. Stitching moves the partition input behind the top's
# falling-edge flops of that lane, so they head the chain. After the
# partition's scan_out[j] come the fclk and rclk flops, and last the
# top's rising-edge flops of the lane, so that every chain ends on its
# lane clock, as scan_out is timed in functional mode.

source $script_dir/scan_procs.tcl

set dbu          [$block getDefUnits]
set band_height  [expr {5 * $dbu}]
set lanes        4
set lane_chains  [expr {$scan_chains / $lanes}]

# ======================================================================
# Partition chain lengths
# ======================================================================

set lane_report [file join [file dirname $build_dir] cdr_lane reports scan_chains.rpt]
if {![file exists $lane_report]} {
    stop_flow "partition chain report $lane_report not found"
}
set file [open $lane_report]
set lines [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
set lane_length [dict create]
foreach line $lines {
    if {![regexp {^(\d+)\s+(\d+)\s} $line -> chain flops]} {
        stop_flow "unparsed line in $lane_report: $line"
    }
    dict set lane_length $chain $flops
}
if {[dict size $lane_length] != $lane_chains} {
    stop_flow "[dict size $lane_length] partition chains in $lane_report, $lane_chains expected"
}

# ======================================================================
# Top scan flops by domain and edge
# ======================================================================

set first_stages [sync_first_stages $netlist $design $block]

# A synchronizer's first stage may feed nothing but its second stage, so
# the second stage follows it in the chain.
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 2} {incr level} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {$load eq $inst || ![$iterm isInputSignal]} {
                    continue
                }
                if {[$load findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                    return $load
                }
                set output [$load getFirstOutput]
                if {$output ne "NULL"} {
                    lappend next_nets [$output getNet]
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

# sync_first_stages also names a second stage whose inverter lies outside
# the synchronizer. Only a stage followed by another of its own
# synchronizer is a first stage.
set paired_stages [dict create]
foreach name [dict keys $first_stages] {
    set inst [$block findInst $name]
    set second [next_stage $inst]
    if {$second ne "" && [file dirname [$second getName]] eq [file dirname $name]} {
        dict set paired_stages $name $second
    }
}
set first_stages $paired_stages
puts "Synchronizer first stages: [dict size $first_stages]"

proc pair_sync_stages {insts first_stages} {
    set second_of [dict create]
    foreach inst $insts {
        set name [$inst getName]
        if {![dict exists $first_stages $name]} {
            continue
        }
        set second [dict get $first_stages $name]
        if {[lsearch -exact $insts $second] < 0} {
            stop_flow "the second stage of $name is in another clock domain"
        }
        dict set second_of $name $second
    }
    set seconds [dict values $second_of]
    set ordered {}
    foreach inst $insts {
        if {[lsearch -exact $seconds $inst] >= 0} {
            continue
        }
        lappend ordered $inst
        if {[dict exists $second_of [$inst getName]]} {
            lappend ordered [dict get $second_of [$inst getName]]
        }
    }
    return $ordered
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    dict lappend domains [flop_domain $inst] $inst
}

proc edge_order {insts band_height} {
    set falling {}
    set rising {}
    foreach inst $insts {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    return [pair_sync_stages [concat [serpentine $falling $band_height] [serpentine $rising $band_height]] \
                $::first_stages]
}

# Splits an ordered list into count runs of nearly equal length. A run
# never ends between the two stages of a synchronizer.
proc split_even {items count} {
    set runs {}
    set total [llength $items]
    set first 0
    for {set k 0} {$k < $count} {incr k} {
        set last [expr {($k + 1) * $total / $count - 1}]
        if {$last >= 0 && $last < $total - 1 && [dict exists $::first_stages [[lindex $items $last] getName]]} {
            incr last
        }
        set last [expr {max($last, $first - 1)}]
        lappend runs [lrange $items $first $last]
        set first [expr {$last + 1}]
    }
    return $runs
}

# ======================================================================
# Flops per chain
# ======================================================================

for {set c 0} {$c < $scan_chains} {incr c} {
    set top_flops($c) {}
}

set lane_domains {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set domain lclk$lane
    lappend lane_domains $domain
    if {![dict exists $domains $domain]} {
        continue
    }
    set runs [split_even [edge_order [dict get $domains $domain] $band_height] $lane_chains]
    for {set j 0} {$j < $lane_chains} {incr j} {
        set top_flops([expr {$lane * $lane_chains + $j}]) [lindex $runs $j]
    }
}

# The fclk and rclk flops go to the chains of the nearest partition, so
# that the bus columns join the outer lanes' chains and no hop crosses
# the die.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set box [[$block findInst u_lane$lane] getBBox]
    set lane_center($lane) [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest($lane) {}
}
foreach domain [lsort [dict keys $domains]] {
    if {$domain in $lane_domains} {
        continue
    }
    foreach inst [dict get $domains $domain] {
        lassign [inst_center $inst] x y
        set best 0
        for {set lane 1} {$lane < $lanes} {incr lane} {
            if {abs($x - $lane_center($lane)) < abs($x - $lane_center($best))} {
                set best $lane
            }
        }
        dict lappend nearest($best) $domain $inst
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set shared {}
    foreach domain [lsort [dict keys $nearest($lane)]] {
        lappend shared {*}[edge_order [dict get $nearest($lane) $domain] $band_height]
    }
    set runs [split_even $shared $lane_chains]
    for {set j 0} {$j < $lane_chains} {incr j} {
        set shared_flops([expr {$lane * $lane_chains + $j}]) [lindex $runs $j]
    }
}

# ======================================================================
# Stitching
# ======================================================================

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# A lockup latch is placed at the flop that it feeds, so that its output,
# which leaves half a period after the source's edge, has a short wire.
proc add_lockup {block master name source_net clock_net x y} {
    set latch [odb::dbInst_create $block $master $name]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $source_net
    [$latch findITerm CLK] connect $clock_net
    set output_net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output_net
    return $output_net
}

set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %9s %9s %7s %8s  %s" chain partition top total lockups domains]
set longest 0
set lockup_count 0
set tie_nets {}
for {set c 0} {$c < $scan_chains} {incr c} {
    set lane [expr {$c / $lane_chains}]
    set j    [expr {$c % $lane_chains}]
    # Falling-edge flops ahead of the partition, then the shared domains,
    # then the lane's rising-edge flops
    set partition [$block findInst u_lane$lane]
    set head {}
    set tail {}
    foreach inst $top_flops($c) {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend head $inst
        } else {
            lappend tail $inst
        }
    }
    set rest [concat $shared_flops($c) $tail]
    set chain [concat $head $rest]
    if {[llength $rest] > 0 && [dict exists $first_stages [[lindex $rest end] getName]]} {
        stop_flow "chain $c would end on the synchronizer stage [[lindex $rest end] getName]"
    }
    set head_pin [$partition findITerm "scan_in\[$j\]"]
    set source_net [$head_pin getNet]
    if {$source_net eq "NULL"} {
        stop_flow "u_lane$lane/scan_in\[$j\] is not connected"
    }
    $head_pin disconnect
    foreach inst $head {
        [$inst findITerm SI] connect $source_net
        set source_net [[$inst findITerm QN] getNet]
    }
    $head_pin connect $source_net

    # Partition tail
    set tail_pin [$partition findITerm "scan_out\[$j\]"]
    set source_net [$tail_pin getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "u_lane${lane}_scan_out_$j"]
        $tail_pin connect $source_net
    }
    set previous_domain u_lane$lane
    set previous_clock [[$partition findITerm lclk] getNet]
    set lockups 0

    foreach inst $rest {
        set domain [flop_domain $inst]
        if {$domain ne $previous_domain} {
            set source_net [add_lockup $block $lockup_master "scan_lockup_${c}_$lockups" \
                                $source_net $previous_clock {*}[$inst getLocation]]
            incr lockups
        }
        [$inst findITerm SI] connect $source_net
        set source_net [[$inst findITerm QN] getNet]
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # The RTL drives scan_out through a buffer from a tie cell. The
    # buffer is kept and moved onto the chain tail.
    set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
        stop_flow "scan_out\[$c\] is not driven by a buffer"
    }
    set input_pin [$buffer findITerm A]
    lappend tie_nets [$input_pin getNet]
    $input_pin disconnect
    $input_pin connect $source_net

    set partition_flops [dict get $lane_length $j]
    set total [expr {$partition_flops + [llength $chain]}]
    set chain_domains [lsort -unique [lmap inst $chain {flop_domain $inst}]]
    puts $report [format "%-6d %9d %9d %7d %8d  %s" $c $partition_flops [llength $chain] $total $lockups \
        [join [concat u_lane$lane $chain_domains] " "]]
    set longest [expr {max($longest, $total)}]
    incr lockup_count $lockups
}
close $report

# Tie cells left without a load
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

puts "Scan chains: $scan_chains, longest $longest flops across levels, $lockup_count lockup latches"
if {$longest > $chain_limit} {
    stop_flow "chain of $longest flops across levels exceeds $chain_limit"
}
