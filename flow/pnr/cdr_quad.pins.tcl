# ----------------------------------------------------------------------
# cdr_quad.pins.tcl       partitions, SRAMs and top pins
# ----------------------------------------------------------------------

proc snap {value step} {
    return [expr {$step * round($value / $step)}]
}

# M5 tracks lie at 0.012 + n * 0.048 um.
proc on_track {value} {
    return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

# ======================================================================
# Partitions
# ======================================================================

# Lane 0 at the west, above the south strip. The partition's x is kept
# on a 0.432 um step so its M5 pins stay on the top's tracks.
set lane_y [snap [expr {[lindex $core_box 1] + $south_strip_um}] 0.27]
for {set lane 0} {$lane < 4} {incr lane} {
    set x [expr {[lindex $core_box 0] + $edge_column_um + $lane * ($lane_width + $lane_channel_um)}]
    set x [snap $x 0.432]
    place_macro -macro_name u_lane$lane -location [list $x $lane_y] -orientation R0
    set lane_x($lane) $x
}

# ======================================================================
# SRAM band
# ======================================================================

# The monitor SRAM stands at the west end of the band, mirrored so that
# its M4 pins face east, and the gain SRAM at the east end in R0 with its
# pins facing west. The lane's top logic fills the band between them.
set band_y [snap [expr {$lane_y + $lane_height + $macro_halo_um}] 0.27]
set gain_width [expr {double([[[ord::get_db] findMaster fakeram7_128x64] getWidth]) / $dbu}]
for {set lane 0} {$lane < 4} {incr lane} {
    place_macro -macro_name u_mon$lane/u_ram -orientation MY \
        -location [list [snap [expr {$lane_x($lane) + $macro_halo_um}] 0.054] $band_y]
    place_macro -macro_name u_gain$lane/u_ram -orientation R0 \
        -location [list [snap [expr {$lane_x($lane) + $lane_width - $gain_width - $macro_halo_um}] 0.054] $band_y]
}

# ======================================================================
# South pins, above the partition pins they feed
# ======================================================================

# A port wired straight to a partition pin takes that pin's x, so the
# slicer and AFE wires drop vertically into the partition.
set block [ord::get_db_block]
set south_placed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(lclk[0-3]|l[0-3]_)} $name]} {
        continue
    }
    set x ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match u_lane* [[$iterm getInst] getName]]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    if {$x eq ""} {
        lappend south_unplaced $name
        continue
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0.096] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    lappend south_placed $name
}

# A lane clock port takes the x of the partition's lclk pin, where its
# clock mux and the pin's buffer are placed. Other ports of lane i that
# reach no partition pin (the lane reset) go in the channel west of that
# lane.
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[regexp {^(lclk|l)([0-3])} $name -> prefix lane] && [lsearch -exact $south_placed $name] < 0} {
        if {$prefix eq "lclk"} {
            set box [[$block findITerm u_lane$lane/lclk] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
            set x [expr {$lane_x($lane) - $lane_channel_um / 2 + [llength [array names channel_used $lane,*]] * 0.432}]
            set channel_used($lane,$name) 1
        }
        place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] 0.096] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        lappend south_placed $name
    }
}

# ======================================================================
# West, east and north pins
# ======================================================================

proc place_column {pins x layer y_low y_high} {
    set pitch [expr {($y_high - $y_low) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set y [expr {$y_low + ($index + 0.5) * $pitch}]
        set y [on_track $y]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size {0.192 0.024} -force_to_die_boundary
        incr index
    }
}

set nb_in  [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match nb_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set nb_out [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match nb_out* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
place_column $nb_in  0.096                       M4 2.0 [expr {$die_height - 2.0}]
place_column $nb_out [expr {$die_width - 0.096}] M4 2.0 [expr {$die_height - 2.0}]

# Register port and clocks at the north middle, scan ports to either side.
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $south_placed $name] < 0 && ![string match nb_* $name]} {
        lappend north $name
    }
}
set north [lsort -dictionary $north]
set north_width [expr {[llength $north] * 0.432}]
set x [expr {($die_width - $north_width) / 2}]
foreach name $north {
    place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] [expr {$die_height - 0.096}]] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + 0.432}]
}
