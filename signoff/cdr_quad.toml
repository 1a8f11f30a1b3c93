# ----------------------------------------------------------------------
# cdr_quad.toml           quad top sign-off configuration
# ----------------------------------------------------------------------
include = ["signoff/cdr_quad.limits.toml", "signoff/cdr_quad.bumps.toml"]
design  = "design.json"

[files]
synth = "build/cdr_quad/1_synth.v"
odb   = "build/cdr_quad/6_final.odb"
gds   = "build/cdr_quad/6_final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cdr_quad.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdr_quad.shift.sdc"]

# ======================================================================
# Macros
# ======================================================================

# The kit ships an empty stub for this SRAM.
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "cdr_lane"
lef  = "build/cdr_lane/views/cdr_lane.lef"
gds  = "build/cdr_lane/6_final.gds"
lib  = { slow = "build/cdr_lane/views/cdr_lane_SS.lib", typical = "build/cdr_lane/views/cdr_lane_TT.lib", fast = "build/cdr_lane/views/cdr_lane_FF.lib" }

# ======================================================================
# Structure, scan and crossings
# ======================================================================

[[allow]]
what   = "unread_input"
names  = ["fab_rst_n"]
reason = "the neighbor's bus has no reset, and the port is kept for the chip's reset plan"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain changes clock tree or level"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, by placement"

[[crossing]]
scheme = "other"
from   = ["l0_rst_n", "l1_rst_n", "l2_rst_n", "l3_rst_n"]
to     = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n"]
reason = "each partition takes its lane reset into a reset_sync of its own, judged by the partition's crossings check"

[[crossing]]
scheme = "reset"
from   = ["l0_rst_n", "l1_rst_n", "l2_rst_n", "l3_rst_n", "reg_rst_n"]
reason = "lane and register port resets, asynchronous, each into its reset_sync"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan data, false in the func SDC: with scan_en at 0 it reaches only the deselected scan inputs of the partitions' chain heads, and the tester holds it while the clocks run functionally"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport/lane_req*"]
reason = "four-phase request from rclk into each lane's sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge*/ack*"]
reason = "four-phase acknowledge from each lane into the register port's sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_regport/lane_we*", "u_regport/lane_addr*", "u_regport/lane_wdata*"]
reason = "held stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge*/rdata*"]
reason = "loaded before the acknowledge rises and held until the request falls"

# ======================================================================
# Power
# ======================================================================

# Activity of the sustained part of the workload, every lane at full rate
[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

# ======================================================================
# Benches and faults
# ======================================================================

# The SRAM holding registers' reset at the top's ports, from a random start.
# The third run repeats the first from another start: in the first, lane 2's
# bridge starts in its read state and loads 0 from the SRAM before its reset,
# which hides a missing read-holding reset on that lane at power-on.
[[extra_bench]]
top      = "cdr_quad_hold_tb"
files    = ["tests/bench/cdr_quad_hold_tb.sv"]
plusargs = ["+seed=1 +verilator+rand+reset+2 +verilator+seed+7",
            "+seed=2 +monitor_first=1 +verilator+rand+reset+2 +verilator+seed+8",
            "+seed=3 +verilator+rand+reset+2 +verilator+seed+9"]

[[fault]]
patch   = "tests/faults/write_hold_reset.patch"
command = "make bench-extra"
says    = "FAIL cdr_quad_hold_tb"

[[fault]]
patch   = "tests/faults/read_hold_reset.patch"
command = "make bench-extra"
says    = "half 1 read alone"
