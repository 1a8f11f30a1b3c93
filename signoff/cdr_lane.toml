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

# Captured at the top on the falling edge beside the monitor SRAM
[[timing.port]]
name      = ["mon_*"]
modes     = ["func"]
output_ns = [0.0, 0.650]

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

# No register field is wider than 23 bits (Ports, Registers and Access,
# section 4.1), so bits 31:23 of a register write are ignored.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no lane register field is wider than 23 bits, so write bits 31:23 are ignored"

# Positions 24 to 46 of the slicer port are not used with 24 detector
# positions; position 47 still gives the previous symbol.
[[allow]]
what   = "unread_input"
names  = [
  "slc_dec[48]", "slc_dec[49]", "slc_dec[50]", "slc_dec[51]", "slc_dec[52]", "slc_dec[53]",
  "slc_dec[54]", "slc_dec[55]", "slc_dec[56]", "slc_dec[57]", "slc_dec[58]", "slc_dec[59]",
  "slc_dec[60]", "slc_dec[61]", "slc_dec[62]", "slc_dec[63]", "slc_dec[64]", "slc_dec[65]",
  "slc_dec[66]", "slc_dec[67]", "slc_dec[68]", "slc_dec[69]", "slc_dec[70]", "slc_dec[71]",
  "slc_dec[72]", "slc_dec[73]", "slc_dec[74]", "slc_dec[75]", "slc_dec[76]", "slc_dec[77]",
  "slc_dec[78]", "slc_dec[79]", "slc_dec[80]", "slc_dec[81]", "slc_dec[82]", "slc_dec[83]",
  "slc_dec[84]", "slc_dec[85]", "slc_dec[86]", "slc_dec[87]", "slc_dec[88]", "slc_dec[89]",
  "slc_dec[90]", "slc_dec[91]", "slc_dec[92]", "slc_dec[93]", "slc_err[144]", "slc_err[145]",
  "slc_err[146]", "slc_err[147]", "slc_err[148]", "slc_err[149]", "slc_err[150]", "slc_err[151]",
  "slc_err[152]", "slc_err[153]", "slc_err[154]", "slc_err[155]", "slc_err[156]", "slc_err[157]",
  "slc_err[158]", "slc_err[159]", "slc_err[160]", "slc_err[161]", "slc_err[162]", "slc_err[163]",
  "slc_err[164]", "slc_err[165]", "slc_err[166]", "slc_err[167]", "slc_err[168]", "slc_err[169]",
  "slc_err[170]", "slc_err[171]", "slc_err[172]", "slc_err[173]", "slc_err[174]", "slc_err[175]",
  "slc_err[176]", "slc_err[177]", "slc_err[178]", "slc_err[179]", "slc_err[180]", "slc_err[181]",
  "slc_err[182]", "slc_err[183]", "slc_err[184]", "slc_err[185]", "slc_err[186]", "slc_err[187]",
  "slc_err[188]", "slc_err[189]", "slc_err[190]", "slc_err[191]", "slc_err[192]", "slc_err[193]",
  "slc_err[194]", "slc_err[195]", "slc_err[196]", "slc_err[197]", "slc_err[198]", "slc_err[199]",
  "slc_err[200]", "slc_err[201]", "slc_err[202]", "slc_err[203]", "slc_err[204]", "slc_err[205]",
  "slc_err[206]", "slc_err[207]", "slc_err[208]", "slc_err[209]", "slc_err[210]", "slc_err[211]",
  "slc_err[212]", "slc_err[213]", "slc_err[214]", "slc_err[215]", "slc_err[216]", "slc_err[217]",
  "slc_err[218]", "slc_err[219]", "slc_err[220]", "slc_err[221]", "slc_err[222]", "slc_err[223]",
  "slc_err[224]", "slc_err[225]", "slc_err[226]", "slc_err[227]", "slc_err[228]", "slc_err[229]",
  "slc_err[230]", "slc_err[231]", "slc_err[232]", "slc_err[233]", "slc_err[234]", "slc_err[235]",
  "slc_err[236]", "slc_err[237]", "slc_err[238]", "slc_err[239]", "slc_err[240]", "slc_err[241]",
  "slc_err[242]", "slc_err[243]", "slc_err[244]", "slc_err[245]", "slc_err[246]", "slc_err[247]",
  "slc_err[248]", "slc_err[249]", "slc_err[250]", "slc_err[251]", "slc_err[252]", "slc_err[253]",
  "slc_err[254]", "slc_err[255]", "slc_err[256]", "slc_err[257]", "slc_err[258]", "slc_err[259]",
  "slc_err[260]", "slc_err[261]", "slc_err[262]", "slc_err[263]", "slc_err[264]", "slc_err[265]",
  "slc_err[266]", "slc_err[267]", "slc_err[268]", "slc_err[269]", "slc_err[270]", "slc_err[271]",
  "slc_err[272]", "slc_err[273]", "slc_err[274]", "slc_err[275]", "slc_err[276]", "slc_err[277]",
  "slc_err[278]", "slc_err[279]", "slc_err[280]", "slc_err[281]",
]
reason = "the port carries 48 positions and the detectors use positions 0 to 23 and 47"

# ======================================================================
# Power
# ======================================================================

# Activity of the sustained part of the workload, every lane at full rate
[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"
