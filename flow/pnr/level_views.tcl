# ----------------------------------------------------------------------
# level_views.tcl         partition views for the top, one corner
# ----------------------------------------------------------------------

if {$design eq "cdr_quad"} {
    read_lef $::env(LANE_VIEWS)/cdr_lane.lef
    read_liberty $::env(LANE_VIEWS)/cdr_lane_$corner.lib
}
