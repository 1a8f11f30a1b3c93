# ----------------------------------------------------------------------
# cdr_lane.outline.tcl    partition core sized from the netlist
# ----------------------------------------------------------------------

# Core area for 54% after scan swap, buffering and repair.
set core_area [expr {($cell_area + $scan_swap_area_um2 * $flops) * $growth_allowance / $target_utilization}]

# Height on whole pairs of rows, so the grid starts and ends on one rail.
# Width on a multiple of 0.432 um, the common pitch of sites and M5 tracks.
set row_pair    0.54
set width_step  0.432
set core_height [expr {$row_pair * round(sqrt($core_area / $aspect_ratio) / $row_pair)}]
set core_width  [expr {$width_step * ceil($core_area / $core_height / $width_step)}]
set core_size   [list $core_width $core_height]

set die_width  [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
set core_box   [list $core_margin_um $core_margin_um \
                     [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]

puts [format "Core area target       %10.1f um2" $core_area]
puts [format "Core outline           %10.3f x %.3f um" $core_width $core_height]
