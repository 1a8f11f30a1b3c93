# ----------------------------------------------------------------------
# gate_bad.shift.sdc      partition with a held gate, scan shift mode
# ----------------------------------------------------------------------

create_clock -name sclk -period 10000 [get_ports lclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 1 [get_ports test_mode]
set_input_delay  -clock sclk -min 100  [get_ports {d scan_in scan_en}]
set_input_delay  -clock sclk -max 1000 [get_ports {d scan_in scan_en}]
set_output_delay -clock sclk 0 [get_ports q]
