# ----------------------------------------------------------------------
# lane_bad.sdc            small partition, flow constraints
# ----------------------------------------------------------------------

create_clock -name lclk -period 300 [get_ports lclk]
create_generated_clock -name hclk -source [get_ports lclk] -master_clock lclk \
  -divide_by 2 [get_pins u_hclk_div/u_clk_mux/B1]
create_clock -name sclk -period 10000 -add [get_ports lclk]
set_clock_groups -logically_exclusive -group {lclk hclk} -group {sclk}
set_sense -type clock -stop_propagation -clocks [get_clocks lclk] \
  [get_pins u_hclk_div/u_clk_mux/A1]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay  -clock lclk 0 [get_ports {d scan_in scan_en}]
set_output_delay -clock lclk 0 [get_ports {q scan_out}]
