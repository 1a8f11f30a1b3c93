# ----------------------------------------------------------------------
# cdr_lane.settings.tcl   lane partition floorplan and scan settings
# ----------------------------------------------------------------------

# Outline
set target_utilization  0.54
set growth_allowance    1.15
set scan_swap_area_um2  0.073
set aspect_ratio        2.03
set core_margin_um      1.08
set macro_halo_um       2.0

# Routing
set min_routing_layer   M2
set max_routing_layer   M6
set pin_layer           M5

# Scan
set scan_chains         16
set chain_limit         400
set top_flops_per_chain 40

# Placement
set place_density       0.60

# Hold
set hold_margin_ps      20
set eco_hold_margin_ps  10
