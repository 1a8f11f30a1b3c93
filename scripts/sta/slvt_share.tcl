# ----------------------------------------------------------------------
# slvt_share.tcl          SLVT instance share per level
# ----------------------------------------------------------------------

set top        $::env(TOP)
set partitions $::env(PARTITIONS)
set failures   {}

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
# Cells and netlists
# ======================================================================

# Any corner serves: only the cell names are counted.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120} {
        need_file $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
    need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}

if {[llength $partitions] > 0} {
    need_file $::env(LANE_NETLIST)
    read_verilog $::env(LANE_NETLIST)
}
need_file $::env(TOP_NETLIST)
read_verilog $::env(TOP_NETLIST)

sta::redirect_string_begin
set status [catch {link_design $top} result]
set link_log [sta::redirect_string_end]
if {$status} {
    fail "link: $result"
}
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
# Count
# ======================================================================

# Counted are the standard cells with a Liberty view. Taps, fill and the
# SRAMs are no logic and are left out.
set levels [concat [list $top] $partitions]
foreach level $levels {
    set total($level) 0
    set slvt($level)  0
}
set skipped 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[get_property $cell liberty_cell] eq "NULL" || [string match fakeram* $master]} {
        incr skipped
        continue
    }
    set name  [get_full_name $cell]
    set level $top
    foreach partition $partitions {
        if {[string match $partition/* $name]} {
            set level $partition
        }
    }
    incr total($level)
    if {[string match *_SL $master]} {
        incr slvt($level)
    }
}

# ======================================================================
# Report
# ======================================================================

set limit_pct 35.0
set lines [list "SLVT share, $::env(TOP_NETLIST)[expr {[llength $partitions] ? " with $::env(LANE_NETLIST) as $partitions" : ""}]" \
    "standard cells with a Liberty view; left out (taps, fill, SRAMs): $skipped" ""]
lappend lines [format "%-12s %10s %10s %8s %8s" level instances slvt pct limit]

proc add_row {name count slvt_count} {
    global lines limit_pct
    if {$count == 0} {
        fail "$name has no standard cell"
        return
    }
    set pct [expr {100.0 * $slvt_count / $count}]
    set verdict [expr {$pct > $limit_pct ? "FAIL" : "ok"}]
    lappend lines [format "%-12s %10d %10d %8.2f %8.1f %s" $name $count $slvt_count $pct $limit_pct $verdict]
    if {$pct > $limit_pct} {
        fail [format "%s SLVT share %.2f%% over %.1f%%" $name $pct $limit_pct]
    }
}

set all 0
set all_slvt 0
foreach level $levels {
    add_row $level $total($level) $slvt($level)
    incr all $total($level)
    incr all_slvt $slvt($level)
}
if {[llength $levels] > 1} {
    add_row combined $all $all_slvt
}

set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set output [open $::env(REPORT) w]
puts $output [join [concat $lines [list "" "SLVT SHARE $result"] [lmap item $failures {string cat "  " $item}]] "\n"]
close $output
puts [join $lines "\n"]
puts "SLVT SHARE $result"
exit [expr {$result eq "PASS" ? 0 : 1}]
