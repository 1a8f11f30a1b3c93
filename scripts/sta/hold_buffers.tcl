# ----------------------------------------------------------------------
# hold_buffers.tcl        hold-buffer area by endpoint class
# ----------------------------------------------------------------------

set corner   $::env(CORNER)
set failures {}
set_thread_count 4

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        puts "FAIL: missing input [expr {$path eq {} ? {(no name)} : $path}]"
        exit 1
    }
}

# ======================================================================
# Design, cells and constraints
# ======================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        need_file $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
    need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}
if {[info exists ::env(LANE_LIB)] && $::env(LANE_LIB) ne ""} {
    need_file $::env(LANE_LIB)
    read_liberty $::env(LANE_LIB)
}

# A database from the flow, or a netlist on the platform's LEFs for the
# small test cases.
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    need_file $::env(ODB)
    read_db $::env(ODB)
    set source $::env(ODB)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    need_file $::env(NETLIST)
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    set source $::env(NETLIST)
}
set block [ord::get_db_block]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    need_file $::env(SPEF)
    read_spef $::env(SPEF)
}

# The flow SDC leaves scan_en free, so shift and functional paths are
# both timed, as they were when the buffers were inserted.
set ::clock_tree_built 1
need_file $::env(SDC)
tee -variable sdc_log [list read_sdc $::env(SDC)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "SDC: $line"
    }
}

# ======================================================================
# Cell classes
# ======================================================================

# Hold buffers are the cells that repair_timing -hold inserts. Their leaf
# name is hold followed by a number, after the hierarchy prefix of the
# module they were placed in.
set register_cells {^(SDF|DFF|DHL|DLL|ICG|ASYNC_DFF)}
set physical_types {CORE_SPACER CORE_WELLTAP}

proc is_register {inst} {
    global register_cells
    return [regexp $register_cells [[$inst getMaster] getName]]
}

proc is_block {inst} {
    return [[$inst getMaster] isBlock]
}

proc is_hold_buffer {inst} {
    return [regexp {(^|/)hold\d+$} [$inst getName]]
}

proc area_um2 {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set dbu [$block getDefUnits]

# ======================================================================
# Endpoints reached by a buffer
# ======================================================================

# Forward from the buffer output through combinational cells to the
# first register input, macro pin or output port. Each endpoint is
# {kind name clocks}.
proc endpoints_of {inst} {
    set found {}
    set queue [list [[$inst getFirstOutput] getNet]]
    set seen [dict create]
    while {[llength $queue] > 0 && [dict size $seen] < 2000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_block $load]} {
                lappend found [list macro [$load getName]/$pin {}]
            } elseif {[is_register $load]} {
                set clock_pin [get_pins -quiet [$load getName]/CLK]
                set clocks [expr {[llength $clock_pin] ? [lmap clock [get_property $clock_pin clocks] {get_name $clock}] : {}}]
                lappend found [list [expr {$pin eq "SI" ? "scan" : "data"}] [$load getName]/$pin $clocks]
            } else {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Back from the buffer input through buffers and inverters to the
# driver that starts the path.
proc start_of {inst} {
    for {set step 0} {$step < 200} {incr step} {
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set net [$input getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[is_block $inst]} {
            return macro
        }
        set cell [[$inst getMaster] getName]
        if {![is_hold_buffer $inst] && ![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            return logic
        }
    }
    return logic
}

# Launch clocks are those of the data arriving at the buffer input.
proc launch_clocks {inst} {
    set pin [get_pins -quiet [$inst getName]/A]
    if {[llength $pin] == 0} {
        return {}
    }
    return [lsort -unique [lmap clock [get_property $pin clock_domains] {get_name $clock}]]
}

# ======================================================================
# Classification
# ======================================================================

# A buffer takes the first class that fits, in the order below. A path
# that starts at an input port or a macro output counts for port or macro
# pin as well as one that ends there.
set classes {crossing macro_pin scan port other}
foreach class $classes {
    set class_area($class)  0.0
    set class_count($class) 0
}
set cell_area  0.0
set cell_count 0
set masters [dict create]
set examples [dict create]
set untimed 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} {
        continue
    }
    set area [area_um2 $inst]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {![is_hold_buffer $inst]} {
        continue
    }
    dict incr masters [$master getName]

    set launch    [launch_clocks $inst]
    set endpoints [endpoints_of $inst]
    set start     [start_of $inst]
    if {[llength $launch] == 0} {
        incr untimed
    }
    set kinds [lmap endpoint $endpoints {lindex $endpoint 0}]
    set crossing 0
    foreach endpoint $endpoints {
        lassign $endpoint kind name clocks
        if {$kind in {data scan}} {
            foreach clock $launch {
                if {$clock ni $clocks} {
                    set crossing 1
                }
            }
        }
    }
    if {$crossing} {
        set class crossing
    } elseif {"macro" in $kinds || $start eq "macro"} {
        set class macro_pin
    } elseif {"scan" in $kinds} {
        set class scan
    } elseif {"port" in $kinds || $start eq "port"} {
        set class port
    } else {
        set class other
    }
    set class_area($class) [expr {$class_area($class) + $area}]
    incr class_count($class)
    if {![dict exists $examples $class]} {
        dict set examples $class "[$inst getName] -> [lindex $endpoints 0 1] (launch [join $launch ,])"
    }
}

# ======================================================================
# Report
# ======================================================================

set limit_pct 8.0
set hold_area 0.0
set hold_count 0
foreach class $classes {
    set hold_area [expr {$hold_area + $class_area($class)}]
    incr hold_count $class_count($class)
}
if {$cell_count == 0} {
    fail "no standard cell in $source"
}
set hold_pct [expr {$cell_count ? 100.0 * $hold_area / $cell_area : 0.0}]

set lines {}
lappend lines "hold buffers of [$block getName], $source, corner $corner, SDC $::env(SDC)"
lappend lines "identified by leaf name hold<N>; masters [join [lmap {name count} $masters {string cat $name " " $count}] {, }]" ""
lappend lines [format "%-12s %8s %12s %10s" class buffers area_um2 pct_cells]
foreach class $classes {
    lappend lines [format "%-12s %8d %12.2f %10.2f" $class $class_count($class) $class_area($class) \
        [expr {$cell_count ? 100.0 * $class_area($class) / $cell_area : 0.0}]]
}
lappend lines [format "%-12s %8d %12.2f %10.2f   limit %.1f%% %s" total $hold_count $hold_area $hold_pct $limit_pct \
    [expr {$hold_pct > $limit_pct ? "FAIL" : "ok"}]]
lappend lines [format "%-12s %8d %12.2f" std_cells $cell_count $cell_area]
lappend lines "" "buffers with no launch clock at their input: $untimed"
dict for {class example} $examples {
    lappend lines "example $class: $example"
}
if {$hold_pct > $limit_pct} {
    fail [format "hold-buffer area %.2f%% of standard-cell area, limit %.1f%%" $hold_pct $limit_pct]
}

set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set output [open $::env(REPORT) w]
puts $output [join [concat $lines [list "" "HOLD BUFFERS [$block getName] $result"] [lmap item $failures {string cat "  " $item}]] "\n"]
close $output
puts [join $lines "\n"]
puts "HOLD BUFFERS [$block getName] $result"
exit [expr {$result eq "PASS" ? 0 : 1}]
