# ----------------------------------------------------------------------
# abstract_lib.tcl        block timing model for one corner
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $script_dir/platform.tcl
source $script_dir/checks.tcl
source $script_dir/level_views.tcl

read_db $build_dir/6_final.odb
source $script_dir/rc.tcl

# The SDC has no set_driving_cell. A driving cell on the clock port would
# be counted into every arc and make hold at the top look better than it is.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
read_spef $build_dir/6_final_$corner.spef
set view_file $::env(VIEWS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view_file

# ======================================================================
# Derate margins of the input checks
# ======================================================================

# write_timing_model leaves out set_timing_derate. The top derates the
# view's delay arcs as cells, but not its setup and hold values, which
# then lack the variation of the paths behind each input (14.0 ps at
# slc_vld, SS). Each input's check is raised by the change of its worst
# path when the derates are taken off, less the change at the port itself
# (the input delay's reference pin is derated too).
proc input_checks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set checks [dict create]
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        foreach {check min_max} {setup max hold min} {
            set path [lindex [find_timing_paths -from $port -path_delay $min_max] 0]
            if {$path eq ""} {
                continue
            }
            set slack [get_property $path slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                continue
            }
            set at_port [get_property [lindex [get_property $path points] 0] arrival]
            set sign [expr {$check eq "setup" ? -1 : 1}]
            dict set checks [get_full_name $port] $check [expr {$sign * $at_port - $slack}]
        }
    }
    return $checks
}

set derated [input_checks]
unset_timing_derate
set underated [input_checks]

set margins [dict create]
set largest {setup {0 -} hold {0 -}}
dict for {port values} $derated {
    dict for {check value} $values {
        if {![dict exists $underated $port $check]} {
            stop_flow "no $check path from $port without the derates"
        }
        set margin [expr {max(0.0, $value - [dict get $underated $port $check])}]
        dict set margins $port $check $margin
        if {$margin > [lindex [dict get $largest $check] 0]} {
            dict set largest $check [list $margin $port]
        }
    }
}

# The view's values are scalars or tables, one pin block per bit.
set stream [open $view_file r]
set lines [split [read $stream] \n]
close $stream
set pin ""
set check ""
set raised 0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
        set check ""
    } elseif {$check ne "" && [dict exists $margins $pin $check] && [string match *values* $line]} {
        if {![regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head body tail]} {
            stop_flow "check values of $pin over several lines: $line"
        }
        set margin [dict get $margins $pin $check]
        set rows {}
        foreach row [regexp -all -inline {"[^"]*"} $body] {
            set numbers {}
            foreach number [split [string trim $row {"}] ,] {
                lappend numbers [format %.5f [expr {[string trim $number] + $margin}]]
            }
            lappend rows "\"[join $numbers {, }]\""
        }
        set line "$head[join $rows {, }]$tail"
        incr raised
    }
    lappend output $line
}
set stream [open $view_file w]
puts -nonewline $stream [join $output \n]
close $stream

foreach check {setup hold} {
    lassign [dict get $largest $check] margin port
    puts [format "derate margin %-5s %6.1f ps largest, at %s" $check $margin $port]
}
puts "derate margins: $raised check values raised on [dict size $margins] inputs"
if {[dict size $margins] > 0 && $raised == 0} {
    stop_flow "no check value of $view_file was raised"
}
