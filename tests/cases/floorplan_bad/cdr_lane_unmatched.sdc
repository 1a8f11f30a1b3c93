# ----------------------------------------------------------------------
# cdr_lane_unmatched.sdc  lane SDC naming a port that does not exist
# ----------------------------------------------------------------------

create_clock -name lclk -period 903 [get_ports lclk]
set_input_delay -clock lclk 400 [get_ports {slc_dec[*] slc_err[*] slc_valid}]
