# ----------------------------------------------------------------------
# scan_stitch.tcl         scan chains ordered by placement
# ----------------------------------------------------------------------

# Each chain stays within one clock domain where the counts allow. A chain
# that must cross domains gets a DLLx1 lockup latch on the launching
# flop's clock. Falling-edge flops lead their domain, so they stand at
# chain heads. No chain ends on the first stage of a sync_2ff, whose
# output would then be read asynchronously at scan_out.

source $script_dir/scan_procs.tcl

set dbu          [$block getDefUnits]
set band_height  [expr {5 * $dbu}]
set chain_count  $scan_chains
set chain_room   [expr {$design eq "cdr_lane" ? $chain_limit - $top_flops_per_chain : $chain_limit}]

# ======================================================================
# Scan flops by domain and edge
# ======================================================================

set first_stages [sync_first_stages $netlist $design $block]

set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    dict lappend domains [flop_domain $inst] [list $edge $inst]
}
set total 0
dict for {domain members} $domains {
    incr total [llength $members]
}
if {[dict size $domains] > $chain_count} {
    stop_flow "[dict size $domains] clock domains for $chain_count chains"
}

# ======================================================================
# Chains per domain by largest remainder
# ======================================================================

set shares {}
set assigned 0
dict for {domain members} $domains {
    set exact [expr {double($chain_count) * [llength $members] / $total}]
    set whole [expr {max(1, int($exact))}]
    lappend shares [list $domain $whole [expr {$exact - $whole}]]
    incr assigned $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set i 0} {$assigned < $chain_count} {incr i} {
    lset shares [expr {$i % [llength $shares]}] 1 [expr {[lindex $shares [expr {$i % [llength $shares]}] 1] + 1}]
    incr assigned
}
while {$assigned > $chain_count} {
    set shares [lsort -integer -decreasing -index 1 $shares]
    lset shares 0 1 [expr {[lindex $shares 0 1] - 1}]
    incr assigned -1
}

set chains {}
foreach share [lsort -index 0 $shares] {
    lassign $share domain count
    set falling {}
    set rising {}
    foreach member [dict get $domains $domain] {
        lassign $member edge inst
        if {$edge eq "fall"} { lappend falling $inst } else { lappend rising $inst }
    }
    set ordered [concat [serpentine $falling $band_height] [serpentine $rising $band_height]]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set c 0} {$c < $count} {incr c} {
        set chain [lrange $ordered [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
        if {[llength $chain] > 0} {
            lappend chains $chain
        }
    }
}
if {[llength $chains] != $chain_count} {
    stop_flow "[llength $chains] chains built for $chain_count scan ports"
}

# ======================================================================
# Stitching
# ======================================================================

set lockup_master      [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %7s %8s %7s  %s" chain flops lockups parity domains]
set longest 0
set lockup_count 0
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]

    # Move a synchronizer's first stage off the chain tail
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [dict exists $first_stages [[lindex $chain $last] getName]]} {
        set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
        incr last -1
    }

    set source_net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set previous ""
    set lockups 0
    foreach inst $chain {
        if {$previous ne "" && [flop_domain $previous] ne [flop_domain $inst]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${c}_$lockups"]
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $source_net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source_net [odb::dbNet_create $block "scan_lockup_${c}_${lockups}_q"]
            [$latch findITerm Q] connect $source_net
            incr lockups
        }
        [$inst findITerm SI] connect $source_net
        set source_net [[$inst findITerm QN] getNet]
        set previous $inst
    }

    # The RTL ties scan_out low. The tie cell is removed and a buffer from
    # the chain tail drives the port net, which keeps the port's own net.
    set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$c"]
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $port_net

    set chain_domains [lsort -unique [lmap inst $chain {flop_domain $inst}]]
    puts $report [format "%-6d %7d %8d %7s  %s" $c [llength $chain] $lockups \
        [expr {[llength $chain] % 2 ? "invert" : "true"}] [join $chain_domains " "]]
    set longest [expr {max($longest, [llength $chain])}]
    incr lockup_count $lockups
}
close $report
puts "Scan chains: $chain_count, $total flops, longest $longest, $lockup_count lockup latches"

if {$longest > $chain_room} {
    stop_flow "chain of $longest flops exceeds the $chain_room left at this level"
}
