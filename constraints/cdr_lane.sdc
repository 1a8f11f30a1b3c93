# ----------------------------------------------------------------------
# cdr_lane.sdc            lane partition constraints, flow and modes
# ----------------------------------------------------------------------

# Units are ps and fF. The sign-off mode files set sdc_mode to func or
# shift and source this file; the flow reads it as it is.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

if {$sdc_mode ne "shift"} {
  create_clock -name lclk -period 903 [get_ports lclk]
  set_clock_uncertainty -setup 27.1 [get_clocks lclk]
  set_clock_uncertainty -hold  8    [get_clocks lclk]

  # hclk rises on every second lclk edge at the divider's gate output.
  create_generated_clock -name hclk -source [get_ports lclk] -master_clock lclk \
    -edges {1 2 5} [get_pins u_hclk_div/u_gate/GCLK]
  set_clock_uncertainty -setup 54.2 [get_clocks hclk]
  set_clock_uncertainty -hold  8    [get_clocks hclk]
}

if {$sdc_mode ne "func"} {
  create_clock -name sclk -period 10000 -add [get_ports lclk]
  set_clock_uncertainty -setup 300 [get_clocks sclk]
  set_clock_uncertainty -hold  8   [get_clocks sclk]
}

# The top selects lclk or the scan clock at its clock_mux, so the two
# never run together. hclk stops sclk at the divider's gate, so in the
# flow the hclk registers are timed on hclk alone. Their hold checks
# against lclk fall on the same edges as those of sclk.
if {$sdc_mode eq "flow"} {
  set_clock_groups -logically_exclusive -group {lclk hclk} -group {sclk}
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Modes
# ======================================================================

# Functional mode holds both test inputs low.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds only test_mode. scan_en stays free, because an ICG
# whose SE is held at 1 passes no edge in OpenSTA and the flops behind
# it would lose their shift hold check.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ======================================================================
# Ports on lclk
# ======================================================================

set slicer_in  [get_ports {slc_dec[*] slc_err[*] slc_vld}]
set afe_out    [get_ports {afe_pi[*] afe_bl[*] afe_tap[*]}]
set cfg_in     [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_out    [get_ports {cfg_ack cfg_rdata[*]}]
set gain_out   [get_ports {gt_ce gt_addr[*]}]
set gain_in    [get_ports {gt_rdata[*]}]
set monitor    [get_ports {mon_vld mon_data[*]}]
set scan_data  [get_ports {scan_in[*]}]
set scan_chain [get_ports {scan_out[*]}]

if {$sdc_mode ne "shift"} {
  set lane [at_mean_arrival lclk]

  # Budget               ports        min   max
  set_input_delay  {*}$lane -min 0    $slicer_in
  set_input_delay  {*}$lane -max 400  $slicer_in
  set_output_delay {*}$lane -min 0    $afe_out
  set_output_delay {*}$lane -max 490  $afe_out
  set_input_delay  {*}$lane -min 0    $cfg_in
  set_input_delay  {*}$lane -max 500  $cfg_in
  set_output_delay {*}$lane -min 0    $cfg_out
  set_output_delay {*}$lane -max 500  $cfg_out
  set_output_delay {*}$lane -min 0    $gain_out
  set_output_delay {*}$lane -max 650  $gain_out
  set_input_delay  {*}$lane -min 0    $gain_in
  set_input_delay  {*}$lane -max 550  $gain_in
  set_output_delay {*}$lane -min 0    $monitor
  set_output_delay {*}$lane -max 650  $monitor
}

# Scan ports in functional mode, 40% of the lane clock period. The flow
# times them on lclk as well as on sclk, so that hold is repaired against
# both.
if {$sdc_mode ne "shift"} {
  set_input_delay  {*}$lane -min 0    $scan_data
  set_input_delay  {*}$lane -max 362  $scan_data
  set_output_delay {*}$lane -min 0    $scan_chain
  set_output_delay {*}$lane -max 362  $scan_chain
}

# ======================================================================
# Ports on sclk
# ======================================================================

set scan_enable [get_ports scan_en]

if {$sdc_mode eq "flow"} {
  set scan [at_mean_arrival sclk]
  set_input_delay  {*}$scan -min 0    -add_delay $scan_data
  set_input_delay  {*}$scan -max 4000 -add_delay $scan_data
  set_input_delay  {*}$scan -min 0    $scan_enable
  set_input_delay  {*}$scan -max 4000 $scan_enable
  set_output_delay {*}$scan -min 0    -add_delay $scan_chain
  set_output_delay {*}$scan -max 4000 -add_delay $scan_chain
}

# Every port but the clock and the reset is timed on sclk in shift.
if {$sdc_mode eq "shift"} {
  set scan [at_mean_arrival sclk]
  set shift_in  [get_ports -quiet {slc_* cfg_req cfg_we cfg_addr[*] cfg_wdata[*] gt_rdata[*] scan_in[*] scan_en}]
  set shift_out [all_outputs]
  set_input_delay  {*}$scan -min 0    $shift_in
  set_input_delay  {*}$scan -max 4000 $shift_in
  set_output_delay {*}$scan -min 0    $shift_out
  set_output_delay {*}$scan -max 4000 $shift_out
}

# ======================================================================
# Reset
# ======================================================================

# rst_n is asynchronous to lclk. It clears only the first two stages of
# the reset synchronizers, which release on a clock edge, so its path is
# bounded in length and has no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
