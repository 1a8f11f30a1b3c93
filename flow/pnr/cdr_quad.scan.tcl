# ----------------------------------------------------------------------
# cdr_quad.scan.tcl       top scan chains through the partitions
# ----------------------------------------------------------------------

# The RTL wires top scan_in[16 * i + j] straight to partition i's
# scan_in[j]. Stitching moves the partition input behind the top's
# falling-edge flops of that lane, so they head the chain, and hangs the
# top's rising-edge flops after the partition's scan_out[j].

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
    return [concat [serpentine $falling $band_height] [serpentine $rising $band_height]]
}

# Splits an ordered list into count runs of nearly equal length.
proc split_even {items count} {
    set runs {}
    set total [llength $items]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        lappend runs [lrange $items $first $last]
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

set shared {}
foreach domain [lsort [dict keys $domains]] {
    if {$domain ni $lane_domains} {
        lappend shared {*}[edge_order [dict get $domains $domain] $band_height]
    }
}
set runs [split_even $shared $scan_chains]
for {set c 0} {$c < $scan_chains} {incr c} {
    lappend top_flops($c) {*}[lindex $runs $c]
}

# ======================================================================
# Stitching
# ======================================================================

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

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
    set chain $top_flops($c)

    # Move a synchronizer's first stage off the chain tail
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [dict exists $first_stages [[lindex $chain $last] getName]]} {
        set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
        incr last -1
    }

    # Falling-edge flops ahead of the partition
    set partition [$block findInst u_lane$lane]
    set head {}
    set rest {}
    foreach inst $chain {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend head $inst
        } else {
            lappend rest $inst
        }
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
            lassign [$inst getLocation] x y
            set source_net [add_lockup $block $lockup_master "scan_lockup_${c}_$lockups" \
                                $source_net $previous_clock $x $y]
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

# ======================================================================
# Partition inputs
# ======================================================================

# A slicer input of the top runs straight from its port to the partition
# pin just north of it, where the partition buffers it. A second buffer
# at the top finds no row between the two and was legalized above the
# partitions, so every slicer bit crossed a partition twice and global
# routing did not converge. These nets are kept as they are.
set kept_nets 0
foreach bterm [$block getBTerms] {
    if {![string match l?_slc_* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set partition_only 1
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "cdr_lane"} {
            set partition_only 0
        }
    }
    if {$partition_only} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
puts "Slicer inputs kept unbuffered: $kept_nets"
