# ----------------------------------------------------------------------
# cdr_lane.shift.sdc      lane partition constraints, scan shift mode
# ----------------------------------------------------------------------

set sdc_mode shift
source constraints/cdr_lane.sdc
