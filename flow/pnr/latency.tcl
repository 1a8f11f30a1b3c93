# ----------------------------------------------------------------------
# latency.tcl             partition lclk register arrival behind its pin
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set views      $::env(LANE_VIEWS)
set_thread_count $::env(THREADS)

source $script_dir/checks.tcl

# ======================================================================
# Partition from its hand-off views
# ======================================================================

foreach view [list $views/cdr_lane.v $views/cdr_lane_$::env(CORNER).spef $views/cdr_lane.func.sdc] {
    if {![file readable $view]} {
        stop_flow "partition view $view not found"
    }
}
source $script_dir/platform.tcl
read_verilog $views/cdr_lane.v
link_design cdr_lane
read_spef $views/cdr_lane_$corner.spef
set ::clock_tree_built 1
read_checked_sdc $views/cdr_lane.func.sdc
set_propagated_clock [all_clocks]

# ======================================================================
# Register arrivals from the first gates
# ======================================================================

# The SDC drives lclk through a driving cell whose delay lands on the
# pin's wire. Arrivals are therefore taken from the earliest gate on the
# lclk net, which the top's pin arrival then stands in for. Latency is
# midway between early and late arrival, as in the insertion script.
proc midway {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set clock [get_clocks lclk]
set period [get_property $clock period]
set reference ""
foreach pin [get_pins -of_objects [get_nets lclk]] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set arrival [midway $pin rise]
    if {$arrival ne "" && ($reference eq "" || $arrival < $reference)} {
        set reference $arrival
    }
}
if {$reference eq ""} {
    stop_flow "no gate with an arrival on the partition's lclk net"
}

set latencies {}
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[string match u_hclk_div/* [get_full_name $inst]] || [string match ICG* $cell]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "lclk"} {
        continue
    }
    if {[regexp {^(SDFL|DFFL|DLL)} $cell]} {
        set arrival [midway $pin fall]
        set edge [expr {$period / 2.0}]
    } elseif {[regexp {^(SDFH|DFFH|DFFASRH|ASYNC_DFFH|DHL)} $cell]} {
        set arrival [midway $pin rise]
        set edge 0.0
    } else {
        stop_flow "register [get_full_name $inst] of unknown cell $cell"
    }
    if {$arrival eq ""} {
        stop_flow "no arrival at [get_full_name $pin]"
    }
    lappend latencies [expr {$arrival - $edge - $reference}]
}
if {[llength $latencies] == 0} {
    stop_flow "no lclk register in the partition"
}

set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set report [open $::env(REPORT) w]
puts $report "partition lclk registers behind the earliest gate on lclk, corner $corner"
puts $report "views $views/cdr_lane.v, cdr_lane_$corner.spef, cdr_lane.func.sdc"
puts $report [format "%-14s %8.1f" reference_ps $reference]
puts $report [format "%-14s %8d"   registers [llength $latencies]]
puts $report [format "%-14s %8.1f" min_ps  [lindex $latencies 0]]
puts $report [format "%-14s %8.1f" mean_ps $mean]
puts $report [format "%-14s %8.1f" max_ps  [lindex $latencies end]]
close $report
puts [format "partition lclk registers %.1f to %.1f ps, mean %.1f ps behind the first gate (%d registers)" \
    [lindex $latencies 0] [lindex $latencies end] $mean [llength $latencies]]
