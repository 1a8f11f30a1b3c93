# ----------------------------------------------------------------------
# instances.tcl           placed instances of a final database by kind
# ----------------------------------------------------------------------

# Counts the instances of one level's final database: logic cells (with
# the clock tree and the repair buffers), hold buffers among them, tap
# cells, fill and decap, SRAMs and partitions. The requirements' size
# estimates count placed instances, which are taken here as every
# instance that is not fill, decap or a tap cell.

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
source $script_dir/platform.tcl
source $script_dir/level_views.tcl
read_db $::env(BUILD_DIR)/6_final.odb

set counts [dict create logic 0 hold_buffers 0 taps 0 fill_decap 0 srams 0 partitions 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        FILLER* - DECAP* { dict incr counts fill_decap }
        TAPCELL*         { dict incr counts taps }
        fakeram*         { dict incr counts srams }
        cdr_lane         { dict incr counts partitions }
        default {
            dict incr counts logic
            if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
                dict incr counts hold_buffers
            }
        }
    }
}
if {[dict get $counts logic] == 0} {
    puts "FLOW ERROR: no logic cell in $::env(BUILD_DIR)/6_final.odb"
    exit 1
}

set out [open $::env(REPORT) w]
puts $out "# $design, $::env(BUILD_DIR)/6_final.odb"
dict for {kind count} $counts {
    puts $out [format "%-14s %8d" $kind $count]
}
puts $out [format "%-14s %8d" placed [expr {[dict get $counts logic] + [dict get $counts srams] + [dict get $counts partitions]}]]
close $out
