# ----------------------------------------------------------------------
# check_sdc.tcl           flow SDC against the synthesized netlist
# ----------------------------------------------------------------------

set design $::env(DESIGN)
source flow/pnr/platform.tcl
source flow/pnr/checks.tcl

if {$design eq "cdr_quad"} {
    read_lef build/cdr_lane/views/cdr_lane.lef
    read_liberty build/cdr_lane/views/cdr_lane_SS.lib
}
read_verilog build/$design/1_synth.v
link_design $design

read_checked_sdc $::env(SDC)
check_constrained /dev/null 1
puts "SDC CHECK PASS"
