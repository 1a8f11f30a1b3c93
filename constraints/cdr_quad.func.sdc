# ----------------------------------------------------------------------
# cdr_quad.func.sdc       quad top constraints, functional mode
# ----------------------------------------------------------------------

set sdc_mode func
source constraints/cdr_quad.sdc
