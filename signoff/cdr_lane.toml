# ----------------------------------------------------------------------
# cdr_lane.toml           lane partition sign-off configuration
# ----------------------------------------------------------------------
include = "signoff/cdr_lane.limits.toml"
design  = "designs/cdr_lane.json"

[files]
synth = "build/cdr_lane/1_synth.v"
odb   = "build/cdr_lane/6_final.odb"
gds   = "build/cdr_lane/6_final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cdr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdr_lane.shift.sdc"]

# ======================================================================
# Port budgets, derived from the top's and the floorplan
# ======================================================================

[[timing.port]]
name     = ["slc_*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["afe_*"]
modes     = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name     = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = ["cfg_ack", "cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 0.500]

# Captured at the top on the falling edge beside the gain SRAM
[[timing.port]]
name      = ["gt_ce", "gt_addr*"]
modes     = ["func"]
output_ns = [0.0, 0.650]

# Launched by the gain SRAM, whose clock may arrive 245 ps after the mean
[[timing.port]]
name     = ["gt_rdata*"]
modes    = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name      = ["mon_*"]
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ======================================================================
# Macros of the top's bench
# ======================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ======================================================================
# Scan and crossings
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, by placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "lane reset port, asynchronous to lclk, enters reset_sync"
