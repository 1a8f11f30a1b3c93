# ----------------------------------------------------------------------
# final_modes.tcl         final layout timed in one sign-off mode
# ----------------------------------------------------------------------

# The flow's own stages time the level with its flow SDC, whose port
# delays take other reference pins than the sign-off modes. This session
# times the final database on the final extraction of one corner with one
# mode's SDC, as the sign-off modes are written, and reports the worst
# path of each class of check with its slack in ps. It judges nothing:
# the report stands beside the flow SDC's final report, and a session
# that finds no timed path or cannot read an input fails.

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set mode       $::env(MODE)
set report     $::env(REPORT)
set_thread_count $::env(THREADS)

source $script_dir/checks.tcl
source $script_dir/platform.tcl
source $script_dir/level_views.tcl

foreach input [list $build_dir/6_final.odb $build_dir/6_final_$corner.spef constraints/$design.$mode.sdc] {
    if {![file readable $input]} {
        stop_flow "missing input $input"
    }
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_checked_sdc constraints/$design.$mode.sdc

# ======================================================================
# Worst path of each class
# ======================================================================

# The classes follow the endpoint: a top-level port is an output check,
# the asynchronous set or reset pin of a register a recovery or removal
# check, and any other pin (register, clock gate, SRAM or partition pin)
# a setup or hold check.
proc path_class {path_end delay} {
    set pin [get_property $path_end endpoint]
    if {[$pin is_top_level_port]} {
        return [expr {$delay eq "max" ? "output_setup" : "output_hold"}]
    }
    if {[get_property $pin lib_pin_name] in {SETN RESETN}} {
        return [expr {$delay eq "max" ? "recovery" : "removal"}]
    }
    return [expr {$delay eq "max" ? "setup" : "hold"}]
}

proc clock_name {path_end property} {
    set clock [get_property $path_end $property]
    return [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
}

set lines {}
lappend lines "# $design, mode $mode, corner $corner: final database, extraction 6_final_$corner.spef,"
lappend lines "# constraints/$design.$mode.sdc; slack in ps, worst path of each class"
lappend lines [format "%-6s %-6s %-13s %9s %-8s %-8s %s" mode corner check slack_ps launch capture "startpoint -> endpoint"]
set found 0
foreach delay {max min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set class [path_class $path_end $delay]
        if {[dict exists $worst $class]} {
            continue
        }
        dict set worst $class [format "%-6s %-6s %-13s %9.1f %-8s %-8s %s -> %s" $mode $corner $class \
            [get_property $path_end slack] [clock_name $path_end startpoint_clock] [clock_name $path_end endpoint_clock] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    set classes [expr {$delay eq "max" ? {setup recovery output_setup} : {hold removal output_hold}}]
    foreach class $classes {
        if {[dict exists $worst $class]} {
            lappend lines [dict get $worst $class]
            incr found
        } else {
            lappend lines [format "%-6s %-6s %-13s %9s" $mode $corner $class "no path"]
        }
    }
}

if {$found == 0} {
    stop_flow "no timed path in mode $mode at $corner"
}

set out [open $report w]
puts $out [join $lines \n]
puts $out ""
close $out

# The worst setup and hold path in full, for reading beside sign-off's.
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1 >> $report
puts [join $lines \n]
