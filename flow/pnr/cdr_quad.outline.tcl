# ----------------------------------------------------------------------
# cdr_quad.outline.tcl    top outline from the lane abstract
# ----------------------------------------------------------------------

set lane_master [[ord::get_db] findMaster cdr_lane]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set core_margin_um 1.08

# Four lanes in a row with their channels, an nb_ column at each edge,
# below the lanes a strip of rows for the port buffers, hold cells and
# clock muxes, and above them the SRAM band and a margin for the register
# port.
set core_width  [expr {4 * $lane_width + 3 * $lane_channel_um + 2 * $edge_column_um}]
set core_height [expr {$south_strip_um + $lane_height + $band_height_um + $north_margin_um}]
set core_width  [expr {0.432 * ceil($core_width / 0.432)}]
set core_height [expr {0.54 * ceil($core_height / 0.54)}]
set core_size   [list $core_width $core_height]

set die_width  [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
set core_box   [list $core_margin_um $core_margin_um \
                     [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]

puts [format "Lane abstract          %10.3f x %.3f um" $lane_width $lane_height]
puts [format "Core outline           %10.3f x %.3f um" $core_width $core_height]
