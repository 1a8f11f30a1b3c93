# ----------------------------------------------------------------------
# cdr_lane.pins.tcl       partition pins from the data flow
# ----------------------------------------------------------------------

# Pins stand on M5 tracks (x = 0.012 + n * 0.048 um) at uniform pitch
# between the corner keep-outs of an edge.
proc place_edge_pins {pins edge layer die_width die_height} {
    set track_pitch 0.048
    set track_offset 0.012
    set corner_keepout 2.0
    set span [expr {$die_width - 2 * $corner_keepout}]
    set pitch [expr {$span / [llength $pins]}]
    if {$pitch < 2 * $track_pitch} {
        stop_flow "[llength $pins] pins do not fit on the $edge edge"
    }
    set y [expr {$edge eq "south" ? 0.096 : $die_height - 0.096}]
    set index 0
    foreach pin $pins {
        set x [expr {$corner_keepout + ($index + 0.5) * $pitch}]
        set x [expr {$track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch)}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        incr index
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# ======================================================================
# South edge
# ======================================================================

# Slicer bits in position order, each position's decision and error bits
# together, so that every position enters below its column of the trees.
# The lane clock, reset, valid and AFE outputs sit at the middle.
set positions [expr {[llength [get_ports slc_dec*]] / 2}]
set south {}
for {set k 0} {$k < $positions} {incr k} {
    if {$k == $positions / 2} {
        lappend south {*}[bus_bits afe_pi 8] {*}[bus_bits afe_bl 4]
        lappend south slc_vld rst_n lclk
        lappend south {*}[lrange [bus_bits afe_bl 8] 4 end] {*}[bus_bits afe_tap 8]
    }
    lappend south "slc_dec\[[expr {2 * $k}]\]" "slc_dec\[[expr {2 * $k + 1}]\]"
    for {set bit 0} {$bit < 6} {incr bit} {
        lappend south "slc_err\[[expr {6 * $k + $bit}]\]"
    }
}
place_edge_pins $south south $pin_layer $die_width $die_height

# ======================================================================
# North edge
# ======================================================================

# West to east as the top's band is laid out: monitor SRAM, scan and
# register port, gain SRAM.
set north {}
lappend north mon_vld {*}[bus_bits mon_data 64]
lappend north scan_en test_mode {*}[bus_bits scan_in 16] {*}[bus_bits scan_out 16]
lappend north cfg_req cfg_we {*}[bus_bits cfg_addr 7] {*}[bus_bits cfg_wdata 32]
lappend north cfg_ack {*}[bus_bits cfg_rdata 32]
lappend north gt_ce {*}[bus_bits gt_addr 7] {*}[bus_bits gt_rdata 64]
place_edge_pins $north north $pin_layer $die_width $die_height

set placed [llength [lsort -unique [concat $south $north]]]
set ports  [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
    stop_flow "$placed of $ports ports placed"
}
