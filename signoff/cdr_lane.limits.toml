# ----------------------------------------------------------------------
# cdr_lane.limits.toml         lane partition limits
# ----------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# Size ceiling, twice the planned 27,000 instances
cells = 54000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name           = ["lclk"]
modes          = ["func"]
period_ns      = 0.903
uncertainty_ns = [0.008, 0.0271]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 1.806
uncertainty_ns = [0.008, 0.0542]

[[timing.clock]]
name           = ["sclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "bench_loop_latency_cycles"
max    = 20

[[goal]]
figure = "bench_update_interval_cycles"
max    = 8

# Outline at RTL freeze, sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max    = 12432
