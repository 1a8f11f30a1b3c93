# ----------------------------------------------------------------------
# checks.tcl              stage checks that stop the flow
# ----------------------------------------------------------------------

# Every failure is printed in full and ends the run with a non-zero exit.
proc stop_flow {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# ======================================================================
# Constraints
# ======================================================================

# A get_* that matches nothing is only a warning in OpenSTA. The messages
# of read_sdc are captured, and any warning stops the run.
proc read_checked_sdc {sdc_file} {
    if {![file exists $sdc_file]} {
        stop_flow "SDC $sdc_file not found"
    }
    tee -variable sdc_log [list read_sdc $sdc_file]
    set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {WARNING|ERROR|not found}]
    if {[llength $warnings] > 0} {
        stop_flow "[llength $warnings] SDC warnings in $sdc_file:\n[join [lrange $warnings 0 19] \n]"
    }
}

# check_setup lists a setup pin of a hardened block when its only arrival
# comes from an unclocked port through set_max_delay (the asynchronous lane
# resets). Such a pin is kept only if a max-delay path with a finite slack
# really ends on it.
proc timed_by_path_delay {pin_name} {
    if {[llength [get_pins -quiet $pin_name]] == 0} {
        return 0
    }
    set paths [find_timing_paths -path_delay max -to [get_pins $pin_name] -unconstrained]
    foreach path $paths {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e20
            && [get_full_name [get_property $path endpoint]] eq $pin_name} {
            return 1
        }
    }
    return 0
}

# Before stitching, the SI pins of the scan flops are open and are the only
# endpoints that may be unconstrained.
proc check_constrained {report_file {open_scan_inputs 0}} {
    tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
    set faults {}
    foreach line [split $setup_log "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} {
            continue
        }
        if {$open_scan_inputs && [string match */SI $line]} {
            continue
        }
        if {[timed_by_path_delay $line]} {
            continue
        }
        lappend faults $line
    }
    set report [open $report_file w]
    puts $report $setup_log
    close $report
    if {[llength $faults] > 0} {
        stop_flow "[llength $faults] unconstrained endpoints or unclocked registers:\n[join [lrange $faults 0 19] \n]"
    }
}

# ======================================================================
# Supply and macros
# ======================================================================

proc check_supply_pins {block} {
    set open_pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins] > 0} {
        stop_flow "[llength $open_pins] supply pins unconnected: [lrange $open_pins 0 19]"
    }
}

proc check_macros {block allowed_orients} {
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name not placed"
            continue
        }
        if {[lsearch -exact $allowed_orients [$inst getOrient]] < 0} {
            lappend faults "$name orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        stop_flow "illegal macro placement:\n[join $faults \n]"
    }
}
