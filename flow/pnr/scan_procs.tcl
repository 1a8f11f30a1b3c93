# ----------------------------------------------------------------------
# scan_procs.tcl          clock domain and placement order of scan flops
# ----------------------------------------------------------------------

proc flop_domain {inst} {
    set names {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
        set name [get_name $clock]
        if {$name ne "sclk"} {
            lappend names $name
        }
    }
    if {[llength $names] == 0} {
        return sclk
    }
    return [join [lsort -unique $names] +]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon order over horizontal bands, so that each hop is short.
proc serpentine {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_center $inst] x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# First stages of every sync_2ff, the scan flops whose D comes from
# outside the synchronizer. Returned as a dict keyed by instance name.
proc sync_first_stages {netlist design block} {
    set first_stages {}
    foreach sync_path [module_instances $netlist $design sync_2ff*] {
        foreach inst [$block getInsts] {
            if {![string match "$sync_path/*" [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
                continue
            }
            set driver_inside 0
            foreach iterm [[[$inst findITerm D] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match "$sync_path/*" [[$iterm getInst] getName]]} {
                    set driver_inside 1
                }
            }
            if {!$driver_inside} {
                dict set first_stages [$inst getName] 1
            }
        }
    }
    return $first_stages
}
