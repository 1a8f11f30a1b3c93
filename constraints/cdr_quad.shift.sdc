# ----------------------------------------------------------------------
# cdr_quad.shift.sdc      quad top constraints, scan shift mode
# ----------------------------------------------------------------------

set sdc_mode shift
source constraints/cdr_quad.sdc
