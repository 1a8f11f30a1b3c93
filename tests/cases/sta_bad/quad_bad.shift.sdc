# ----------------------------------------------------------------------
# quad_bad.shift.sdc      small top, scan shift mode
# ----------------------------------------------------------------------

create_clock -name sclk -period 10000 [get_ports scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 1 [get_ports test_mode]
