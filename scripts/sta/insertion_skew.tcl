# ----------------------------------------------------------------------
# insertion_skew.tcl      clock insertion and skew per domain
# ----------------------------------------------------------------------

source [file dirname [info script]]/flat_load.tcl

set report_file $::env(REPORT)

# ======================================================================
# Limits
# ======================================================================

# Flat from the top port, or the partition alone from its lclk pin.
# Insertion is held at the latest register of a domain.
if {[llength $partitions] > 0} {
    set insertion_limit [dict create lclk 350 hclk 420 fclk 350 sram 595]
} else {
    set insertion_limit [dict create lclk 250 hclk 320]
}
set level_skew_limit  80
set across_skew_limit 100

# The divider's enable flop is clocked with its gate ahead of the lclk
# tree, so it is no sink of that tree. Clock gates are left out as well.
set clock_sources {*u_hclk_div/*}
set falling_cells {^(SDFL|DFFL|DLL)}
set rising_cells  {^(SDFH|DFFH|DFFASRH|ASYNC_DFFH|DHL)}

# ======================================================================
# Latency of every register clock pin
# ======================================================================

# The latency of a pin is taken midway between its early and late
# arrival, so the 5% derates cancel, less the time of the active edge
# at the clock source.
proc pin_latency {pin clock edge} {
    set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0 - $edge_time}]
}

set samples [dict create]
set unclocked {}
set skipped 0
foreach pin [all_registers -clock_pins] {
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [string last / $inst]-1]
    set cell [get_property [get_cells $inst] ref_name]
    set source 0
    foreach pattern $clock_sources {
        set source [expr {$source || [string match $pattern $inst]}]
    }
    if {$source || [string match ICG* $cell] || [string match fakeram* $cell]} {
        incr skipped
        continue
    }
    if {[regexp $falling_cells $cell]} {
        set edge fall
    } elseif {[regexp $rising_cells $cell]} {
        set edge rise
    } else {
        fail "register $inst of unknown cell $cell"
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        continue
    }
    set clock [lindex $clocks 0]
    set latency [pin_latency $pin $clock $edge]
    if {$latency eq ""} {
        lappend unclocked "[get_full_name $pin] (no arrival)"
        continue
    }
    set level $top
    foreach partition $partitions {
        if {[string match $partition/* $inst]} {
            set level $partition
        }
    }
    dict lappend samples [list [get_name $clock] $level] [list $latency [get_full_name $pin]]
}

# SRAM clock pins of the top, each on its lane clock
set sram_samples [dict create]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == clk"]
    set clocks [get_property $pin clocks]
    if {[llength $pin] != 1 || [llength $clocks] != 1} {
        lappend unclocked "[get_full_name $cell]/clk"
        continue
    }
    set latency [pin_latency $pin [lindex $clocks 0] rise]
    if {$latency eq ""} {
        lappend unclocked "[get_full_name $pin] (no arrival)"
        continue
    }
    dict lappend sram_samples [get_name [lindex $clocks 0]] [list $latency [get_full_name $pin]]
}

# Arrival at each partition's lclk pin, taken at the first gates inside
# it, against the top's share of the lane clock budget.
set pin_limit 100
set pin_samples [dict create]
foreach partition $partitions {
    set net [get_nets -quiet $partition/lclk]
    set loads {}
    if {[llength $net] == 1} {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
                lappend loads $pin
            }
        }
    }
    set clocks [expr {[llength $loads] ? [get_property [lindex $loads 0] clocks] : {}}]
    if {[llength $loads] == 0 || [llength $clocks] != 1} {
        fail "no clocked gate found behind $partition/lclk"
        continue
    }
    set earliest ""
    foreach pin $loads {
        set latency [pin_latency $pin [lindex $clocks 0] rise]
        if {$latency ne "" && ($earliest eq "" || $latency < $earliest)} {
            set earliest $latency
        }
    }
    dict set pin_samples $partition [list [get_name [lindex $clocks 0]] $earliest]
}

if {[dict size $samples] == 0} {
    fail "no register clock pin with a clock"
}
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] clock pins without one clock and arrival: [lrange $unclocked 0 4]"
}

# ======================================================================
# Figures per domain and level
# ======================================================================

proc domain_of {clock} {
    return [expr {[regexp {^(lclk|hclk)\d*$} $clock -> base] ? $base : $clock}]
}

set lines {}
lappend lines [format "%-8s %-14s %7s %9s %9s %9s %9s %9s %9s" \
    domain level pins mean_ps min_ps max_ps skew_ps ins_lim skew_lim]

proc add_row {clock level items insertion_cap skew_cap} {
    global lines
    set values [lsort -real [lmap item $items {lindex $item 0}]]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low  [lindex $values 0]
    set high [lindex $values end]
    set skew [expr {$high - $low}]
    set verdict ok
    if {$insertion_cap ne "-" && $high > $insertion_cap} {
        set verdict FAIL
        fail "$clock $level insertion [format %.1f $high] ps over $insertion_cap ps"
    }
    if {$skew_cap ne "-" && $skew > $skew_cap} {
        set verdict FAIL
        fail "$clock $level skew [format %.1f $skew] ps over $skew_cap ps"
    }
    lappend lines [format "%-8s %-14s %7d %9.1f %9.1f %9.1f %9.1f %9s %9s %s" \
        $clock $level $count $mean $low $high $skew $insertion_cap $skew_cap $verdict]
    set latest [lindex [lsort -real -index 0 $items] end 1]
    lappend lines [format "%-8s %-14s latest %s" "" "" $latest]
}

set clocks [lsort -unique [lmap key [dict keys $samples] {lindex $key 0}]]
foreach clock $clocks {
    set domain [domain_of $clock]
    set cap [expr {[dict exists $insertion_limit $domain] ? [dict get $insertion_limit $domain] : "-"}]
    set union {}
    set levels 0
    foreach key [lsort [dict keys $samples]] {
        if {[lindex $key 0] ne $clock} {
            continue
        }
        set items [dict get $samples $key]
        add_row $clock [lindex $key 1] $items $cap $level_skew_limit
        lappend union {*}$items
        incr levels
    }
    if {$levels > 1} {
        add_row $clock across $union $cap $across_skew_limit
    }
}

dict for {clock items} $sram_samples {
    add_row $clock sram $items [dict get $insertion_limit sram] -
}

dict for {partition item} $pin_samples {
    lassign $item clock latency
    set verdict ok
    if {$latency eq "" || $latency > $pin_limit} {
        set verdict FAIL
        fail "$clock arrival at $partition/lclk [expr {$latency eq {} ? {unknown} : [format %.1f $latency]}] ps over $pin_limit ps"
    }
    lappend lines [format "%-8s %-14s %7s %9.1f %9s %9s %9s %9s %9s %s" \
        $clock "$partition/lclk" 1 $latency - - - $pin_limit - $verdict]
}

# ======================================================================
# Report
# ======================================================================

set scope [expr {[llength $partitions] ? "flat from the top ports" : "partition alone from its lclk pin"}]
set header [list "clock insertion and skew, $scope, corner $corner, mode $mode" \
    "$netlist_note; $spef_note" \
    "latency midway between early and late arrival; insertion limit on the latest pin, skew = latest - earliest" \
    "registers left out: $skipped (clock gates, divider, SRAMs counted apart)" ""]
set result [verdict]
set output [open $report_file w]
puts $output [join [concat $header $lines [list "" "INSERTION SKEW $corner $result"] [lmap item $failures {string cat "  " $item}]] "\n"]
close $output
puts [join [concat $header $lines] "\n"]
puts "INSERTION SKEW $corner $result"
exit [expr {$result eq "PASS" ? 0 : 1}]
