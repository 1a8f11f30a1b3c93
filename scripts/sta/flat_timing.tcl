# ----------------------------------------------------------------------
# flat_timing.tcl         flat setup and hold across both levels
# ----------------------------------------------------------------------

source [file dirname [info script]]/flat_load.tcl

set report_file $::env(REPORT)
set paths_file  [file rootname $report_file].paths
set lines {}

# ======================================================================
# Slack per path group
# ======================================================================

# Slack comes back in the Liberty's unit, ps for this kit.
proc slack_ps {path} {
    return [get_property $path slack]
}

lappend lines [format "%-14s %-6s %10s %10s %10s %8s" group check wns_ps tns_ps limit_ps paths]
foreach group [lsort -unique [concat [lmap clock [all_clocks] {get_name $clock}] [sta::path_group_names]]] {
    foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
        if {[llength $worst] == 0} {
            continue
        }
        set wns [slack_ps [lindex $worst 0]]
        set missing [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]
        set tns 0.0
        foreach path $missing {
            set tns [expr {$tns + [slack_ps $path]}]
        }
        set verdict [expr {$wns < 0 ? "FAIL" : "ok"}]
        lappend lines [format "%-14s %-6s %10.1f %10.1f %10.1f %8d %s" $group $check $wns $tns 0.0 [llength $missing] $verdict]
        if {$wns < 0} {
            fail "$check slack $wns ps in group $group"
        }
    }
}

# ======================================================================
# Worst paths
# ======================================================================

foreach {check delay} {setup max hold min} {
    lappend lines "" "worst $check paths (slack ps, launch, capture, startpoint, endpoint)"
    set ranked {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
        set clocks {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path $property]
            lappend clocks [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
        }
        lappend ranked [list [slack_ps $path] {*}$clocks \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach item [lrange [lsort -real -index 0 $ranked] 0 4] {
        lappend lines [format "  %9.1f %-8s %-8s %s -> %s" {*}$item]
    }
}

set endpoints_max [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
if {$endpoints_max == 0} {
    fail "no timed setup path"
}

# ======================================================================
# Clock at every register
# ======================================================================

# A clock, with both its edges, must reach every register and clock gate.
# The clocks property alone is not enough: behind an ICG whose ENA or SE
# is held at 1 OpenSTA still lists the clock, but passes no rising edge.
proc edge_arrives {pin edge} {
    foreach delay {max min} {
        set arrival [get_property $pin arrival_${delay}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            return 0
        }
    }
    return 1
}

set gate_cells [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set clock_pins [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == CLK"]]
set unclocked {}
foreach pin $clock_pins {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $names] == 0} {
        lappend unclocked "[get_full_name $pin] (no clock)"
        continue
    }
    set missing {}
    foreach edge {rise fall} {
        if {![edge_arrives $pin $edge]} {
            lappend missing $edge
        }
    }
    if {[llength $missing] > 0} {
        lappend unclocked "[get_full_name $pin] (no [join $missing { or }] edge of $names)"
    }
}
lappend lines "" [format "register and gate clock pins %d, without a clock edge %d" [llength $clock_pins] [llength $unclocked]]
foreach item [lrange $unclocked 0 9] {
    lappend lines "  $item"
}
if {[llength $clock_pins] == 0} {
    fail "no register clock pin found"
}
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins without a clock edge in $mode"
}

# ======================================================================
# Scan clock at every scan flop
# ======================================================================

if {$mode eq "shift"} {
    set unclocked {}
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
        set names [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {"sclk" ni $names} {
            lappend unclocked "[get_full_name $pin] ([expr {[llength $names] ? $names : {no clock}}])"
        }
    }
    set scan_count [llength [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]]
    lappend lines "" [format "scan flops %d, clock pins without sclk %d" $scan_count [llength $unclocked]]
    foreach item [lrange $unclocked 0 9] {
        lappend lines "  $item"
    }
    if {$scan_count == 0} {
        fail "no scan flop found"
    }
    if {[llength $unclocked] > 0} {
        fail "[llength $unclocked] scan flop clock pins not reached by sclk"
    }
}

# ======================================================================
# Report
# ======================================================================

set header [list "flat timing, corner $corner, mode $mode, $spef_note" \
    "netlists $netlist_note" \
    "SDC $::env(SDC), timed setup endpoints $endpoints_max" ""]
set result [verdict]
set output [open $report_file w]
puts $output [join [concat $header $lines [list "" "FLAT TIMING $corner $mode $result"] [lmap item $failures {string cat "  " $item}]] "\n"]
close $output

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths_file

puts [join [concat $header $lines] "\n"]
puts "FLAT TIMING $corner $mode $result"
exit [expr {$result eq "PASS" ? 0 : 1}]
