# ----------------------------------------------------------------------
# rc.tcl                  wire RC for estimates after link
# ----------------------------------------------------------------------

source $platform_dir/setRC.tcl

# M8 and M9 carry no resistance in the platform. The values are the
# extraction rules', so that the top's grid can be analysed.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
