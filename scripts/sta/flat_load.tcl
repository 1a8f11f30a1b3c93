# ----------------------------------------------------------------------
# flat_load.tcl           flat two-level design for one corner
# ----------------------------------------------------------------------

set corner     $::env(CORNER)
set mode       $::env(MODE)
set top        $::env(TOP)
set partitions $::env(PARTITIONS)
set failures   {}
sta::set_thread_count 4

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

# A run without the top's parasitics never passes.
proc verdict {} {
    global failures incomplete
    if {[llength $failures] > 0} {
        return FAIL
    }
    return [expr {$incomplete ? "INCOMPLETE" : "PASS"}]
}

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        puts "FAIL: missing input [expr {$path eq {} ? {(no name)} : $path}]"
        exit 1
    }
}

# ======================================================================
# Cells of the corner and SRAMs
# ======================================================================

# The platform's Liberty has timing groups on output pins, which the
# reader warns about on every load (1212).
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        need_file $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
    need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, used at every corner.
foreach sram {fakeram_256x64 fakeram7_128x64} {
    need_file $lib_dir/$sram.lib
    read_liberty $lib_dir/$sram.lib
}

# ======================================================================
# Netlists
# ======================================================================

# The partition is read as a netlist and no Liberty view of it is loaded,
# so every partition instance links to its gates.
# A run of the partition alone names no partition instances and reads
# its netlist as the top.
if {[llength $partitions] > 0} {
    need_file $::env(LANE_NETLIST)
    read_verilog $::env(LANE_NETLIST)
}
need_file $::env(TOP_NETLIST)
read_verilog $::env(TOP_NETLIST)
set netlist_note "$::env(TOP_NETLIST) as $top"
if {[llength $partitions] > 0} {
    append netlist_note ", $::env(LANE_NETLIST) as $partitions"
}

# A black box is accepted only for cells without logic (taps, fill and
# decap). Any other warning of the link is a fault of the netlists.
proc quiet_run {label command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$status} {
        fail "$label: $result"
    }
    return $log
}

set link_log [quiet_run link [list link_design $top]]
foreach line [split $link_log "\n"] {
    if {[regexp {^Warning} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
        fail "link: $line"
    }
}

foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        fail "$partition is not linked to the partition netlist"
    }
}
if {[llength $failures] > 0} {
    exit 1
}

# ======================================================================
# Parasitics
# ======================================================================

# A development run on a placed top may set NO_TOP_SPEF. The top's nets
# are then timed without wire load, and the report says so.
set spef_note "top [file tail $::env(TOP_SPEF)]"
set incomplete 0
if {[info exists ::env(NO_TOP_SPEF)] && $::env(NO_TOP_SPEF) eq "1"} {
    set spef_note "top WITHOUT PARASITICS (development run)"
    set incomplete 1
} else {
    need_file $::env(TOP_SPEF)
    set spef_log [quiet_run "top SPEF" [list read_spef $::env(TOP_SPEF)]]
    if {[regexp -line {^Warning.*} $spef_log line]} {
        fail "top SPEF: $line"
    }
}

if {[llength $partitions] > 0} {
    need_file $::env(LANE_SPEF)
    append spef_note ", partitions [file tail $::env(LANE_SPEF)]"
}
foreach partition $partitions {
    set spef_log [quiet_run "$partition SPEF" [list read_spef -path $partition $::env(LANE_SPEF)]]
    if {[regexp -line {^Warning.*} $spef_log line]} {
        fail "$partition SPEF: $line"
    }
}

# ======================================================================
# Constraints
# ======================================================================

# The mode files are read as sign-off reads them, with the clocks
# propagated. The partitions' hclk is defined only in the partition's own
# SDC, so each copy gets its generated clock here, on the same gate
# output. In shift mode test_mode holds the gate open and no hclk exists.
set ::clock_tree_built 1
need_file $::env(SDC)
set sdc_log [quiet_run SDC [list read_sdc $::env(SDC)]]
foreach line [split $sdc_log "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail "SDC: $line"
    }
}

if {$mode eq "func"} {
    foreach partition $partitions {
        regexp {(\d+)$} $partition -> lane
        set divider_pin [get_pins -quiet $partition/$::env(HCLK_PIN)]
        if {[llength $divider_pin] != 1} {
            fail "no divider pin $partition/$::env(HCLK_PIN)"
            continue
        }
        create_generated_clock -name hclk$lane -source [get_ports lclk$lane] -master_clock lclk$lane \
            -edges {1 2 5} $divider_pin
        set_clock_uncertainty -setup 54.2 [get_clocks hclk$lane]
        set_clock_uncertainty -hold  8    [get_clocks hclk$lane]
        set_propagated_clock [get_clocks hclk$lane]
    }
}
if {[llength $failures] > 0} {
    exit 1
}
