# ----------------------------------------------------------------------
# cdr_lane.func.sdc       lane partition constraints, functional mode
# ----------------------------------------------------------------------

set sdc_mode func
source constraints/cdr_lane.sdc
