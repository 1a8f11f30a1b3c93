# ----------------------------------------------------------------------
# cdr_quad.limits.toml         quad top limits
# ----------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# Size ceiling, twice the planned 14,000 instances of own logic
cells = 28000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_128x64 = 4.0 }

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name           = ["lclk*"]
modes          = ["func"]
period_ns      = 0.903
uncertainty_ns = [0.008, 0.0271]

[[timing.clock]]
name           = ["fclk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["rclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["sclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Slicer in and code out, on each lane's clock
[[timing.port]]
name     = ["l*_slc_*"]
modes    = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name      = ["l*_afe_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

# Neighbor's bus on fclk
[[timing.port]]
name     = ["nb_in*"]
modes    = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["nb_out*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

# Register port on rclk
[[timing.port]]
name      = ["rp_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports outside shift
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in shift, at 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in both modes
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_loop_latency_cycles"
max    = 20

[[goal]]
figure = "bench_update_interval_cycles"
max    = 8

# Outline at RTL freeze, four partitions at 54% utilization with their channels and band
[[goal]]
figure = "die_area_um2"
max    = 102289
