# ----------------------------------------------------------------------
# lane_bad.sdc            small partition, flow constraints
# ----------------------------------------------------------------------

create_clock -name lclk -period 300 [get_ports lclk]
create_generated_clock -name hclk -source [get_ports lclk] -master_clock lclk \
  -edges {1 2 5} [get_pins u_hclk_div/u_gate/GCLK]
create_clock -name sclk -period 10000 -add [get_ports lclk]
set_clock_groups -logically_exclusive -group {lclk hclk} -group {sclk}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay  -clock lclk 0 [get_ports {d scan_in scan_en}]
set_output_delay -clock lclk 0 [get_ports {q scan_out}]
