# ----------------------------------------------------------------------
# quad_bad.func.sdc       small top, functional mode
# ----------------------------------------------------------------------

create_clock -name lclk0 -period 300 [get_ports lclk0]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
